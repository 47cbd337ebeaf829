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

Hold in ``shift`` at the final stage (commit 1696396)
-----------------------------------------------------

The tree stage repairs hold in ``shift`` in a session of its own, but the final hold stage
(``flow/eco_hold.tcl``, giving ``8_hold``) repaired ``func`` alone, and routing can take back what the
tree stage gave. The stage now adds ``shift``'s AXI4-Lite port budgets as second minimum delays against
``clk``, at the reference arrival that ``shift`` uses, so that one repair at FF meets both modes' port
budgets. One session cannot read both SDCs, since the port-budget procedure refuses a second input delay
with another reference clock. A session on S8's ``6_final`` with the added delays showed the new
``clk``-referenced port paths among its endpoints, and their hold at FF was 7 ps or more.

The same commit makes ``make ci`` run ``flow/ci.sh``, which runs every step in full and counts the
placed-design and utilization checks as listed misses only while each fails with exactly the 45.42%
line of ``signoff/pending``'s row ``utilization`` (own checks record, "Listed misses in CI"). A fresh
clone of commit 1696396 with an empty ``HOME`` gave ``6 passed, 2 listed misses, 0 failed``.

Sign-off with the fixed outline (run S9)
----------------------------------------

``make signoff`` from a clean checkout of commit 1696396. The stages through ``6_final`` were copied from
S8 with equal hashes; ``7_eco`` and ``8_hold`` were built there. The ECO stage's session, with SS and FF
loaded together and sign-off's extraction, read ``ECO before: setup 118.3 ps, hold -28.7 ps``, added or
resized 13 cells, routed 24 nets again, and estimated +212.8 ps and -14.0 ps after. The hold stage at FF
added or resized 41 cells and routed 82 nets again.

Sign-off passed every check but ``goals``, whose only failure was ``nothing fails under the pending row
ifg:goals: remove the row``: the row listed the outline goal missed by S7, which S9 met. Commit 1ab03a1
removes the row, and ``make signoff`` now runs the checks of our own through ``flow/ci.sh``, as CI
does. Every goal passed: die 35,214 um2, power 37.49 mW against at most 42.0.

Of the checks of our own, utilization failed with its listed 45.42%, and SLVT share (5,853 of 44,296
cells, 13.21%), congestion (overflow 0, ranking region 0.59%), clock tree, scan shift and four-state
passed. The self-test gave ``7 of 7 checks fail on their damaged input``.

The worst setup path at SS is inside the noise floor (``u_noise_floor/stage3_sum[6]`` to
``candidate_step[9]``, +118.3 ps). The worst hold path at FF in ``func`` ends at the history SRAM's
address pin (``u_pair_select/history_address[7]``, +6.0 ps), and in ``shift`` at a register behind
``s_axil_wdata[4]`` (+6.0 ps at FF, +25.1 at SS). The ``axil_clk`` output, which ``shift`` times as data,
has +24.9 ps of hold at FF (S7: +2.9).

A new machine (runs S10 and S11)
--------------------------------

A sign-off run on S9's layout at commit 1ab03a1 (run S10) was under way when the machine was replaced.
Its result was not read, and the build folder was lost with the machine.

