Release 1.1: no track from a plateau seen while learning
========================================================

Releases 1.0 and 1.0.1 took the widest plateau of a chirp as the track measurement whenever the
chirp was not wide. While the learning bit was set after a wide chirp, the narrower plateaus of a
floor that was still learning therefore formed tracks, and those tracks could mask real targets
after the floor had converged. This was the fourth known weakness in the design review (row L16). In
release 1.1 the measurement is the widest plateau only if the chirp's new learning bit is 0
(*Interface of the spectral interference gate*, "Foreign-chirp detector"). The change is made on the
layout of release 1.0.1 by an ECO, so that the frozen tree still builds release 1.0.1.

The frozen tree is not touched. The change is ``eco/track_measure.patch``, which ``make eco-src``
(``eco/eco.mk``) applies with ``patch -p1 --fuzz=0`` to a copy of ``rtl/``, ``tb/``, ``model/``,
``tests/`` and ``design.json`` in ``build/eco/src``. Sign-off runs on that copy through
``signoff/ifg_eco.toml``, which includes the locked limits.

Change of function
------------------

.. list-table::
   :header-rows: 1

   * - File
     - Change
   * - ``rtl/ifg_track_update.v``
     - ``stage1_measured <= chirp_any & ~chirp_learning`` in place of ``chirp_any & ~chirp_wide``.
       No other line of the RTL changes.
   * - ``model/ifg_model.py``
     - the measurement tests the new learning bit in place of the wide flag
   * - ``model/test_model.py``
     - ``test_narrow_plateau_while_learning_forms_no_track``, in either chirp
   * - ``model/gen_cases.py``, ``tests/cases/learning/``
     - the new case ``learning`` (37 pixels, 38 words)
   * - ``tests/cases/floor/``
     - written again by the patched generator: two more words, and ``DETECTION_COUNT`` 0x2A in place
       of 0x28 in one read. No beat changes.
   * - ``design.json``
     - the run ``+test=learning``, the bench's twelfth
   * - ``tb/ifg_tb.sv``
     - the cases are read from ``CASE_FOLDER``, default ``tests/cases``

The bench needs the define because ``signoff`` builds and runs every bench from the project's root,
where ``tests/cases`` is the frozen tree's. ``eco/copy_design.py`` writes the design files that
``signoff/ifg_eco.toml`` reads, with paths into the copy and ``CASE_FOLDER`` set to
``build/eco/src/tests/cases``: ``design-patched.json`` with the patched RTL, and
``design-frozen.json`` with the frozen RTL (``-D rtl=frozen``).

``chirp_learning`` already fed ``stage1_learning``, so the new term adds no register. The layout ECO
below finds that the netlist already holds the new term on a net, and needs no cell.

New cases
---------

The run ``learning`` holds four scenes on channels 3, 20, 40 and 56, whose neighbours are unused. In
the first three a foreign chirp over 1,200 bins sets the learning bit, a narrow plateau keeps it set
for three pixels, and the next pixels hold only a target inside that plateau's band. Under the old
rule the coasting track masks the target, the pixel falls back to the history word, and the number
of words stays the same, so each scene fails on its own words. The fourth scene holds a wide chirp
over a band that is tracked with the bit at 0. It behaves alike under both rules and is there for the
mutant ``m4`` below.

.. list-table::
   :header-rows: 1

   * - Scene
     - Frozen RTL, patched bench (``make eco-bench-frozen``)
     - Patched RTL (``make eco-bench``)
   * - up chirp learns, channel 3
     - ``ERROR cycle 2570: detection word 5: expected 0001035640140e00 got 000143d6601e0e00``, and
       word 6 alike
     - pass
   * - down chirp learns, channel 20
     - ``ERROR cycle 6486: detection word 16: expected 0001149ce01e0e00 got 000154d6601e0e00``, and
       word 17 alike
     - pass
   * - up chirp learns while the down chirp tracks, channel 40
     - ``ERROR cycle 10334: detection word 27: expected 0001283c00280e00 got 000168d6601e0e00``, and
       word 28 alike
     - pass
   * - wide chirp over a tracked band, channel 56
     - pass (no word differs)
     - pass
   * - counters at the end
     - ``ERROR cycle 14203: register read at 2c (stimulus line 9477): expected 00000006 got 0000000c``
     - pass

