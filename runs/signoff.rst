Whole sign-off runs
===================

Each run is ``signoff run signoff/ifg.toml`` with every check, in ``func`` and ``shift`` at SS, TT and
FF. The block is flat: there is one level, and no hierarchical timing (``levels`` is N/A). Figures that
cross an SRAM rest on its typical-only view and are estimates.

S1: the routed database before the ECO stage
--------------------------------------------

``signoff run signoff/ifg.toml -D variant=cts_dev3 -D stage=6_final -j 4`` at commit 529d2e6, on the
layout of run R2 in ``clock_tree.rst``. That layout came from the committed clock tree and routing stages
on the placed database of run P5; the clean rebuild of ``base`` from 529d2e6 gave the same tree and global
route (6,154 hold buffers, 476,457 um of global wiring). The stage was then still ``6_final`` in the
configuration. Verdict ``SIGNOFF FAIL``, in 26 minutes. Passed: lock, design, bench (interval 288,
latency 296 cycles), coverage, mutants, sdc, constrained, exceptions, placement, macros, grid, routing,
parasitics, corners, power, ir, drc, lvs, equiv, rtl, size and goals. The checks below failed; every
other check listed as failed failed only on a pending row under which nothing failed any more.

.. list-table::
   :header-rows: 1

   * - Class
     - Check
     - Figure
     - The tool's line
   * - Timing, ``func`` and ``shift``, FF
     - slack
     - hold -0.571 ps, one of 19,021 endpoints
     - ``hold/func/FF: -0.000571 ns (at least 0), u_noise_floor/update_word[196]$_DFF_P_/QN to u_noise_floor/u_floor/read_data[222]$_DFFE_PP_/SI``
   * - Timing, SS and TT
     - slack
     - setup +22.96 ps at SS, +218.3 at TT, +272.7 at FF; hold +25.2 at SS, +10.1 at TT
     - (passed)
   * - Electrical, SS
     - electrical
     - one pin at 324.6 ps against 320
     - ``slew/func/SS: 1 pins over; worst u_noise_floor/_07775_/Y 0.3246 ns (at most 0.32)``
   * - Clocks, TT
     - clocks
     - four register clock pins over 60 ps, worst 68.1 ps; latency 229.7 ps at SS, skew 67.4 ps
     - ``slew/func/TT: 68.149 ps (at most 60), u_noise_floor/update_word[154]$_DFF_P_/CLK; 4 of 9007 pins over``
   * - Layout and decks
     - drc, lvs, antenna
     - 0 violations on 75 of 374 windows; LVS traced with no short or open; no antenna rules in the kit
     - (passed)
   * - Logic
     - structure
     - 19 constant outputs, 18 unread inputs
     - ``constant_output: 19 constant outputs not listed under [[allow]] ...: det_data[49], ...``
   * - Logic
     - crossings
     - the ``shift`` entry for the reset pins matched nothing, since ``shift`` is not searched
     - ``other/rst_n: rst_n, s_axil_aresetn: matches no crossing that an earlier entry has not taken``
   * - Function
     - gatesim
     - ten of eleven runs fail on the final netlist from the third random start; all pass on the synthesized netlist
     - ``final/test=registers: fails from seed3: BENCH FAIL``
   * - Goals
     - goals
     - interval 288 (at most 288), latency 296 (at most 320)
     - (passed)
   * - Records
     - record
     - no ``runs/signoff.csv`` yet
     - ``runs/signoff.csv has no row for ifg: run once with --record``

Power at TT on the workload run was 49.96 mW (32.7 mW of it the SRAMs' Liberty figures, 1.08 mW
leakage), with 0.92% drop on VDD and 0.84% on VSS over ideal supplies at the M9 pins.

Causes and fixes
~~~~~~~~~~~~~~~~

- Gate-level runs from the third start: the bench took a detection word on the first ``clk`` edge,
  before the core reset had reached the logic, since ``det_valid`` came up high from the flip-flops'
  random power-up values. Every later word then compared with the one before it::

      ERROR cycle 1: detection word 0: expected 00000c26c0140e00 got 00013406bb7ea4d6
      ERROR cycle 1731: detection word 1: expected 00000c3ca01e0c00 got 00000c26c0140e00

  The bench now judges the clk domain's outputs only from the third edge with ``rst_n`` low, as the
  interface defines no output before reset. The RTL is unchanged.
- Constant outputs and unread inputs: ``det_data[63:49]`` and both response codes are constant, and
  ``s_axil_wdata[31:16]`` and ``s_axil_wstrb[3:2]`` are unread, as the interface's data formats and
  register map say. They are listed under ``[[allow]]`` with that reason.
