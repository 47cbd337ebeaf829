Runs
====

One row a run that decided something. Placement figures are at the slow corner in ``func`` with ideal
clocks; every figure that crosses an SRAM rests on its typical-only view and is an estimate. Overflow and
DRC counts are from routed databases. The records are ``function.rst``, ``placement.rst``, ``closure.rst``,
``clock_tree.rst``, ``signoff.rst``, ``release_1_1.rst``, ``power_recovery.rst``, ``release_1_2.rst``,
``clock_tree_2_0.rst``, ``release_2_0.rst`` and ``forwarded_clock.rst``. From release 2.0 on, WNS is at the 1.25 GHz grade (800 ps)
unless a row says otherwise. The commit is that of the RTL and cases; runs P1 to P3 used flow scripts that were
committed later, in their state of the time, and P4 ran on the committed flow of its commit.

Area is the standard-cell area without the SRAMs. The seven SRAMs (one ``fakeram7_256x256``, four
``fakeram_256x128``, one ``fakeram7_128x64`` and one ``fakeram7_256x32``) take 2,793.000 + 4 x 1,404.480 +
361.152 + 351.120 = 9,123.192 um2 by the sizes in their LEFs. Runs P1 to P5 recorded the design area of
``report_design_area``, which counts the SRAMs and the well taps, so their figures here are that area
less 9,123.192 um2, rounded to whole um2 as the tool printed it. They still hold the taps, 4,974 cells of
145.0 um2 in the floorplan of the current flow. From R2 on the figure is sign-off's cell area.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area without SRAMs (um2)
     - Result
   * - F1 bench and coverage
     - 84f1c63
     - RTL
     -
     -
     -
     -
     -
     -
     - 11 runs pass, interval 288, latency 293; coverage passes
   * - F2 mutants, first draw
     - 84f1c63
     - RTL as Yosys reads it
     -
     -
     -
     -
     -
     -
     - error: no run passes without a mutant
   * - F3 mutants
     - 59c1092
     - RTL as Yosys reads it
     -
     -
     -
     -
     -
     -
     - 22 of 30 and 17 of 20: fail
   * - F4 mutants, new cases
     - daabaa0
     - RTL as Yosys reads it
     -
     -
     -
     -
     -
     -
     - 30 of 30 and 19 of 20: pass
   * - P1 first RTL, ``PEAKS`` 4
     - 05e45b6
     - detailed placement
     - -171.5
     - -1,065.7
     - -12.7
     -
     -
     - 6,630
     - AXI4-Lite outputs miss by one ``clk`` period
   * - P2 port hold multicycle
     - b2f5696
     - detailed placement
     - +61.0
     - 0
     - -14.3
     -
     -
     - 6,182
     - 37,683 placed cells at ``PEAKS`` 4
   * - P3 ``PEAKS`` 6
     - daabaa0
     - detailed placement
     - +76.2
     - 0
     - -14.2
     -
     -
     - 6,825
     - 42,015 placed cells
   * - P4 floorplan as specified, ``scan_en`` buffered
     - c32287c
     - detailed placement
     - +87.0
     - 0
     - -9.6
     -
     -
     - 6,873
     - 42,467 placed cells, utilization 45.91% at floorplan, SLVT 15.47%
   * - P5 tie buffers off the scan outputs
     - e8630e8
     - detailed placement
     - +87.0
     - 0
     - -9.6
     -
     -
     - 6,873
     - 42,458 placed cells; scan shift check passes on the placed netlist
   * - C1 clock tree, on the P4 database
     - 6703fef
     - clock tree and repair
     - +61.1
     - 0
     - -1.9
     - 0 (global route of C1, 5_2_grt)
     -
     -
     - clk 289 to 343 ps at SS (skew 54), clk_axil 258 to 295 ps (skew 37), placement parasitics; detailed routing not finished
   * - R2 tree and routing, ``cts_dev3``
     - 2243ef7
     - detailed route, GDS
     - +23.0 (SS)
     - 0
     - -0.6 (FF)
     - 0
     - 0
     - 7,441
     - sign-off extraction; 4 clock pins over 60 ps at TT, one net over its slew limit at SS
   * - S1 whole sign-off of R2
     - 529d2e6
     - sign-off
     - +23.0 (SS)
     - 0
     - -0.6 (FF)
     - 0
     - 0
     - 7,441
     - FAIL: gate-level bench runs, structure, crossings, slack, clocks, electrical (``signoff.rst``)
   * - E1 ECO stage on R2, ``eco_dev``
     - the commit that adds ``flow/eco.tcl``
     - ECO, detailed route, GDS
     - +26.5 (SS)
     - 0
     - +5.1 (FF)
     - 0
     - 0
     - 7,444
     - 43 cells added; slack, clocks, electrical, routing, DRC and LVS pass in ``signoff run --only``
   * - S2 ``make signoff``, clean checkout
     - a47e7f4 (stages to routing from 529d2e6)
     - sign-off
     - +26.5 (SS)
     - 0
     - +5.1 (FF)
     - 0
     - 0
     - 7,444
     - SIGNOFF PASS; every check of our own passes (``signoff.rst``)
   * - A1 to A4 tree and hold repair at the frozen outline
     - 8abb660 (A4)
     - clock tree and global route
     - +22.1 (SS, A4)
     - 0
     - +10.0 (A4, both corners)
     - 0 (A4)
     -
     -
     - A4 kept: 2,187 hold buffers after the tree, gate clock pins 52.8 ps at TT estimated (``closure.rst``)
   * - S4a ``make signoff``, clean checkout
     - 8abb660 (stages to placement from 384c686)
     - sign-off
     - +32.1 (SS)
     - 0
     - +2.1 (FF)
     - 0
     - 0
     - 7,058
     - SIGNOFF PASS; hold below the 5 ps kept for the parent; clock-gate self-test case missed
   * - S4 ``make signoff``, clean checkout
     - 77edbdc (stages to the ECO from S4a)
     - sign-off
     - +32.2 (SS)
     - 0
     - +6.1 (FF)
     - 0
     - 0
     - 7,059
     - SIGNOFF PASS; every check of our own passes, 7 of 7 self-test cases (``closure.rst``)
   * - R1.0 release run and CI
     - edc748d (layout of S4)
     - sign-off with ``--release``
     - +32.2 (SS)
     - 0
     - +6.1 (FF)
     - 0
     - 0
     - 7,059
     - SIGNOFF PASS, 29 passed, record compared; CI 8 passed, 0 failed from a fresh clone
   * - T1 tree: gate amid its branches, register file's ungated leaves balanced
     - 5d1d4af
     - global route
     - +6.8 (SS)
     - 0
     - +10.0 (both corners)
     - 0
     -
     -
     - taken on: ``clk`` skew 55.1 ps at the tree (S4's 78.4), 41.7 ps on the routed database (``closure.rst``)
   * - V1 Liberty views on S4's layout
     - 18fdf83
     - views
     -
     -
     -
     -
     -
     -
     - Liberty check passes at SS and FF (worst -0.08 ps), self-test 16 of 16 (``views.rst``)
   * - S5 ``make signoff``, clean checkout
     - 3d73d62 (stages to the GDS from the main checkout, equal hashes)
     - sign-off
     - +9.6 (SS)
     - 0
     - +1.4 (FF, ``shift``)
     - 0
     - 0
     - 7,049
     - SIGNOFF PASS; every check of our own passes, 7 of 7 self-test cases; ``clk`` skew 38.9 ps, 43.5 with SRAMs (``closure.rst``)
   * - R1.0.1 release run and CI
     - c6d0793 (layout of S5)
     - sign-off with ``--release``
     - +9.6 (SS)
     - 0
     - +1.4 (FF, ``shift``)
     - 0
     - 0
     - 7,049
     - SIGNOFF PASS, 29 passed, record compared; CI 8 passed, 0 failed from a fresh clone
   * - E1 layout ECO of release 1.1
     - d91f6fc (clean checkout)
     - ECO on release 1.0.1's ``8_hold``, extraction, hold at FF, GDS
     - +9.6 (SS)
     - 0
     - +1.9 (FF, ``shift``)
     - 0
     - 0
     - 7,049
     - one pin moved, 0 cells added, removed, resized or moved, 8 nets routed again (``release_1_1.rst``)
   * - S6 ``make signoff``, clean checkout, both releases
     - d91f6fc (stages of 1.0.1 from the main checkout, equal hashes)
     - sign-off of 1.0.1 and 1.1
     - +9.6 (SS), both
     - 0
     - +1.4 and +1.9 (FF, ``shift``)
     - 0
     - 0
     - 7,049
     - SIGNOFF PASS ``ifg`` 28 passed and ``ifg_eco`` 29 passed; every own check passes on both; 1.0.1's figures equal S5's
   * - R1.1 release run and CI
     - 867d136 (layout of E1)
     - sign-off of ``ifg_eco`` with ``--release``
     - +9.6 (SS)
     - 0
     - +1.9 (FF, ``shift``)
     - 0
     - 0
     - 7,049
     - SIGNOFF PASS, 30 passed, record compared; view self-test 16 of 16 on release 1.1's views; CI 10 passed, 0 failed from a fresh clone
   * - F5 release 1.1 in the mainline
     - 1244421 and the release 1.1 hunks (copy of the tree)
     - RTL
     -
     -
     -
     -
     -
     -
     - 12 runs pass; coverage 99.81% and 97.5%; mutants 30 of 30 and 19 of 20 (``function.rst``)
   * - F6 release 1.0.1's RTL on the mainline's bench
     - ea8e126 (``make bench-1.0.1``)
     - RTL
     -
     -
     -
     -
     -
     -
     - fails ``learning`` and ``floor`` as expected, ten runs pass (``function.rst``)
   * - F7 release 1.2 RTL
     - 8bd0fb6
     - RTL
     -
     -
     -
     -
     -
     -
     - 12 runs pass; coverage 99.82% and 97.23%; mutants 30 of 30 and 20 of 20; four-state passes (``release_1_2.rst``)
   * - X1 SRAM clock gates alone, tree
     - 5aa287e with the wrapper and tree changes of 8bd0fb6, uncommitted then
     - tree; detailed routing stopped
     - +45.8 (SS, after the tree)
     - 0
     - +10.3 (FF, ``shift``, estimate)
     -
     -
     -
     - the tree finds 7 SRAM gates and balances them; gate enables +170 ps or more at SS; routing stopped to free memory for S7 (``release_1_2.rst``)
   * - S7 ``make signoff``, clean checkout
     - 8bd0fb6 (stages to the tree from the main checkout, equal hashes)
     - sign-off
     - +75.1 (SS)
     - 0
     - +2.9 (FF, ``shift``)
     - 0
     - 0
     - 7,006
     - SIGNOFF FAIL, 27 passed, failed goals: die 34,771 um2 (floorplan sized from the cells); power 37.31 mW against at most 42.0; own checks pass, self-test 5 of 7 (two damage scripts stopped) (``release_1_2.rst``)
   * - S8 ``make signoff``, clean checkout
     - 87adf38 (synthesis from S7, equal hash)
     - detailed route; ECO stage not finished
     - +93.7 (route stage)
     - 0
     - +10.0 (route stage)
     -
     - 0
     -
     - outline and pins equal release 1.1's abstract; utilization 45.42% at the floorplan against 46% +/- 0.25 (``release_1_2.rst``)
   * - S9 ``make signoff``, clean checkout
     - 1696396 (stages to ``6_final`` from S8, equal hashes)
     - sign-off
     - +118.3 (SS)
     - 0
     - +6.0 (FF, both modes)
     - 0
     - 0
     - 7,011
     - SIGNOFF FAIL, 27 passed, failed goals only on the stale row ``ifg:goals`` of ``signoff/pending``; every goal met, power 37.49 mW; own checks pass but the listed utilization miss; self-test 7 of 7 (``release_1_2.rst``)
   * - S10 sign-off again on S9's layout
     - 1ab03a1
     - sign-off
     -
     -
     -
     -
     -
     -
     - cut off: the machine was replaced before its result was read, and its build folder was lost
   * - S11 ``make signoff``, clean checkout, empty build folder
     - 1ab03a1
     - sign-off, views
     - +118.3 (SS)
     - 0
     - +6.0 (FF, both modes)
     - 0
     - 0
     - 7,011
     - SIGNOFF PASS, 28 passed; record equal to S9's; own checks pass but the listed utilization miss; self-test 7 of 7; view checks pass, view self-test 16 of 16; pins equal release 1.1's rebuilt floorplan (``release_1_2.rst``)
   * - S12 ``make signoff`` and ``make views`` at the release commit
     - 3b96b47 (stages of S11, equal hashes)
     - sign-off, views
     - +118.3 (SS)
     - 0
     - +6.0 (FF, both modes)
     - 0
     - 0
     - 7,011
     - SIGNOFF PASS, 28 passed, record unchanged; views equal to S11's byte for byte; release run SIGNOFF PASS, 29 passed; CI 6 passed, 2 listed misses (``release_1_2.rst``)
   * - B1 release 1.2's layout at 800 ps
     - df331b3 on S11's ``8_hold`` (sign-off timing only)
     - sign-off timing
     - -22.7 (SS)
     - -164.6
     - +6.0 (FF, both modes)
     -
     -
     - 7,011
     - 16 endpoints miss: ``u_noise_floor`` candidate step (8) and ``s_axis_`` inputs (8); TT and FF pass (``release_2_0.rst``)
   * - A1 release 1.2's RTL built at 800 ps
     - ee91892 (stages from df331b3)
     - global route
     - +6.5 (tree stage), +3.6 (global route)
     - 0
     - -1.4 (FF, tree stage, clock pairs)
     - 0
     -
     -
     - worst classes ``s_axis_`` inputs and ``u_noise_floor``; SLVT 12.96%, ranking region 0.22% (``release_2_0.rst``)
   * - K1 to K9 tree-stage runs
     - 8bd0fb6, df331b3, 1ab03a1
     - tree
     -
     -
     -
     -
     -
     -
     - cause of the skew growth from S7 to S11 and the fix in ``flow/cts.tcl`` (``clock_tree_2_0.rst``)
   * - S13 ``make signoff`` of release 1.2, clean checkout, empty build folder
     - 3b96b47
     - sign-off
     - +118.3 (SS, 941 ps)
     - 0
     - +6.0 (FF, both modes)
     - 0
     - 0
     - 7,011
     - SIGNOFF PASS, 28 passed; record and databases equal to S11's (``release_2_0.rst``)
   * - C1 release 2.0 RTL, first layout
     - 7343607
     - tree
     - -23.1 (tree stage)
     - -35.9
     - +13.6 (SS, tree stage)
     -
     -
     -
     - four-way add of the sub-band sums behind the gated input registers misses (``release_2_0.rst``)
   * - C2 sums in four stages
     - f11a0f7 (stages), sign-off with the configuration of de3135f
     - sign-off at both grades, views
     - +12.4 (SS, 800 ps); +153.4 (SS, 941 ps)
     - 0
     - +5.6 (FF, ``func``), +6.0 (``shift``)
     - 0
     - 0
     - 7,245
     - SIGNOFF PASS at both grades, 28 passed each, release runs 29 passed each; own checks 5 passed, 2 listed misses (utilization, clock gate slew); views pass; pins equal release 1.2's (``release_2_0.rst``)
   * - K10 to K12 tree stage on C2's placement
     - f11a0f7 (placement), flow of 2f74eef
     - tree
     - +2.4 (SS, K12)
     - 0
     - +0.8 (SS, K12)
     -
     -
     -
     - cause of C2's gate slew miss (a feed on the SRAMs' root) and its fix; gate clock pins 149 to 33 ps in the placement estimate (``clock_tree_2_0.rst``)
   * - S14 release 2.0, ``make signoff`` from a clean checkout, empty build folder
     - 5278695
     - sign-off at both grades, views
     - +12.4 (SS, 800 ps); +153.4 (SS, 941 ps)
     - 0
     - +5.6 (FF, ``func``), +6.0 (``shift``)
     - 0
     - 0
     - 7,245
     - SIGNOFF PASS at both grades, 28 passed each; record and routed databases equal to C2's; own checks 5 passed, 2 listed misses; views pass; release runs and view self-test in ``release_2_0.rst``
   * - C3 gate feeds fixed, stages through placement from C2
     - cb5f272 (flow of 2f74eef)
     - sign-off at both grades
     - +26.5 (SS, 800 ps); +167.5 (SS, 941 ps)
     - 0
     - +6.2 (FF, ``func``), +5.2 (``shift``)
     - 0
     - 0
     - 7,219
     - SIGNOFF PASS at both grades, 28 passed each; gate clock pins 33.3 ps at TT; not a release (``clock_tree_2_0.rst``)
   * - C3b C3's flow rebuilt, empty build folder
     - 47e3fe3
     - final database, timed with the constraints of 0db29e0
     - +167.5 (SS, 941 ps)
     - 0
     - -6.2 (FF, ``func``, ``s_axil_rdata[19]`` against ``axil_clk``), +5.2 (``shift``)
     - 0
     - 0
     -
     - SIGNOFF FAIL on ``--only timing``, slack alone: AXI4-Lite output hold against the forwarded clock, 12 of 97 outputs (``forwarded_clock.rst``)
   * - C4 AXI4-Lite budgets from the ``axil_clk`` pin, empty build folder
     - 475a757 (views and excerpts of 0db29e0)
     - sign-off at both grades, views
     - +14.8 (SS, 800 ps); +155.8 (SS, 941 ps)
     - 0
     - +6.0 (FF, ``func``), +6.0 (``shift``)
     - 0
     - 0
     - 7,217
     - SIGNOFF PASS at both grades, 28 passed each; ``s_axil_`` output hold +42.0 ps at FF against ``axil_clk``; own checks 6 passed, 1 listed miss; view checks pass; not a release (``forwarded_clock.rst``)