On the frozen RTL the run ``floor`` fails too, first at ``ERROR cycle 8278: detection word 34:
expected 00000c27601e2800 got 00010cd16fce2600``. That is channel 12's target at up bin 300 after the
uneven rise, which the old rule masked with the track of the 896-bin plateau. The other ten runs pass:
``FAIL bench 13 of 15 items passed`` with ``fail run/test=floor`` and ``fail run/test=learning``. On
the patched RTL both runs pass (``run learning finished at cycle 14304 with 0 errors``, ``BENCH
PASS``).

``make eco-bench-frozen`` ran again in run S6's session on this machine and gave the same: ``FAIL
bench 13 of 15 items passed``, failing ``run/test=floor`` and ``run/test=learning`` with the first
compare lines above.

The model's new test fails on the model of release 1.0.1 (``18 passed, 1 failed``) and passes on the
patched one (``19 passed, 0 failed``). ``make eco-model-test`` also writes every case again with the
patched generator and finds them equal to the patch's.

Bench, coverage and mutants
---------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0
     - Patched copy (``make eco-function``)
   * - bench
     - 11 of 11 runs pass (S4)
     - ``PASS bench 15 of 15 items passed`` (12 of 12 runs, 3.3 s of simulation)
   * - pixel interval, latency
     - 288, 296 cycles (S4)
     - 288, 296 cycles
   * - coverage
     - 99.81% of lines, 97.5% of branches (S4)
     - ``99.814 % (at least 90), 1074 of 1076`` lines, ``97.5 % (at least 90), 429 of 440`` branches
   * - mutants
     - 30 of 30 and 19 of 20 (F4)
     - ``30 of 30 caught``, ``19 of 20 caught``
   * - four-state check
     - pass (S4)
     - ``FOUR-STATE PASS`` (``make eco-four-state``)

The survivor in control logic is ``u_spectrum_buffer.u_bank1.read_pending stuck at 1``. It is the
survivor of run F4, the load enable of a spectrum bank's output register (*Function runs*, section
"Surviving mutants (F3, F4)"). The frozen tree's
own bench still passes unchanged (``signoff run signoff/ifg.toml --only lock,design,bench``: ``PASS
bench 14 of 14 items passed``).

The draw of 50 mutants did not reach the new term. The term was therefore changed in copies of
``ifg_track_update.v``, one change a copy, and the bench of ``signoff/ifg_eco.toml`` ran on each. This
is a probe and not the ``mutants`` check. Its copies were kept in the build folder only, which has
since been replaced, so it can't be run again from the repository.

.. list-table::
   :header-rows: 1

   * - Mutant
     - ``stage1_measured <=``
     - Runs that fail
   * - m1
     - ``chirp_any``
     - registers, floor, learning
   * - m2
     - ``~chirp_learning``
     - eight runs
   * - m3
     - ``chirp_any & chirp_learning``
     - seven runs
   * - m4
     - ``chirp_any & ~chirp_old_learning``
     - learning (words 36 and 37), after the fourth scene was added
   * - m5
     - the other chirp's old learning bit
     - learning
   * - m6, m7
     - the up or the down chirp's old learning bit for both
     - learning
   * - m8
     - ``chirp_any & ~chirp_wide`` (the frozen term)
     - floor, learning

``m4`` measures a wide chirp when the learning bit was 0 before it, and passed every run until the
fourth scene was written. A wide chirp that arrives with the bit at 0 and no track loads a track of
confidence 1 that never masks anything, so the scene puts a tracked band ahead of the wide chirp and
a target beyond that band after it.

