Closure at the frozen outline
=============================

Run S2 signed off, but three parts of its closure were weak. Hold repair added 6,748 buffers, most of
them for misses that sign-off, one corner at a time, does not see. The clock pins of five clock gates
saw up to 85 ps of slew at TT while the registers are held to 60 ps. The ECO stage split a clock leaf
that the tree stage had built 55 um wide. This record gives the cause of each, the attempts at a fix in
``flow/cts.tcl``, ``flow/hold.tcl`` and ``flow/clock_pairs.tcl``, and the figures of the clean run of
the reworked flow (run S4). The RTL and the outline are those of run S2.

Hold buffers of run S2 by class
-------------------------------

``flow/hold_classes.tcl`` times a database at FF alone with sign-off's extraction, as sign-off does,
and gives each buffer that ``repair_timing`` named ``hold*`` the class of its worst path. The slack
before repair is the slack now less the delay of the hold buffers on that path. We ran it on the
routed database of run S2 (``6_final``, rebuilt from a clean checkout of commit 384c686, whose stages
equal those of S2) with the extraction that its ECO stage reads::

    HOLD 6718 hold buffers
    HOLD class          buffers  endpoints  worst now  worst bef median bef   bef >= 0   bef >= 5
    HOLD clocks             217        100       20.5      -29.4       17.3         80         80
    HOLD ports             1482        302       13.5     -159.3      -30.1         10          7
    HOLD sram                 7          6        6.7       -5.4       -0.8          1          0
    HOLD si_across         4922       3180       -0.6      -35.1        0.9       1692        931
    HOLD data                90         78       11.8       -4.6        3.9         70         28

No buffer served a scan hop within one leaf. Three quarters of the buffers (4,922) served scan hops
between leaves, and half of their endpoints had no miss before repair at FF alone. Of the 100 endpoints
between ``clk`` and ``clk_axil``, 80 had 5 ps or more before repair. The ports class is real: the
stream inputs have a zero minimum input delay, and 1,336 of its buffers sit on ``s_axis_tdata`` into
the beat register under the data gate.

Clock pins of run S2
--------------------

``make check-clock`` with sign-off's extraction of the final database of run S2 (in the session that
added the gate and SRAM classes to the check) gave::

    CLOCK slew registers PASS at typical: worst 50.6 ps
    CLOCK slew gates FAIL at typical: worst 85.2 ps at u_stream_in/u_data_gate/u_icg/CLK, 5 of 116 pins above
    CLOCK slew srams PASS at typical: worst 25.3 ps

The five gates above 60 ps were ``u_stream_in/u_data_gate`` (85.2 ps), the chirp detector's
``u_delay1_gate``, ``u_delay2_gate`` and ``u_delay3_gate`` (79.6, 78.8 and 77.8 ps) and
``u_noise_floor/u_merge_gate`` (71.9 ps).

Causes
------

- Most hold buffers sat on scan hops between two clock leaves. The chains are stitched by location
  before the tree exists, so 6,329 of the hops joined registers of two leaves, and every such hop sees
  the skew between them at FF.
- Hold between ``clk`` and ``clk_axil`` was repaired in sessions with both corners loaded. There the
  timer gives ``clk_axil`` the slow corner's latency up to its gate at the fast corner too
  (*signoff help closing*, section Every kit), so one direction reads up to 70 ps worse than in
  sign-off and the other better.
- The five slow gate clock pins were the chirp detector's delay-line gates, the stream input's data gate
  and the noise floor's merge gate, all ``ICGx8DC``. The balancing rounds moved each of them up one
  level of the CTS tree to ``clkbuf_1_0__f_clknet_clock_gates_deep``, which then drove five large gate
  inputs 47 to 72 um away.
- K-means clustering in ``add_leaves`` has no bound on a cluster. In run S2 three leaves of the merge
  gate spanned 52 to 56 um and six held more than 32 registers, and the widest gave its far registers
  68 ps of slew at TT.

Attempts
--------

Each attempt started from the placed database of this checkout and was judged with placement
estimates after the tree and at global route, before any detailed routing. The estimates read the
gate pins about 30% above the extraction (118.8 ps against 85.2 on the tree of run S2).

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Result
   * - A1
     - every leaf cut into equal slices until 24 registers and 25 um, gate roots cut too; hold repaired
       in one-corner sessions only (FF first, then SS)
     - failed: the merge gate drove 62 leaves, leaf delays reached 273 ps and the deep gates 337 to 346
       ps against a target of 300; FF hold repair inserted 14,178 buffers and SS setup fell to -666 ps,
       since an FF session cannot see setup
   * - A2
     - S2's k-means, clusters above 32 registers or 40 um cut again; gates move up only within 25 um;
       chains ordered by leaf; hold within each clock at both corners, between the clocks at FF alone
     - gate pins 52.8 ps at TT, but the merge gate stayed 33.5 ps late and ``clk`` skew rose to 129.0
       ps at SS; 2,397 hold buffers after the tree
   * - A3
     - as A2, with k-means run again with more clusters until the bound held, and a late gate far from
       its parent given a buffer of its own beside it
     - worse: the merge gate got 24 leaves, its output saw 118 ps of slew at SS and its far leaves 113
       ps of delay; skew 138.1 ps
   * - A4
     - as A2, with a level of branch buffers under a gate of more than 12 leaves (the merge gate, 4
       branches) and the own buffer of A3
     - kept: skew 69.6 ps and insertion 316.5 ps at SS, gate pins 52.8 ps at TT, 2,187 hold buffers
       after the tree; global route without overflow, 149 hold buffers, setup +22.1 ps

Figures of A4 against the tree of run S2, with placement estimates on the tree stage's database:

