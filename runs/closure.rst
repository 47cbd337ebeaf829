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
  above the 80 ps target (its measure is read in *Clock skew for release 1.0.1* below). Next we would bring the merge gate's
  branch buffers closer to its leaves, or give that gate a feed of its own from the trunk.
- Hold at FF keeps 6.1 ps, one picosecond over the 5 ps kept for flat timing at the parent.
- The ports class keeps 1,267 buffers. They are real misses of a zero minimum input delay on the
  stream inputs, and would fall only with a larger minimum budget at the ports.

Clock skew for release 1.0.1
----------------------------

Two figures of ``clk`` skew disagreed on the layout of run S4: ``make check-clock`` read 77.5 ps and
sign-off's ``clock_skew_ns``, which it reports without judging, 81.3 ps, against the 80 ps target. We
read the timing script that sign-off writes into its run folder (``timing/func/SS/sta.tcl`` and the
procedures it sources) and its per-pin output, and timed S4's final database ourselves at SS with the
sign-off extraction.

- Sign-off takes each register clock pin's arrival as the mean of its early and late arrival with the
  SDC's derates, over the registers only, in each mode, and reports the larger spread. In ``shift`` the
  rising ``clk`` edge clocks the register file's 124 registers behind the ``clk_axil`` gate too. The
  earliest of them, on the gate's ungated leaf, came first (``u_axil_regs/irq_enable[0]``, 188.8 ps),
  and the merge gate's registers last (``u_noise_floor/update_word[235]``, 270.1 ps). In ``func`` the
  registers of ``clk`` alone spread 56.1 ps.
- ``make check-clock`` took the latest late arrival without derates (276.5 ps, the same register) less
  the earliest early arrival (199.1 ps at the bank 0 SRAM), over the 8,883 registers of ``clk`` in
  ``func`` and the seven SRAMs. It left out the register file, and it added to the spread the
  difference between one pin's early and late arrival, which was 8.1 to 19.5 ps (median 13.9) even with
  the derates removed. We did not find why early and late differ without derates.

Our own timing of S4 with sign-off's measure gave its figures exactly (81.3 ps, from 188.8 to 270.1).
The specification now defines skew once, by that measure: ``clk`` is judged over every register, and
again with the SRAMs, which the tree clocks about 20 ps ahead on purpose. By that definition S4's tree
reads 81.3 ps both ways, and fails.

Causes in the tree
~~~~~~~~~~~~~~~~~~

The clock path of the latest register, S4's final database at SS without derates::

       4   39.0   53.0   23.4  187.2 ^ u_noise_floor/u_merge_gate/u_icg/GCLK (ICGx8DC_ASAP7_75t_SL)
       3   10.7   21.3   67.1  254.3 ^ clock_branch_15623_3/Y (BUFx12f_ASAP7_75t_SL)
       9    8.6   14.2   20.7  275.0 ^ clock_leaf_15623_16/Y (BUFx12f_ASAP7_75t_SL)
                14.8    1.6  276.5 ^ u_noise_floor/update_word[235]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

and of the earliest register of the same gate::

       4   39.0   53.0   23.4  187.2 ^ u_noise_floor/u_merge_gate/u_icg/GCLK (ICGx8DC_ASAP7_75t_SL)
       5   18.2   24.9   30.6  217.8 ^ clock_branch_15623_0/Y (BUFx12f_ASAP7_75t_SL)
       4    5.4   11.4   20.2  238.0 ^ clock_leaf_15623_0/Y (BUFx12f_ASAP7_75t_SL)

- The merge gate stood at the centre of its 256 registers, (44.8, 83.8) um, where most of them are. Its
  branch buffers stood at the centres of their leaves, as planned, and the farthest, ``clock_branch_3``
  at (101.2, 132.2) um, was 104 um of wire from the gate. That wire cost 37 ps against the nearest
  branch. Branch buffers closer to their leaves would not shorten it, and a feed of its own from the
  trunk would move the whole gate earlier but keep the 38 ps inside it.
- The register file's ungated registers hang on a leaf of the buffer behind the ``clk_axil`` gate, and
  the balancing loop had no unit for them, so they missed the delay of the gates that the other register
  file registers pass, and arrived about 20 ps ahead of them.

Tree attempt T1
~~~~~~~~~~~~~~~

``flow/cts.tcl`` now moves a gate with a branch level to the middle of its branch buffers' bounding box,
and makes each of the register file's ungated leaves a unit of the balancing loop, which may only delay
it, since a feed or a move would bypass the ``clk_axil`` gate. The merge gate moved to (70.2, 97.6) um,
and its farthest branch is 67.8 um away. No gate took its own buffer in the loop (S4's merge gate had
``clock_near_0``).

We judged T1 at the tree stage, with wires estimated from placement, and at global route, before
detailed routing. At global route the estimate read the register tree 28 ps slow and the trunk-like
``clk_axil`` chain right (S4's global route against its final extraction: registers of ``clk`` -28.2 ps
on average, -17.9 to -35.5, registers of ``clk_axil`` -0.1, SRAMs -22 to -33), so its raw figure
overstates the skew between the two branches.

