Releases of the spectral interference gate
==========================================

Release 2.0
-----------

Release 2.0 adds a 1.25 GHz grade. The release commit is 5278695, and its layout is that of run C2 on
the RTL of commit f11a0f7. ``signoff/ifg_1250mhz.toml`` at 1.25 GHz and ``signoff/ifg.toml`` at
1.0625 GHz judge the same final database. In a clean checkout of 5278695 on an empty build folder (run
S14, *Release 2.0* in ``runs/``, section "Release run (S14)"), ``make signoff`` gave ``SIGNOFF PASS`` with
28 passed at both grades, with every check of our own passing but the two listed misses below, and with
the record and the routed databases equal to C2's. ``make views`` wrote views equal to C2's but for time
stamps, and the view checks passed on them (81 lines, hand-off 16 of 16 at both grades). The abstract's
outline and 454 pins equal release 1.2's final abstract. ``signoff run --release`` gave ``SIGNOFF PASS``
with 29 passed for both configurations, and the CI script passed from a fresh clone of 5278695 with an
empty ``HOME`` (``8 passed, 1 listed misses, 0 failed``).

For an integrator, release 2.0 replaces release 1.2 at either grade:

- The function at the ports, the latency of 296 cycles and the interval of 288 cycles are release 1.2's.
  The RTL adds pipeline stages inside the noise floor update and changes the detector's compare and
  the framing check at ``s_axis_``, with the same results bit for bit but one case: the last beat before
  a framing error that is followed at once by a new beat 0 is compared with its own pixel's threshold.
  That pixel is dropped either way.
- The outline is release 1.2's, and the pin positions and order come from the same ``flow/ifg.pins``.
- The hand-off SDCs come in one file for each grade (``ifg_func_1250mhz.sdc``, ``ifg_func_1062mhz.sdc``)
  beside ``ifg_shift.sdc``. The Liberty, LEF, netlist, SPEF and GDS are one set.
- At 1.25 GHz setup is +12.4 ps at SS and power 44.67 mW at TT on the workload, against at most 46.0 mW.
  At 1.0625 GHz setup is +153.4 ps (1.2: +118.3) and power 38.12 mW (1.2: 37.49), against at most 42.0.
- Hold at FF is +5.6 ps in ``func`` and +6.0 ps in ``shift`` (1.2: +6.0 and +6.0).
- ``clk`` insertion at SS is 276.0 ps (1.2: 282.7) and skew 66.2 ps over the registers and 69.1 ps with
  the SRAMs (62.9 and 71.5).
- The static drop is 0.94% on ``VDD`` and 1.06% on ``VSS`` at 1.25 GHz.

Known weaknesses:

- Two clock gates of ``u_track_update`` see 65.4 and 64.8 ps of clock slew at TT against the 60 ps
  target (row ``clock_gate_slew`` of ``signoff/pending``). Their feed buffers hang on the SRAMs' root and
  stand 181 um away. The flow after the release gives such gates a root of their own and a buffered
  chain, and its layout (run C3, not a release) gives them 33.3 ps (*Clock tree for release 2.0* in
  ``runs/``, sections "Gate feeds (K10 to K12)" and "Gate feeds at sign-off (run C3)").
- Utilization at the floorplan is 45.68% against 46% on the fixed outline (row ``utilization``).
- Setup at 1.25 GHz has 12.4 ps at SS, on the noise floor's write-back merge (``g_merge`` to
  ``update_word``), with the bank 0 clock gate enable at +16.5 ps and the SRAM inputs at +18.7 ps. The
  ``s_axis_`` inputs have +61.9 ps.
- One control mutant survives the bench (``difference_valid`` inverted). It is argued equivalent at the
  ports, not proven (*Verification plan of the spectral interference gate*, "Mutant 96"). Two more are
  caught only by the extra bench, which sign-off does not count at a release.
