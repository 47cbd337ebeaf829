Runs
====

One row a run that decided something. Placement figures are at the slow corner in ``func`` with ideal
clocks; every figure that crosses an SRAM rests on its typical-only view and is an estimate. Overflow and
DRC counts are from routed databases. The records are ``function.rst``, ``placement.rst``,
``clock_tree.rst`` and ``signoff.rst``. The commit is that of the RTL and cases; runs P1 to P3 used flow scripts that were
committed later, in their state of the time, and P4 ran on the committed flow of its commit.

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
     - Area (um2)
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
     - 15,753
     - AXI4-Lite outputs miss by one ``clk`` period
   * - P2 port hold multicycle
     - b2f5696
     - detailed placement
     - +61.0
     - 0
     - -14.3
     -
     -
     - 15,305
     - 37,683 placed cells at ``PEAKS`` 4
   * - P3 ``PEAKS`` 6
     - daabaa0
     - detailed placement
     - +76.2
     - 0
     - -14.2
     -
     -
     - 15,948
     - 42,015 placed cells
   * - P4 floorplan as specified, ``scan_en`` buffered
     - c32287c
     - detailed placement
     - +87.0
     - 0
     - -9.6
     -
     -
     - 15,996
     - 42,467 placed cells, utilization 45.91% at floorplan, SLVT 15.47%
   * - P5 tie buffers off the scan outputs
     - e8630e8
     - detailed placement
     - +87.0
     - 0
     - -9.6
     -
     -
     - 15,996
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