.. list-table::
   :header-rows: 1

   * - Stage, ``clk`` at SS
     - S4 registers
     - T1 registers
     - T1 with SRAMs
   * - tree database, wires estimated (``make check-clock``)
     - 78.4 ps
     - 55.1 ps
     - 55.1 ps
   * - global route, estimated from the routes (raw)
     - 101.6 ps
     - 65.2 ps
     - 65.2 ps
   * - routed database ``6_final``, sign-off extraction
     - (not measured)
     - 41.7 ps
     - 44.1 ps
   * - final database ``8_hold``, sign-off extraction
     - 81.3 ps
     - 38.9 ps
     - 43.5 ps

At global route the registers of ``clk`` spread 32.5 ps and the register file's registers arrived 207 to
225 ps against 240 to 273, which by S4's calibration is an artefact of the estimate. The setup slack at
global route fell from S4's +22.1 to +6.8 ps, on the path from ``update_phase[1]`` to ``update_word[248]``,
whose capture register is on the merge gate's far branch and had arrived 2 ps before its launching
register in S4. We took T1 on to detailed routing because both tree figures were far under 70 ps and
no clock pin was near its slew limit (gates 52.8 ps at TT on the tree database).

Run S5
------

The flow of T1 ran in the main checkout from S4's placed database, whose stages through placement have
the same inputs, through routing, the ECO stage, the hold stage and the GDS on four threads. A clean
checkout of commit 3d73d62 then took those stages by their content (every stage hash equal) and ran
``make signoff``, which gave ``SIGNOFF PASS ifg: 28 passed`` with every check of our own passing.
The ECO session read setup -6.8 ps on the same path and mended it with one Vt swap::

    ECO before: setup -6.8 ps, hold -17.2 ps
       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -6.821 | ... | u_noise_floor/update_word\[248\]$_DFF_P_/D
    final |       0 |       1 |        0 |      0 |     0 |    +0.0% |    8.192 | ... | u_noise_floor/update_word\[248\]$_DFF_P_/D
    ECO 8 cells added or resized

The hold stage at FF alone::

    worst slack min 4.3
    [INFO RSZ-0032] Inserted 9 hold buffers.
    worst slack min 6.1

Sign-off and the clock check of the clean run::

    SIGNOFF PASS ifg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    CLOCK clk registers PASS at slow: insertion 245.6 ps against at most 350, skew 38.9 ps against at most 80, 9007 sinks (0 SRAMs)
    CLOCK clk registers and SRAMs PASS at slow: insertion 245.6 ps against at most 350, skew 43.5 ps against at most 80, 9014 sinks (7 SRAMs)
    CLOCK clk_axil registers PASS at slow: insertion 223.0 ps against at most 420, skew 16.3 ps against at most 80, 124 sinks (0 SRAMs)
    CLOCK slew gates PASS at typical: worst 43.6 ps at u_rank_network/u_up_gate/u_icg/CLK against at most 60 at TT, 0 of 116 pins above

S4's figures of the clock are given by the new measure where it differs from the old one (old in
parentheses).

.. list-table::
   :header-rows: 1

   * - Figure
     - S4
     - S5
   * - ``clk`` skew at SS, registers
     - 81.3 ps
     - 38.9 ps
   * - ``clk`` skew at SS, registers and SRAMs
     - 81.3 ps (77.5 by the old measure)
     - 43.5 ps
   * - sign-off's ``clock_skew_ns``
     - 81.3 ps
     - 38.9 ps
   * - ``clk`` insertion at SS
     - 270.1 ps (276.5)
     - 245.6 ps
   * - ``clk_axil`` insertion and skew at SS
     - 224.3 ps, 35.6 ps (231.5, 48.6)
     - 223.0 ps, 16.3 ps
   * - worst clock pin slew at TT: registers, gates, SRAMs
     - 37.4, 42.6, 25.3 ps
     - 37.2, 43.6, 25.3 ps
   * - clock edits in the ECO stage
     - none
     - none
   * - setup at SS (``func``)
     - +32.2 ps
     - +9.6 ps
   * - hold at FF (``func``, ``shift``)
     - +6.1 ps, +6.1 ps
     - +5.8 ps, +1.4 ps
   * - hold buffers (named ``hold*``)
     - 1,660
     - 1,604
   * - placed cells, cell area without SRAMs
     - 45,766, 7,058.7 um2
     - 45,634, 7,048.8 um2
   * - power at TT on the workload run, leakage
     - 49.54 mW, 1.07 mW
     - 49.53 mW, 1.07 mW
   * - wire length, vias
     - 389,185 um, 538,788
     - 389,262 um, 538,896

What is left
~~~~~~~~~~~~

- Setup at SS fell to +9.6 ps. The worst path (``update_phase[1]`` to ``update_word[248]``, the noise
  floor's phase decode through three placement buffers) had taken 2 ps of useful skew from the merge
  gate's late branch. Its next step is the one named for S4, a buffer tree or a copy of the decode gate
  for each part of the word.
- Hold at FF in ``shift`` fell to +1.4 ps, on ``s_axil_wdata[3]`` into ``u_axil_regs/write_data[3]``.
  In ``shift`` the AXI4-Lite inputs are budgeted from the reference register of ``clk``, and the register
  file's gates now take a delay buffer of the balancing loop (``clock_delay_9`` before
  ``u_write_data_gate``), so they capture later than in S4. The hold stage times ``func`` alone and did
  not see it. The fix is to repair hold in the hold stage in both modes, which needs another run of the
  hold stage and of sign-off.