- The ``s_axil_`` outputs keep about -0.3 ps of hold at FF against the ``axil_clk`` edge at the pin, with
  which the fabric launches and samples them, against at least 0 with 5 ps kept for the parent. Their
  budgets count from the ``clk_axil`` arrival at a reference register of the register file, the one
  nearest the registers' mean of 155.8 ps after ``clk`` at FF, and the tree delays ``axil_clk`` to 194.0
  to 202.4 ps (run C2's clock table). With +46.3 ps of hold against the reference and 8 ps of hold
  uncertainty, an output changes no earlier than about 210.1 ps, and the late ``axil_clk`` edge with the
  same uncertainty needs 210.4 ps. ``irq`` keeps about +5.6 ps by the same count. The figures are
  derived from the tables and were not timed. They take the ``axil_clk`` edge without derates, which a
  timed check adds on the port's own branch. Run C3b, a later flow whose tree forwards the edge as
  release 2.0's does, missed by 6.2 ps on ``s_axil_rdata[19]`` when timed against ``axil_clk``. The flow
  after the release times these budgets against ``axil_clk`` and brings its edge to the registers' mean;
  its layout (run C4) keeps +42.0 ps, timed, and is not a release (*Forwarded AXI4-Lite clock* in
  ``runs/``).

Release 1.2
-----------

Release 1.2 is the layout of run S11, built by ``make signoff`` from a clean checkout of commit 1ab03a1,
which gave ``SIGNOFF PASS`` with every check of our own passing but the listed utilization miss. The
release commit is 3b96b47, which records run S11. In a clean checkout of it, ``make signoff`` gave
``SIGNOFF PASS ifg: 28 passed`` again with the record unchanged, ``make views`` wrote views equal byte for
byte to S11's, the view checks passed on them, and ``signoff run signoff/ifg.toml --release`` gave
``SIGNOFF PASS ifg: 29 passed`` (run S12, *Release 1.2* in ``runs/``, section "Release"). The CI script
passed from a fresh clone of 3b96b47 with an empty ``HOME`` (``6 passed, 2 listed misses, 0 failed``). It carries release 1.1's function in the RTL and draws
37.49 mW at TT on the workload run, against 49.53 mW for release 1.1.

For an integrator, release 1.2 replaces release 1.1 without a change in the parent:

- The outline, the pin positions and the pin order are release 1.1's. ``make check-lef-pins`` found the
  outline and all 454 pins equal to those of an abstract of release 1.1's floorplan, rebuilt from
  commit 867d136, whose flow places pins in the floorplan alone. The comparison with the abstract of
  release 1.1's final layout was not run (*Release 1.2* in ``runs/``, "Views and pins of S11").
- The function at the ports is release 1.1's. The RTL, netlist, GDS, SPEF, timing models, hand-off SDCs
  and scan chain file are new, since the layout was built again from the RTL.
- The clock tree is new: ``clk`` insertion at SS is 282.7 ps (1.1: 245.6) and skew 62.9 ps over the
  registers and 71.5 ps with the SRAMs (38.9 and 43.5). The ``axil_clk`` output leaves about 45 ps
  after the registers' mean arrival at SS (1.1: about 30 ps).
- Power at TT on the workload run is 37.49 mW: macros 22.07, clock network 4.68, sequential 7.30 and
  combinational 3.44 mW. The static drop is 1.04% on ``VDD`` and 0.73% on ``VSS``.
- Setup at SS is +118.3 ps (1.1: +9.6), and hold at FF +6.0 ps in both modes (1.1: +5.8 in ``func``,
  +1.9 in ``shift``).

Known weaknesses for an integrator:

- The SRAM power, which makes most of the saving, is an estimate. It rests on the kit's typical-only
  SRAM views, which charge the clock pin on each edge, selected or not; the saving is what those views
  charge for edges that the gates now stop.
- Utilization at the floorplan is 45.42% against the specification's 46%, since the outline of release
  1.1 is kept (``signoff/pending``).
- Skew with the SRAMs is 71.5 ps at SS against the 80 ps target, 8.5 ps of margin; the gated SRAM clock
  pins are the early and late ends.
- Hold at FF is +6.0 ps in both modes, 1 ps above the 5 ps kept for flat timing at the parent.
- The ``s_axil_`` outputs and ``irq`` keep about -2.9 ps of hold at FF against the ``axil_clk`` edge at the
  pin, counted as for release 2.0 from run S11's tables: the mean ``clk_axil`` arrival at 158.6 ps, +44.9
  ps of hold against it (the worse of the outputs and ``irq``), and ``axil_clk`` late at 206.4 ps without
  derates. The figure is derived and was not timed. Releases 1.0.1 and 1.1, whose tree left the edge
  about 30 ps after the registers' mean, keep about +12.8 ps by the same count (153.5, +46.3 and 187.0 ps
  in run S5's tables). The repair is the one named under release 2.0.
- The timing models hold the figures of an ideal ``clk`` edge, and sign-off's DRC deck runs on a sample
  of the die's windows, as for release 1.0.1.

Release 1.1
-----------

Release 1.1 changes one rule of the function: a chirp's widest plateau is its track measurement only
while the chirp's new learning bit is 0 (*Interface of the spectral interference gate*, "Foreign-chirp
detector"). It closes the weakness of row L16 of the design review, where plateaus seen while the floor
was still learning formed tracks that masked targets for up to three pixels.

The change was made on release 1.0.1's layout, as an ECO. At the release commit the RTL and flow of the
tree were still those of release 1.0.1, and the change was kept beside them: ``eco/track_measure.patch``
changed one line of ``rtl/ifg_track_update.v`` and the model and cases in a copy of the tree, and
``eco/track_measure_eco.tcl`` moved one input pin of the gate before ``stage1_measured`` onto the net
that already carries the learning term and routed the two changed nets again. No cell is added,
removed, resized or moved.

``make signoff`` from a clean checkout of commit d91f6fc (run S6) built release 1.0.1, then the ECO (run
E1), and gave ``SIGNOFF PASS ifg: 28 passed`` and ``SIGNOFF PASS ifg_eco: 29 passed``, with every
check of our own passing on both layouts. The sign-off of release 1.1 (``signoff/ifg_eco.toml``) includes
the same locked limits, compares the layout with the patched RTL synthesized again, and holds it to
release 1.0.1's final database: ports, pins, pin order, outline, clock tree, placement and base layers
unchanged (7 of 7), 0 cells added, removed, resized or moved, and 8 nets routed again against a goal of
at most 12. The new bench run ``learning`` and the regenerated run ``floor`` failed on release 1.0.1's
RTL and passed on the patched RTL, at RTL and on both gate-level netlists (*Release 1.1* in ``runs/``).

For an integrator, release 1.1 is a metal-only change:

- The pins, the outline and the abstract LEF are those of release 1.0.1, and so are the cells and
  their places in the GDS.
- The netlist differs in one connection: pin B1 of ``u_track_update/_3572_`` moves from ``chirp_wide``
  to ``u_track_update/_1772_``.
- The GDS and SPEF differ in the wires of those two nets and in a few segments of six clock nets near
  their pins, which the router moved.
- The timing models, hand-off SDCs and scan chain file are written again from the new layout. Their
  figures move by at most a picosecond or two (setup at SS +9.6 ps as before, hold at FF in ``shift``
  +1.9 ps against +1.4).

``make views-1.1`` (at that commit, the release 1.1 half of ``make views``) wrote the views of run E1 in
the clean checkout, and the checks passed on them:

.. list-table::
   :header-rows: 1

   * - View check, release 1.1
     - Result
   * - Liberty at SS, TT and FF against flat timing
     - pass, worst 0.06 ps (SS), 0.03 (TT), 0.02 (FF)
   * - abstract LEF against the DEF and the pin order
     - pass; the file is byte for byte the LEF that the same command writes from release 1.0.1's
       database
   * - netlist against the layout and the chain file
     - pass, 45,641 instances and 46,826 nets, 8 chains
   * - hand-off SDC against sign-off's worst slacks, SS and FF, each mode
     - pass, 8 of 8 within 1 ps (largest difference 0.25 ps)

The release commit is 867d136, which records run S6. The release run, ``signoff run
signoff/ifg_eco.toml --release -j 4`` in the clean checkout at that commit on the layout of run E1,
compared the committed ``runs/signoff.csv`` and ended in ``SIGNOFF PASS ifg_eco: 30 passed; not
applicable: antenna, rebuilt, levels, faults``. The self-test of the view checks on release 1.1's views
caught its 16 cases, and the CI script passed from a fresh clone of commit 867d136 with an empty
``HOME`` (``10 passed, 0 failed``).

Known weaknesses for an integrator are those of release 1.0.1 below, with hold at FF in ``shift`` at
+1.9 ps.

Release 1.0.1
-------------

Release 1.0.1 is the layout of run S5, built by ``make signoff`` from a clean checkout of commit
3d73d62, which gave ``SIGNOFF PASS ifg: 28 passed`` with every check of our own passing. ``make views``
wrote the views in the same checkout, the hand-off SDCs included. The RTL, the outline and the pins are
those of release 1.0.

For an integrator, every view differs from 1.0, because the clock tree was rebuilt and the layout routed
again:

- The clock tree is new. ``clk`` skew at SS is 38.9 ps over the registers and 43.5 ps with the SRAMs,
  against 81.3 ps for release 1.0 by the same measure, and insertion is 245.6 ps against 270.1.
- The Liberty views now carry every AXI4-Lite arc related to ``clk``, setup and hold with the block's
  derates, and clock-to-output equal to flat timing. Their tables hold the figures of an ideal ``clk``
  edge (integration notes, "Timing models").
- The GDS, LEF, netlist, SPEF, scan chain file and hand-off SDCs are those of the new layout. The pin
  positions and the abstract's outline are unchanged.

.. list-table::
   :header-rows: 1

   * - View check
     - Result
   * - Liberty at SS, TT and FF against flat timing
     - pass, worst 0.06 ps (SS)
   * - abstract LEF against the DEF and the pin order
     - pass
   * - netlist against the layout and the chain file
     - pass
   * - hand-off SDC against sign-off's worst slacks, SS and FF, each mode
     - pass, 8 of 8 within 1 ps
   * - self-tests of the view checks and of the hand-off SDC check
     - 16 of 16 cases caught; the damaged SDC fails 2 of 8

Known weaknesses for an integrator are setup +9.6 ps at SS (``func``) and hold +1.4 ps at FF in
``shift``, on the AXI4-Lite inputs, both thinner than in release 1.0, the ideal ``clk`` edge of the
timing models (5.0 ps at SS), paths through the SRAMs that rest on typical-only views, and a DRC deck
run on 75 of the die's 374 windows. The design review lists them all.

The release run, ``signoff run signoff/ifg.toml --release -j 4`` in the clean checkout at commit c6d0793
on the layout of run S5, compared the committed ``runs/signoff.csv`` and ended in ``SIGNOFF PASS ifg: 29
passed; not applicable: frozen, antenna, rebuilt, levels, faults``. ``make check-views`` at that commit
passed at SS, TT and FF. The CI script passed from a fresh clone of commit c6d0793 with an empty ``HOME``
(``8 passed, 0 failed``).

Release 1.0
-----------

Release 1.0 is the layout of run S4, built by ``make signoff`` from a clean checkout of commit 77edbdc
(*Closure at the frozen outline* in ``runs/``). Sign-off gave ``SIGNOFF PASS ifg: 28 passed``, with
setup +32.2 ps at SS and hold +6.1 ps at FF in both modes, and every check of our own passed, seven of
seven self-test cases included. ``signoff/pending`` is empty.

The views of release 1.0 were written from the final database ``8_hold`` by ``make
views`` in the same checkout. The hand-off SDCs of that folder were written by ``flow/handoff_sdc.tcl``
at the commit that adds this note, with the arguments that ``make views`` now passes (*Hand-off views*
in ``runs/``).

.. list-table::
   :header-rows: 1

   * - View check
     - Result
   * - hand-off SDC against sign-off's worst slacks, SS and FF, each mode
     - pass, 8 of 8 within 1 ps
   * - abstract LEF against the DEF and the pin order
     - pass
   * - netlist against the layout and the chain file
     - pass
   * - Liberty at SS and FF against flat timing
     - fail: no ``clk_axil`` arcs, setup and hold without the SDC's derates, clock-to-output 6 to 14 ps
       above flat timing

Known weaknesses are listed in the design review. The main ones for an integrator are the Liberty views
above, 6.1 ps of hold at FF, 77.5 ps of ``clk`` skew at SS against the 80 ps target, paths through the
SRAMs that rest on typical-only views, and a DRC deck run on 75 of the die's 374 windows.

The release run, ``signoff run signoff/ifg.toml --release -j 8`` in the clean checkout at commit
edc748d on the layout of run S4, compared the committed ``runs/signoff.csv`` and ended in
``SIGNOFF PASS ifg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``. The CI script
passed from a fresh clone of commit edc748d with an empty ``HOME`` (``8 passed, 0 failed``).

Building a release again
------------------------

Each release is built and signed off from a clean checkout of its release commit, with the tools of
the README at that commit and the default ``NUM_CORES`` of 4, since a stage's hash includes it.
``make signoff`` writes the figures of its run to ``runs/signoff.csv``, so ``git diff`` on that file
shows whether the rebuild equals the recorded release. The release run then compares the same file.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Release
     - Commit
     - Commands in a clean checkout of the commit
   * - 1.0.1
     - c6d0793
     - ``make signoff``, ``git diff --exit-code runs/signoff.csv``, ``make views``, ``make check-views
       check-views-selftest check-handoff``, ``signoff run signoff/ifg.toml --release -j 4``
   * - 1.1
     - 867d136
     - ``make signoff`` (release 1.0.1's stages, then ``make signoff-1.1``: the patched copy, the
       layout ECO on ``8_hold``, the patched synthesis and ``signoff/ifg_eco.toml``), ``git diff
       --exit-code runs/signoff.csv``, ``make views``, ``make check-views check-views-selftest
       check-handoff`` (both releases), ``signoff run signoff/ifg_eco.toml --release -j 4``
   * - 1.2
     - 3b96b47
     - ``make signoff``, ``git diff --exit-code runs/signoff.csv``, ``make views``, ``make check-views
       check-views-selftest check-handoff``, ``make check-lef-pins REFERENCE_LEF=`` the
       ``build/flow/views/base-1.1/ifg.lef`` of a clean checkout of 867d136 after its ``make views``,
       ``signoff run signoff/ifg.toml --release -j 4``

``make signoff`` takes about three hours on four threads at c6d0793 and at the commit of release 1.2, and
about four at 867d136. At
867d136 ``make views`` and the view checks cover both layouts, and the targets ending in ``-1.1`` do
release 1.1 alone.

The mainline from release 1.2 on has no ``eco/`` folder and no ``signoff/ifg_eco.toml``. It carries
the learning rule of release 1.1 in ``rtl/ifg_track_update.v``, the model and the cases, with the
bench run ``learning`` in ``design.json``, so ``eco/track_measure.patch`` would no longer apply to the
tree. The layout ECO edited release 1.0.1's final database, which the mainline no longer builds once
its RTL has changed. Release 1.1 is therefore rebuilt from its own commit, as above. The ECO stages of
the base flow (``flow/eco.tcl`` giving ``7_eco`` and ``flow/eco_hold.tcl`` giving ``8_hold``) are
timing repair of every layout and stay.

``make bench-1.0.1`` takes ``rtl/`` from commit c6d0793 with ``git archive`` into
``build/release-1.0.1`` and runs ``signoff run ... --only design,bench`` on it with the mainline's bench
and cases. It is expected to end in ``SIGNOFF FAIL``, with the runs ``learning`` and ``floor`` failing
on their detection words and the other ten passing, which shows that those two runs test the rule.
Run F6 gave exactly that, twice (*Function runs*, section "Release 1.1 in the mainline (F5, F6)").