.. list-table::
   :header-rows: 1

   * - Figure
     - S2
     - A4
   * - ``clk`` insertion and skew at SS
     - 323.2 ps, 77.3 ps
     - 316.5 ps, 69.6 ps
   * - worst gate clock pin at TT
     - 118.8 ps
     - 52.8 ps
   * - worst register clock pin at TT
     - 35.0 ps
     - 35.1 ps
   * - hold buffers after the tree
     - 6,154
     - 2,187
   * - hold buffers at global route
     - 1,506
     - 149
   * - scan hops between leaves
     - not counted
     - 6,329 before ordering, 650 after

Run S4
------

A clean checkout of commit 8abb660 (A4) ran ``make signoff`` on the placed database built from commit
384c686, whose stages through placement have the same inputs. Sign-off passed, but hold at FF was
+2.1 ps in ``func`` and +3.7 ps in ``shift``, on the scan input ports and the floor SRAM's inputs::

    Startpoint: scan_in[3] (input port clocked by clk)
    Endpoint: u_rank_network/half_values[161]$_DFF_P_
                                            0.0021   slack (MET)

The ECO stage's session has both corners loaded and reads its SDC before the extraction, so its port
budgets and fast-corner latencies are not sign-off's. Timed as sign-off does, at FF alone with the
extraction read first, the ECO database read the same +2.1 ps. ``flow/eco_hold.tcl`` now does that as
the last stage (``8_hold``) and repairs hold there with 6 ps of margin::

    worst slack min 2.1
    [INFO RSZ-0046] Found 12 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 12 hold buffers.
    worst slack min 6.1

The same clean checkout, pulled to commit 77edbdc, then ran ``make signoff`` again. Every stage through
the ECO was reused by its content, and the hold stage, GDS, sign-off and own checks ran (about 50
minutes on four threads)::

    SIGNOFF PASS ifg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    CLOCK clk PASS at slow: insertion 276.5 ps against at most 350, skew 77.5 ps against at most 80, 8890 sinks (7 SRAMs)
    CLOCK slew registers PASS at typical: worst 37.4 ps at u_axil_regs/s_axil_rdata[29]$_SDFF_PN0_/CLK against at most 60 at TT, 0 of 9007 pins above
    CLOCK slew gates PASS at typical: worst 42.6 ps at u_rank_network/u_up_gate/u_icg/CLK against at most 60 at TT, 0 of 116 pins above
    CLOCK slew srams PASS at typical: worst 25.3 ps at u_track_update/u_track/u_ram/clk against at most 60 at TT, 0 of 7 pins above
    SCAN PASS
    7 of 7 checks fail on their damaged input
    make signoff: every step passed

The outline goal passes (``die_area_um2`` 35,213.97). ``flow/hold_classes.tcl`` on the final database
with the sign-off extraction::

    HOLD 1660 hold buffers
    HOLD class          buffers  endpoints  worst now  worst bef median bef   bef >= 0   bef >= 5
    HOLD clocks              72         62       13.1      -41.8        9.1         58         49
    HOLD ports             1267        299        7.8     -160.1      -27.6          8          7
    HOLD sram                 2          1       13.5       -8.7       -8.7          0          0
    HOLD si_across          301        195        7.1      -40.2        0.3         99         44
    HOLD data                18         18       18.3        7.1       17.1         18         18

Scan hops between leaves now take 301 buffers against 4,922. The ports class is unchanged, as it
should be. The clock pair still has 72 buffers, and 49 of its 62 endpoints read 5 ps or more before
repair by this estimate, which subtracts the buffers' whole delay; the fast-corner session that placed
them repaired only endpoints below its 10 ps margin.

.. list-table::
   :header-rows: 1

   * - Figure
     - S2
     - S4
   * - hold buffers (named ``hold*``)
     - 6,718 before its ECO stage, which added 39
     - 1,660
   * - placed cells
     - 51,094
     - 45,766
   * - cell area without SRAMs
     - 7,444.2 um2
     - 7,058.7 um2
   * - leakage at TT
     - 1.08 mW
     - 1.07 mW
   * - power at TT on the workload run
     - 49.96 mW
     - 49.54 mW
   * - setup at SS (``func``)
     - +26.5 ps
     - +32.2 ps
   * - hold at FF (``func``, ``shift``)
     - +5.1 ps, +5.1 ps
     - +6.1 ps, +6.1 ps
   * - worst clock pin slew at TT: registers, gates, SRAMs
     - 50.6 ps (68.2 before the ECO split), 85.2 ps, 25.3 ps
     - 37.4 ps, 42.6 ps, 25.3 ps
   * - ``clk`` insertion and skew at SS (``make check-clock``)
     - 264.3 ps, 66.3 ps
     - 276.5 ps, 77.5 ps
   * - sign-off's ``clock_skew_ns`` figure
     - 62.3 ps
     - 81.3 ps
   * - wire length, vias
     - 395,979 um, 565,290
     - 389,185 um, 538,788
   * - clock edits in the ECO stage
     - one leaf split
     - none

What is left
------------

- Skew rose by 11 ps. The merge gate's registers still arrive last (``update_word[*]``, 276.5 ps at
  SS), and the SRAMs, clocked 20 ps ahead by design, first. ``make check-clock`` passes with 2.5 ps to
  spare. Sign-off's own ``clock_skew_ns`` figure, which it reports but does not judge, reads 81.3 ps,
  above the 80 ps target; we have not read how it is measured. Next we would bring the merge gate's
  branch buffers closer to its leaves, or give that gate a feed of its own from the trunk.
- Hold at FF keeps 6.1 ps, one picosecond over the 5 ps kept for flat timing at the parent.
- The ports class keeps 1,267 buffers. They are real misses of a zero minimum input delay on the
  stream inputs, and would fall only with a larger minimum budget at the ports.