Run S11 is ``make signoff`` from a clean checkout of commit 1ab03a1 with an empty build folder, so every
stage was built again on the new machine, on four threads: synthesis through placement in 13 minutes,
the tree in 6, detailed routing in 67 (0 violations after the fifth pass), the ECO stage in 43 and
the hold stage in 42. The floorplan gave the outline and utilization of S8, and the ECO and hold stages
printed the lines of S9 (``ECO before: setup 118.3 ps, hold -28.7 ps``, 13 cells and 24 nets; 41 cells
and 82 nets, worst hold +2.0 to +6.1 ps). Sign-off ended in::

    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS ifg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` as S11 recorded it equals S9's record in every figure. The checks of our own
ended in::

    UTILIZATION FAIL: 45.42% against 46% +/- 0.25
    LISTED MISS: check-utilization (signoff/pending row 'utilization')
    SLVT PASS: 5853 of 44296 cells, 13.21% against at most 32%
    OVERFLOW PASS: 0 tracks over capacity in 0 GCells against none
    RANKING REGION PASS: 143 of 24304 GCells above 90% use, 0.59% against at most 2%, busiest 100.0%
    CLOCK clk registers PASS at slow: insertion 282.7 ps against at most 350, skew 62.9 ps against at most 80, 9039 sinks (0 SRAMs)
    CLOCK clk registers and SRAMs PASS at slow: insertion 282.7 ps against at most 350, skew 71.5 ps against at most 80, 9046 sinks (7 SRAMs)
    CLOCK clk_axil registers PASS at slow: insertion 237.1 ps against at most 420, skew 17.3 ps against at most 80, 124 sinks (0 SRAMs)
    CLOCK slew registers PASS at typical: worst 50.8 ps at u_noise_floor/g_stage[12].value[15]$_DFF_P_/CLK against at most 60 at TT, 0 of 9039 pins above
    CLOCK slew gates PASS at typical: worst 53.7 ps at u_spectrum_buffer/u_bank0/u_read_gate/u_icg/CLK against at most 60 at TT, 0 of 136 pins above
    CLOCK slew srams PASS at typical: worst 34.3 ps at u_track_update/u_track/u_ram/clk against at most 60 at TT, 0 of 7 pins above
    7 of 7 checks fail on their damaged input
    6 passed, 1 listed misses, 0 failed
    make signoff: every step passed, but for the listed misses above

At TT ``clk`` insertion is 227.7 ps with skew 51.3 ps (57.0 with the SRAMs), and at FF 199.4 ps with
45.9 ps (49.5). The worst gate clock pin at SS is 62.2 ps (``u_bank0/u_read_gate``), which the check
reports but does not judge, since the limit is at TT. Scan shift passed on all eight chains (1,129 to
1,131 flops), and the four-state check passed. The worst setup and hold paths are those of S9 above.
Sign-off's figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - setup, ``func`` (ps)
     - +118.3
     - +246.6
     - +307.8
   * - hold, ``func`` (ps)
     - +26.0
     - +15.0
     - +6.0
   * - setup, ``shift`` (ps)
     - +2,169.7
     - +2,241.9
     - +2,276.9
   * - hold, ``shift`` (ps)
     - +25.1
     - +12.0
     - +6.0

Power at TT on the workload run is 37.487 mW: macros 22.068, clock network 4.684, sequential 7.298
and combinational 3.437 mW; internal 19.581, switching 5.243 and leakage 1.062 mW. The static drop is
1.04% on ``VDD`` (7.27 mV) and 0.73% on ``VSS`` (5.14 mV). Cells: 41,945 at synthesis, 44,296 placed,
7,010.5 um2 without the SRAMs; wire 389,106 um.

Because S11 signed off, release 1.2's RTL is declared frozen at commit 8bd0fb6, the last change to
``rtl/`` and ``design.json`` (README and specification, "RTL freeze").

Views and pins of S11
---------------------

``make views`` and ``make picture`` in the same checkout, then ``make check-views``,
``make check-handoff`` and ``make check-views-selftest``:

- ``check-views``: 81 lines pass and none fails. The Liberty views agree with flat timing of the final
  netlist within 0.10 ps at SS, 0.06 ps at TT and 0.04 ps at FF. ``axil_clk`` from ``clk`` rises
  292.52 to 304.97 ps after it flat at SS (304.91 ps in the model), 231.59 to 240.81 at TT and 198.73
  to 206.44 at FF. The abstract has the DEF's 452 signal pins in the pin order file's order, and the
  netlist agrees with the layout and the chain file (chains of 1,129 to 1,131 flops).
- ``check-handoff``: ``HANDOFF SDC PASS: 8 of 8 worst slacks within 1 ps of sign-off's``, the largest
  difference 0.24 ps (``shift`` hold at SS).
- ``check-views-selftest``: ``16 of 16 cases fail as expected``.

``flow/worst_paths.sh`` on the sign-off folder gave the port groups' slacks of the integration notes
("Port budgets"): at SS setup from +130.4 ps (``s_axis_`` inputs) to +624.9 (``s_axil_`` outputs), at
FF hold from +10.8 ps (``s_axis_`` inputs) up, with the worst paths of +118.3 ps and +6.0 ps inside.

Release 1.1's abstract was to be the reference of ``make check-lef-pins``, written by ``make views-1.1``
in a clean checkout of commit 867d136. That checkout was built on the new machine through the tree in
19 minutes and then through global routing, but its detailed route, its ECO and hold stages and release 1.1's own ECO take
about three hours here on four threads, and two detailed routes do not fit in memory at once. We
stopped it, so that S11 and the release runs could finish. The reference is therefore an abstract
written by the same command (``write_abstract_lef -bloat_occupied_layers``) from 867d136's
``5_2_grt`` database, which has release 1.1's floorplan. At that commit ``place_pin`` is called in
``flow/floorplan.tcl`` only, and no later stage moves a pin. Results:

.. code-block:: text

   make check-lef-pins REFERENCE_LEF=<abstract of 867d136's 5_2_grt>
   LEF PINS PASS: outline 216.648 x 162.54 um, 454 pins and 534 shapes equal
   compare_lef_pins.py <abstract of S11's 4_place> build/flow/views/base/ifg.lef
   LEF PINS PASS: outline 216.648 x 162.54 um, 454 pins and 534 shapes equal

The second line shows that the mainline's stages after placement move no pin either. The comparison
against the abstract of release 1.1's final layout itself was not run. It is open.

Before and after
----------------

.. list-table:: Release 1.1 (run S6) against release 1.2 (run S11)
   :header-rows: 1

   * - Figure
     - 1.1 (S6)
     - 1.2 (S11)
   * - power at TT on the workload (mW)
     - 49.53
     - 37.49
   * - macros, of which 11.6 mW fixed (mW)
     - 32.69
     - 22.07
   * - clock network (mW)
     - 4.90
     - 4.68
   * - sequential (mW)
     - 8.39
     - 7.30
   * - combinational (mW)
     - 3.54
     - 3.44
   * - internal, switching, leakage (mW)
     - 31.28, 5.57, 1.07
     - 19.58, 5.24, 1.06
   * - setup at SS, ``func`` (ps)
     - +9.6
     - +118.3
   * - hold at FF, ``func`` and ``shift`` (ps)
     - +5.8, +1.9
     - +6.0, +6.0
   * - ``clk`` skew at SS, registers and with SRAMs (ps)
     - 38.9, 43.5
     - 62.9, 71.5
   * - ``clk`` insertion at SS, ``clk_axil`` insertion (ps)
     - 245.6, 222.9
     - 282.7, 237.1
   * - clock pin slew at TT, registers, gates, SRAMs (ps)
     - 37.2, 43.6, 25.3
     - 50.8, 53.7, 34.3
   * - cells placed, at synthesis
     - 45,634, 43,407
     - 44,296, 41,945
   * - cell area without SRAMs (um2)
     - 7,048.8
     - 7,010.5
   * - static IR drop, VDD and VSS
     - 0.93%, 0.84% (S5)
     - 1.04%, 0.73%
   * - die area (um2)
     - 35,213.97
     - 35,213.97

Power fell by 12.04 mW, 24%, against the 7.53 mW that the 42.0 mW limit asked for. The power recovery
record expected 37.07 mW. The SRAM macros gave 10.62 mW of the saving, and the registers and clock
network 1.42 mW. Skew grew, since the SRAM clock pins now sit behind gates on a branch of their own
and the gates add leaves; it stays under 80 ps with the SRAMs.

Release (run S12)
-----------------

The release commit is 3b96b47, which records run S11. In the clean checkout of S11, moved to that
commit with no other change, on the same build folder:

- ``make signoff`` (run S12) found every stage's inputs unchanged, so it reused S11's stages and ran
  sign-off and the checks of our own again. It ended in ``SIGNOFF PASS ifg: 28 passed`` and ``make
  signoff: every step passed, but for the listed misses above`` (``6 passed, 1 listed misses, 0
  failed``; self-test 7 of 7). ``runs/signoff.csv`` came out unchanged, so the checkout stayed clean.
- ``signoff run signoff/ifg.toml --release --out build/flow/signoff-release`` compared the committed
  record and ended in ``SIGNOFF PASS ifg: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
  faults``.
- ``make views`` wrote views equal byte for byte to S11's (all twelve files). On them ``make
  check-views`` gave 81 lines that pass and none that fails, ``make check-handoff`` ``8 of 8 worst
  slacks within 1 ps of sign-off's``, and ``make check-views-selftest`` ``16 of 16 cases fail as
  expected``. ``make check-lef-pins`` against the abstract of 867d136's ``5_2_grt`` passed, as above.
- The CI script from a fresh clone of commit 3b96b47 with an empty ``HOME`` ended in ``6 passed, 2
  listed misses, 0 failed`` and exit 0, in about 18 minutes.
