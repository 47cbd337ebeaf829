Release 1.2: power recovery
===========================

Release 1.1 drew 49.53 mW at TT on the workload run (run S6). Release 1.2 must draw at most 42.0 mW
with release 1.1's function, outline, pin positions and pin order, so that it replaces release 1.1 in
the parent without a change there. The breakdown before the change and the expected saving of each
change are in the power recovery record. Release 1.2 is built by the mainline's flow from the RTL, not
by an ECO, because the clocking of every SRAM changes.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Change
     - Files
     - Cause and expected saving
   * - Release 1.1's learning rule in the tree, out of the patch
     - ``rtl/ifg_track_update.v``, ``model/``, ``tests/cases/``, ``design.json``
     - function of release 1.1 (runs F5 and F6 in the function record)
   * - Each SRAM macro clocked through its own gate, enabled by the wrapper's request
     - ``rtl/ifg_sram_*.v``, ``flow/cts.tcl``
     - the SRAM views charge 1.345 pJ on each clock edge, selected or not; 10.7 mW expected
   * - The wrappers' read data registers behind a gate enabled by ``read_pending``
     - ``rtl/ifg_sram_*.v``
     - 1,024 bits that load in 0.6% to 39% of cycles; 1.3 mW expected
   * - Eight gates for rarely loaded register groups: track stages 1 and 2, the chirp result, the
       sweep address, the FIFO read select, the pair store, the seeded bits and the floor staging
     - ``rtl/ifg_track_update.v``, ``ifg_chirp_detector.v``, ``ifg_stream_in.v``,
       ``ifg_detection_out.v``, ``ifg_pair_select.v``, ``ifg_noise_floor.v``
     - groups of 8 bits or more that load in under a quarter of cycles; about 0.6 mW expected
   * - The noise floor's merge group registered once for each 16-bit lane, from the next phase
     - ``rtl/ifg_noise_floor.v``
     - the worst setup path of release 1.0.1 (phase decode into ``update_word[248]``, three placement
       buffers of 300 ps, +9.6 ps at SS)
   * - Hold in ``shift`` repaired at FF in a session of its own after the tree
     - ``flow/hold.tcl``, ``Makefile``
     - hold in ``shift`` at FF was +1.4 ps (1.0.1) and +1.9 ps (1.1), under the 5 ps kept for the
       parent
   * - Goal ``power_mw`` at most 42.0
     - ``signoff/ifg.toml``
     - the release target (specification, "Power")

The gating plan was reviewed before the RTL (design review, rows G1 to G10).

Function (run F7)
-----------------

``make function`` and ``make four-state`` on commit 8bd0fb6, four threads:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 56 s
   PASS  coverage     3 of 3 items passed, 57 s
   PASS  mutants      2 of 2 items passed, 211 s
   figures: bench_pixel_interval_cycles=288 bench_latency_cycles=296
   SRAM accesses with an unknown address or write enable: 0

Lines are covered at 99.82% (1,085 of 1,087) and branches at 97.23% (421 of 433). The mutant draw
caught 30 of 30 (one more proved equivalent, two set aside by the tool's rule) and 20 of 20 in the
control logic (one set aside). A gate whose enable is stuck at 1 gives back the old design at the
ports, so a draw that picks such a mutant leaves a survivor (row G3). This draw picked none.

Tree with SRAM gates (run X1)
-----------------------------

Before the other RTL changes were in, we built the tree on the SRAM gates alone, in a second checkout
holding commit 5aa287e with the wrapper changes and ``flow/cts.tcl`` of 8bd0fb6 (uncommitted then).
The tree took the seven gates off the clock net and balanced them on the SRAM root::

    CTS 3542 registers and 110 clock gates on clk, 0 SRAMs and 7 SRAM gates held back
    CTS round 3 clock_srams            286.9 ps against   280.4

Setup after the tree was +45.8 ps at SS with placement parasitics, and the slack at the gates'
enables was +170 ps or more (the spectrum banks' gates the least, the read gates above +630 ps). The
new hold session in ``shift`` found +6.0 ps at FF before repair, inserted 11 buffers and left +10.3 ps.
Its first attempt stopped in ``check_constrained``, which reports outputs that ``shift`` holds
constant, so the check now runs in ``func`` only. We stopped the run's detailed routing after its
third pass, because run S7 needed the memory. A power run of sign-off on the tree's database
(``--only power``) failed, as it must: ``extraction found no routed net``.