Layout ECO (run E1)
-------------------

``make eco-layout`` (``eco/eco.mk``) runs on the final database of release 1.0.1, ``8_hold.odb``, which
this session built again from the committed flow (run S6, below). Run E1 is that target in the clean
checkout of commit d91f6fc, on four threads.

**The change.** ``eco/track_measure_eco.tcl`` finds ``stage1_measured`` and ``stage1_learning`` by
name, the gate that drives each D input, and the gate that drives the B input of the second, and
stops unless they are the ``OAI22``, ``OA21`` and ``OR3`` that it was written for, wired as its header
states. With ``chirp_valid`` at 1 the ``OR3`` output is ``chirp_learning``, so moving the ``OAI22``'s
B1 from ``chirp_wide`` to that net gives the new rule, and with ``chirp_valid`` at 0 the register
holds as before. The netlist change is one input pin on another existing net, and no cell. The tool's
own lines:

.. code-block:: text

   ECO registers: u_track_update/stage1_measured$_DFFE_PP_, u_track_update/stage1_learning$_DFFE_PP_
   ECO next-state gates: u_track_update/_3572_ (OAI22x1_ASAP7_75t_L), u_track_update/_3578_ (OA21x2_ASAP7_75t_L), u_track_update/_3577_ (OR3x1_ASAP7_75t_L)
   ECO pin u_track_update/_3572_/B1 moved from chirp_wide to u_track_update/_1772_
   ECO chirp_wide pins 5 -> 4, u_track_update/_1772_ pins 2 -> 3
   ECO cells added 0, removed 0, resized 0; nets routed again: 2

**Routing.** The wires of the two nets were destroyed between ``global_route -start_incremental`` and
``-end_incremental``, with the release's layer settings, and ``detailed_route`` routed them. The
filler cells stayed. The router left 21 violations after its first pass, 7 after the next two and 0
after the fourth, and took 28 min 50 s and 22.9 GB at its peak: it visits the whole die however
small the change. ``check_antennas`` found no violation.

**Hold at FF.** ``eco/track_measure_hold.tcl`` read the sign-off extraction of ``9_eco_route.odb``
at FF before the ``func`` SDC, as the release's hold stage does. The block's worst hold slack there was
5.8 ps, as in release 1.0.1, and the changed paths had far more:

.. code-block:: text

   worst slack min 5.8
   ECO HOLD worst hold slack through chirp_wide at FF: 64.5 ps
   ECO HOLD worst hold slack through u_track_update/_1772_ at FF: 36.7 ps
   ECO HOLD changed paths at 36.7 ps or more; no repair needed, 0 cells added

The stage repairs nothing, so the final database ``9_eco`` holds the cells and places of release
1.0.1. It does not run the release's block-wide ``repair_timing -hold``, which would have added cells
for endpoints that the ECO did not touch. Setup through the new path is not at risk: at placement the
same ``OR3`` path into ``stage1_learning`` had 615 ps of slack at SS.

