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

Whole sign-off of the first layout (run S7)
-------------------------------------------

``make signoff`` from a clean checkout of commit 8bd0fb6 (stages to the tree copied from the main
checkout, equal hashes; every later stage built there) ended in::

    FAIL  goals        4 of 5 items passed, 0 s
            fail die_area_um2/min: 34771 (at least 35213)
    SIGNOFF FAIL ifg (not signed off): 27 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check of sign-off passed, the power goal included (37.31 mW against at most 42.0). The
floorplan still sized the core from the synthesized cells at 46%, as it did for release 1.0, and the
gates had removed about 1.5% of the cell area, so the die shrank by 1.3% and the pins moved with it.
``make check-lef-pins`` on the views of S7 against release 1.1's abstract gives ``LEF PINS FAIL: 186
differences``, the check's first failure on a real input. Commit 87adf38 fixes the outline in
``flow/floorplan.tcl`` to the one frozen at RTL freeze. S7 is therefore no release candidate, but it
measures every change of release 1.2 except the outline.

Of the checks of our own, utilization, SLVT share, congestion, clock tree, scan shift and four-state
passed on S7. The self-test missed two cases because two damage scripts stopped on the new tree and
placement (fixed in commit e340019, see the own checks record). ``make views`` and ``make check-views`` in the same
checkout passed on S7's views (81 lines pass, none fail): Liberty within 0.06 ps of flat timing at SS,
TT and FF, the abstract against the DEF and the pin order, and the netlist against the layout and
the chain file. The view self-test and the hand-off SDC check were not run on S7.

The macro clock pins toggle at the rate of their requests, so the saving is real in sign-off's model
(row G5). Each macro's internal power in the power table is its clock pin power at its ``ce_in`` duty:
floor 0.106 mW (duty 0.037), history 0.203 mW (0.071), track 0.067 mW (0.023) and each spectrum macro
2.250 mW (0.787), against 2.859 mW each before. The worst setup path at SS is now the core reset's
fan-out to ``u_noise_floor/seeded[51]`` (+75.1 ps); the noise floor's phase decode is no longer among
the worst paths. Hold at FF in ``shift`` was +2.9 ps, on the ``axil_clk`` port, which ``shift`` times
as data. The hold stages repair data paths only, so commit 87adf38 moves the port's target from 30 to
45 ps after the registers' mean at SS in the tree stage.

.. list-table:: Release 1.1 (run S6) against run S7
   :header-rows: 1

   * - Figure
     - 1.1 (S6)
     - S7
   * - power at TT on the workload (mW)
     - 49.53
     - 37.31
   * - macros, of which 11.6 mW fixed (mW)
     - 32.69
     - 22.03
   * - clock network (mW)
     - 4.90
     - 4.58
   * - sequential (mW)
     - 8.39
     - 7.29
   * - combinational (mW)
     - 3.54
     - 3.41
   * - internal, switching, leakage (mW)
     - 31.28, 5.57, 1.07
     - 19.49, 5.15, 1.06
   * - setup at SS (ps)
     - +9.6
     - +75.1
   * - hold at FF, ``func`` and ``shift`` (ps)
     - +5.8, +1.9
     - +6.0, +2.9
   * - ``clk`` skew at SS, registers and with SRAMs (ps)
     - 38.9, 43.5
     - 54.0, 54.0
   * - ``clk`` insertion at SS, ``clk_axil`` insertion (ps)
     - 245.6, 222.9
     - 257.2, 218.9
   * - clock pin slew at TT, registers, gates, SRAMs (ps)
     - 37.2, 43.6, 25.3
     - 41.9, 42.9, 34.3
   * - cells placed, at synthesis
     - 45,634, 43,407
     - 44,335, 41,945
   * - cell area without SRAMs (um2)
     - 7,048.8
     - 7,006.4
   * - static IR drop, VDD and VSS
     - 0.93%, 0.84% (S5)
     - 0.89%, 1.05%
   * - die area (um2)
     - 35,213.97
     - 34,770.73 (goal missed)

Layout with the fixed outline (run S8)
--------------------------------------

``make signoff`` from a clean checkout of commit 87adf38, synthesis copied from S7 (equal hash). The
floorplan now gives::

    FLOORPLAN die 216.648 x 162.540 um, core 211.248 x 157.140 um, cells 5955.0 um2, macros 9123.2 um2, utilization 45.42%

An abstract written from S8's placed database has release 1.1's outline and pins
(``flow/compare_lef_pins.py``: ``LEF PINS PASS: outline 216.648 x 162.54 um, 454 pins and 534 shapes
equal``). Utilization at the floorplan is 45.42%, and ``make check-utilization`` fails against the
specification's 46% +/- 0.25, because release 1.2 keeps release 1.1's outline while the gates removed
logic. It is listed in ``signoff/pending``. After the tree, setup at SS was +78.3 ps and hold +20.1 ps
with placement parasitics, and the ``axil_clk`` port reached 358.7 ps against its target of 344.3.
Detailed routing ended with 0 violations after its sixth pass, no antenna violation, and +93.7 ps of
setup and +10.0 ps of hold in the route stage's own timing. The run was then in its ECO stage on the
routed database, so release 1.2 has no layout that sign-off has passed yet.