- Crossings: the ``shift`` entry for the reset pins is removed, since sign-off searches ``func`` only.
- Hold, signal slew and clock pin slew: the ECO stage (``flow/eco.tcl``) reads this run's extraction,
  gives the four far registers of leaf ``clock_leaf_15623_8`` a copy of their leaf buffer, lets
  ``repair_design`` buffer the slow net and repairs hold with 5 ps of margin, and routes the changed
  nets again.

S2: ``make signoff`` from a clean checkout
------------------------------------------

A fresh clone with an empty ``build/`` built every stage to the routed database with ``make gds`` at
commit 529d2e6 (80 minutes on four threads), and then ran ``make signoff`` at commit a47e7f4 (53
minutes). The inputs of every stage through routing are the same at both commits, so make reused those
stages by their content; the routed database equals that of run R2 (same tree, 476,457 um of global
wiring, 0 routing violations), and the ECO stage did the same edits as run E1 and gave the same DEF.
The sign-off step was ``signoff run signoff/ifg.toml -D variant=base --record``::

    SIGNOFF PASS ifg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    N/A   record       16 figures were written to runs/signoff.csv, not compared

The checks of our own in the same target::

    UTILIZATION PASS: 45.91% against 46% +/- 0.25
    SLVT PASS: 7194 of 51094 cells, 14.08% against at most 32%
    OVERFLOW PASS: 0 tracks over capacity in 0 GCells against none
    RANKING REGION PASS: 85 of 24304 GCells above 90% use, 0.35% against at most 2%, busiest 100.0%
    CLOCK clk PASS at slow: insertion 264.3 ps against at most 350, skew 66.3 ps against at most 80, 8890 sinks (7 SRAMs)
    CLOCK clk_axil PASS at slow: insertion 233.9 ps against at most 420, skew 47.9 ps against at most 80, 124 sinks (0 SRAMs)
    CLOCK clk PASS at typical: insertion 216.9 ps against at most 350, skew 56.1 ps against at most 80, 8890 sinks (7 SRAMs)
    CLOCK clk_axil PASS at typical: insertion 189.0 ps against at most 420, skew 35.5 ps against at most 80, 124 sinks (0 SRAMs)
    CLOCK clk PASS at fast: insertion 195.0 ps against at most 350, skew 53.2 ps against at most 80, 8890 sinks (7 SRAMs)
    CLOCK clk_axil PASS at fast: insertion 166.2 ps against at most 420, skew 28.7 ps against at most 80, 124 sinks (0 SRAMs)
    SCAN PASS
    FOUR-STATE PASS
    make signoff: every step passed

.. list-table::
   :header-rows: 1

   * - Class
     - Figures of run S2
   * - Timing, ``func``
     - setup +26.5 ps at SS, +218.4 at TT, +272.9 at FF; hold +25.1 ps at SS, +12.9 at TT, +5.1 at FF;
       38,241 endpoints timed
   * - Timing, ``shift``
     - setup +2,187.5 ps at SS; hold as in ``func``
   * - Clocks
     - mean ``clk`` arrival 230.6 ps at SS, skew 62.3 ps, port skew 37.4 ps, worst register clock pin
       slew 50.6 ps at TT
   * - Electrical
     - no slew, capacitance or fanout miss at any corner
   * - Layout
     - 51,094 placed cells, 7,444.2 um2 of cells and 9,123.2 um2 of SRAMs in a die of 35,213.97 um2;
       395,979 um of wire on M2 to M7, 565,290 vias, no router violation
   * - Decks
     - DRC 0 violations on the sampled windows (43,001 markers in rules that stock blocks break too, not
       judged); LVS traced with no short or open; no antenna rules in the kit
   * - Logic
     - equivalence of the final and synthesized netlists proved for 109 outputs and 9,008 registers;
       structure passes with the ``[[allow]]`` entries; 2 crossings, both reset synchronizers
   * - Function
     - bench 11 runs pass; gate-level runs pass on both netlists from three random starts and all ones;
       coverage 99.81% of lines and 97.5% of branches; mutants 30 of 30 and 19 of 20
   * - Power and drop
     - 49.96 mW at TT on the workload run (32.69 mW of it the SRAMs' Liberty figures, 1.08 mW leakage);
       static drop 0.92% on VDD and 0.84% on VSS over ideal supplies at the M9 pins
   * - Goals
     - pixel interval 288 cycles (at most 288), latency 296 (at most 320)

S3: the committed record compared
---------------------------------

``signoff run signoff/ifg.toml -D variant=eco_dev -j 8`` at commit 456a0b4, on the database of run E1,
whose DEF equals that of S2, with ``runs/signoff.csv`` as S2 wrote it::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ifg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The CI script passed from a fresh clone of the same commit with an empty ``HOME`` (8 passed, 0 failed,
15.5 minutes).