**What the router also moved.** Sign-off's ``frozen`` check counts 8 nets routed again. Comparing the
DEF of the two databases (sign-off's ``frozen/start.def`` and ``final.def``) gives their names: the two
changed nets and six clock nets, ``clk``, ``clknet_0_clknet_clock_gates_deep``,
``clknet_0_clknet_clock_gates_direct``, ``clknet_clock_axil_1``, ``clknet_clock_srams`` and
``clknet_clock_trunk_1``. Each clock net changed in a few segments, vias and taper marks near a pin:
``clk`` at its port in the southwest corner (x 3 to 4 um, y 0 to 3 um), the trunk net where it leaves
its driver on the south edge (x 98 um) and near 126 um, 63 um, the others within 1 to 5 um of a pin at
x 43, 100, 105 and 123 to 127 um. The changed nets lie at x 173 to 185 um, y 92 to 94 um, far from all
of them. The cause was not looked for. The goal
had allowed ten neighbours of the changed nets; it holds, but the nets that it counts are not the
neighbours it was set for. The clock figures below are the measure of what those moves did.

.. figure:: ../doc/images/ifg_eco_nets.png

   The two nets routed again (highlighted) in the final database of release 1.1, drawn by ``make
   picture-1.1``: a window of 23 by 12 um around their pins, signal and clock wires hidden.

**Checks of the ECO scripts on bad inputs.** The ECO run on its own result stops at its query
(``ECO FAILED: u_track_update/_3577_ does not read u_track_update/_1772_, the B1 of
u_track_update/_3572_``), as it does on a database from before the scan swap (``ECO FAILED:
u_track_update/stage1_measured$_DFFE_PP_ is DFFHQNx1_ASAP7_75t_L, not ^SDFHx``). The hold stage with
its target raised to 100 ps (``ECO_HOLD_TARGET_PS=100``, on run S6's routed database) stops with ``ECO
HOLD FAILED: a changed path has 43.8 ps of hold slack, under 100``.

Clean run of both releases (run S6)
-----------------------------------

The build folder of this session began empty. ``make gds`` in the main checkout, started at commit
e4bc426, rebuilt release 1.0.1 from the committed flow; the two commits after it change no input of a
1.0.1 stage. A clean checkout of commit d91f6fc took those stages by content: every
stage hash was equal, so ``make gds`` there did nothing. In that checkout ``make eco-layout eco-synth``
made run E1, and ``make signoff`` then signed off both layouts:

.. code-block:: text

   SIGNOFF PASS ifg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ifg_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  frozen       7 of 7 items passed, 211 s
   PASS  goals        9 of 9 items passed, 0 s
   figures: ... cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=8

Every own check passed on both layouts (figures below), the self-test of the checks caught its 7 cases,
and the target ended in ``make signoff-1.1: every step passed`` and ``make signoff: every step passed``. Release 1.0.1's figures in ``runs/signoff.csv`` came out equal to those recorded by run S5, so
the rebuild is release 1.0.1 itself. The ``ifg_eco`` rows are new.

.. list-table:: Release 1.0.1 (run S6, ``8_hold``) against release 1.1 (run E1, ``9_eco``), sign-off
   :header-rows: 1

   * - Figure
     - 1.0.1
     - 1.1
   * - setup, ``func``, SS
     - +9.567 ps, ``update_phase[1]`` to ``update_word[248]``
     - +9.576 ps, the same path
   * - setup, ``func``, TT and FF
     - +234.0 and +286.7 ps
     - +235.5 and +286.0 ps
   * - hold, ``func``, SS, TT and FF
     - +28.5, +15.5 and +5.8 ps
     - +28.5, +15.5 and +5.8 ps
   * - hold, ``shift``, SS, TT and FF
     - +22.3, +8.4 and +1.4 ps, ``s_axil_wdata[3]`` to ``write_data[3]``
     - +23.2, +8.8 and +1.9 ps, the same path
   * - power at TT, workload
     - 49.53 mW
     - 49.53 mW
   * - wire length
     - 389,262 um
     - 389,265 um
   * - cells, cell area
     - 45,634 placed, 7,048.85 um2
     - the same cells in the same places
   * - synthesized cells (``files.synth``)
     - 43,406
     - 43,407 (the patched RTL, synthesized again)

.. list-table:: Own checks, release 1.0.1 against release 1.1
   :header-rows: 1

   * - Check
     - 1.0.1
     - 1.1
   * - utilization (floorplan)
     - 45.91%
     - 45.91%, the same floorplan
   * - SLVT share
     - 7,206 of 45,634 cells, 15.79%
     - the same
   * - ``clk`` at SS: insertion, skew (registers), skew (with SRAMs)
     - 245.6, 38.9, 43.5 ps
     - 245.6, 38.9, 43.5 ps
   * - ``clk`` at FF: skew (registers)
     - 30.1 ps
     - 30.2 ps
   * - ``clk_axil`` at SS: insertion, skew
     - 223.0, 16.3 ps
     - 222.9, 16.3 ps
   * - clock pin slew at TT: registers, gates, SRAMs
     - 37.2, 43.6, 25.3 ps
     - 37.2, 43.6, 25.3 ps
   * - global-route overflow; ranking region above 90%
     - 0; 38 of 24,304 GCells, 0.16% (``5_2_grt``)
     - 0; 20 of 24,304 GCells, 0.08% (``9_eco_route``, the incremental global route)
   * - scan shift, four-state
     - pass, pass
     - pass, pass (four-state on the patched RTL)

The hold stage of release 1.1 times ``func`` only, as the release's does. The ``shift`` hold at FF,
the thinnest margin of both layouts, moved from +1.4 to +1.9 ps with the clock wires that the router
moved near the ``clk`` port; it is still under the 5 ps kept for flat timing at the parent.

The function of release 1.1 at gate level, in the same sign-off: ``equiv`` proved the ECO netlist equal
to the patched RTL synthesized again (``make eco-synth``), register by register (``PASS equiv 6 of 6
items passed``); ``rtl`` compared it with the patched RTL (``6 of 6``); and ``gatesim`` ran the twelve
bench runs, ``learning`` among them, on the synthesized and on the final netlist from four start
states each (``PASS gatesim 24 of 24 items passed``, ``final/test=learning: passes from seed1, seed2,
seed3, ones``). Bench, coverage and mutants on the patched copy gave the figures of the table above
again (``15 of 15``, 99.814% and 97.5%, 30 of 30 and 19 of 20, survivor 109 as before).

Views of release 1.1
--------------------

``make views-1.1`` wrote the views of ``9_eco`` to ``build/flow/views/base-1.1/`` in the clean
checkout, and ``make check-views-1.1`` and ``make check-handoff-1.1`` passed there. No ``LIBERTY`` line
failed; the worst differences were 0.06 ps at SS, 0.03 at TT and 0.02 at FF. Some of the tool's lines:

.. code-block:: text

   LIBERTY PASS at slow: irq clock-to-output, 2 arcs on 1 pin, worst -0.06 ps (irq rising_edge fall)
   LEF PASS: 452 signal pins against 452 in the DEF
   NETLIST PASS: 45641 instances and 46826 nets against 45641 and 46826 in the layout
   HANDOFF SDC PASS shift FF hold: 1.926 ps, sign-off 1.853 ps, difference +0.073 ps
   HANDOFF SDC PASS: 8 of 8 worst slacks within 1 ps of sign-off's, on the database that sign-off judged

The abstract LEF is byte for byte the file that ``write_abstract_lef -bloat_occupied_layers`` writes
from release 1.0.1's ``8_hold.odb`` in the same session setup. The views of release 1.0.1 were not
written again in this session; they are those of run S5, and ``make views``, which now writes both, was
not run as a whole.

Release run
-----------

At the release commit 867d136, in the clean checkout on the layout of run E1:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ifg_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make check-views-selftest-1.1`` on release 1.1's views ended in ``16 of 16 cases fail as expected``,
and ``.ci/run`` from a fresh clone of 867d136 with an empty ``HOME`` in ``10 passed, 0 failed``.

Not run, and open
-----------------

- ``make views`` and ``make check-views`` as whole targets, which now cover both releases; their halves
  for release 1.1 ran.
- Mutants with another ``--seed``, which might draw the new term in the ``mutants`` check itself. The
  hand-made mutants of the term are a probe whose copies were not kept.
- Why the router moved six clock nets near their pins, far from the change. The clock figures moved
  by 0.1 ps at most, and hold in ``shift`` at FF by +0.45 ps.
- Hold at FF in ``shift`` is +1.9 ps, still under the 5 ps kept for the parent, as in release 1.0.1.
