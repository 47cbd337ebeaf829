Self-test of the checks of our own
==================================

``signoff/checks/selftest.sh`` makes one bad input for each of the six checks of our own and runs the
check on it through its make target, with ``ODB=`` and the check's own variables pointing at the copy.
A check counts only when it exits non-zero and prints its own miss line, so that a crash or a missing
file is never taken for a catch. The damage scripts in ``signoff/checks/damage/`` read a good database
and write the damaged copy under ``build/checks/selftest/``, where the broken RTL copy goes as well.

Run
---

We ran ``selftest.sh`` on the databases of run E1 and S2's base variant. The floorplan and placed
databases are those of ``base``, and the final database is ``7_eco`` of ``eco_dev`` with sign-off's
SPEF of E1. Every check failed on its damage, and the run ended with
``6 of 6 checks fail on their damaged input`` after 4 min 11 s on four threads.

.. list-table::
   :header-rows: 1
   :widths: 14 38 48

   * - Check
     - Damage
     - Miss line printed
   * - utilization
     - the largest SRAM (``u_noise_floor/u_floor/u_ram``, fakeram7_256x256) removed from the floorplan
       database
     - ``UTILIZATION FAIL: 37.50% against 46% +/- 0.25``
   * - SLVT share
     - 10,000 LVT cells of the placed database swapped to their SLVT twins
     - ``SLVT FAIL: 16570 of 42458 cells, 39.03% against at most 32%``
   * - congestion
     - the placed database routed globally with 70% of the tracks on M2 to M7 withheld (85% before
       release 1.2) and five congestion iterations
     - ``OVERFLOW FAIL: 234993 tracks over capacity in 60558 GCells against none``
   * - clock tree
     - the leaf buffer with the most sinks among those fed by a buffer, and that buffer, swapped to
       BUFx2_ASAP7_75t_L
       (run S5: ``clock_leaf_15623_1``, 31 sinks, and ``clock_branch_15623_0``)
     - ``CLOCK clk registers FAIL at slow: insertion 336.5 ps against at most 350, skew 129.8 ps
       against at most 80, 9007 sinks (0 SRAMs)``
   * - scan shift
     - SE of ``u_axil_regs/cfg_floor_shift[0]`` tied low by an added TIELO cell
     - ``SCAN FAIL: a pattern did not arrive intact``
   * - four-state
     - ``ifg_axil_regs.v`` without the reset of ``read_data_valid``, given through
       ``FOUR_STATE_SUBSTITUTE``
     - ``FOUR-STATE FAIL: 402 unknown events on control outputs``

Notes on the damages
--------------------

On the tree of run S5 the leaf alone, swapped to BUFx2_ASAP7_75t_SL as before, made its registers 30 ps
late at SS and left 73.3 ps of skew, so the check passed its skew lines and the self-test missed it
(``SELFTEST clock: MISSED``). The damage therefore weakens the leaf's driver too. The figures below are
those of the first damage on an earlier tree, where the weak leaf buffer was caught at SS only
and the tree stayed inside the limits at the other corners::

    CLOCK clk FAIL at slow: insertion 293.6 ps against at most 350, skew 95.6 ps against at most 80
    CLOCK clk PASS at typical: insertion 232.9 ps against at most 350, skew 72.1 ps against at most 80
    CLOCK clk PASS at fast: insertion 202.3 ps against at most 350, skew 60.5 ps against at most 80

The self-test therefore asks for the SS line. The swap keeps every net, so the SPEF of the good layout
still annotates the copy. A damage that adds clock nets would stop the check on its unannotated drivers
instead, without a miss line.

Withheld tracks count as used in the congestion check, so the ranking region fails as well
(``24304 of 24304 GCells above 90% use``, busiest 127.8%). The self-test reports the overflow line.

The scan victim is the first scan flop whose D is driven by logic, because a flop whose D is only a
buffered copy of its scan input would still shift with SE low. The chain trace still finds all eight
chains, so the miss comes from the simulation (``chain 3: 1127 flops, 256 bits compared, 256
mismatches from cycle 1127``). The scan and four-state runs write to ``build/checks/selftest/`` through
``SCAN_OUT`` and ``FOUR_STATE_OUT``, to avoid overwriting the outputs of the good runs. In the
four-state run ``s_axil_arready`` and ``s_axil_rvalid`` are unknown at the end.

``make check-utilization`` names ``3_scan.odb`` as a prerequisite, so the self-test calls it with
``make -o`` on that file. Otherwise a changed flow input would rebuild the layout before the check.

Not checked
-----------

- Each check is made to fail on one damage only. The clock check's structural miss lines (register
  clock pins reached by no clock, a sink count that differs from the registers), the errors of the
  scan chain trace, a ranking region given through ``REGION`` and the congestion check's own global
  route of a database without usage were not exercised.
- The self-test does not show that the checks pass on the good databases. Run S2 did that.
- The clock check accepts any SPEF that annotates every clock driver and never compares it with the
  database, so a stale SPEF with the same net names is not noticed.

Through make
------------

``make check-selftest SPEF_DIR=build/flow/signoff-whole/parasitics`` on the clean checkout of run S2,
at commit 62deee3, took the floorplan, placed and final databases of its ``base`` variant and sign-off's
SPEF of S2, and printed the same six lines and ``6 of 6 checks fail on their damaged input``.

Release 1.2
-----------

In run S7 the self-test missed two cases because the damage scripts themselves stopped. The busiest
leaf now hangs on a clock gate, not on a buffer (``leaf buffer clock_leaf_39013_2 is not driven by a
buffer``), and global routing with 85% of the tracks withheld ended in ``GRT-0228`` (usage 65535 on
one edge), as did 80% (``GRT-0229``). The clock damage now takes the busiest leaf fed by a buffer, and
the congestion damage withholds 70%. On run S7's databases both damaged inputs fail their checks::

    damage: leaf buffer clock_leaf_15925_3 (32 sinks) and its driver clock_branch_15925_0 swapped to BUFx2_ASAP7_75t_L
    CLOCK clk registers FAIL at slow: insertion 356.9 ps against at most 350, skew 153.8 ps against at most 80, 9039 sinks (0 SRAMs)
    OVERFLOW FAIL: 25335 tracks over capacity in 14439 GCells against none
    RANKING REGION FAIL: 15824 of 23520 GCells above 90% use, 67.28% against at most 2%, busiest 113.9%

The other five cases failed as expected in run S7. The whole self-test has not yet run again with the
two changed scripts.

Listed misses in CI
-------------------

``flow/ci.sh`` (``make ci``) counts a step as a listed miss only when it fails with exactly the miss
lines that the script names for it and the ``signoff/pending`` row that it names stands. We ran the
script with a stand-in ``make`` on ``PATH`` (a shell script that printed each step's lines and exit
status) in a scratch folder, on four inputs:

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - both checks fail with the listed 45.42% lines
     - ``LISTED MISS`` for both, ``6 passed, 2 listed misses, 0 failed``, exit 0
   * - the placed-design check misses with 45.10%
     - ``FAILED: check-placed: its miss lines differ from the listed ones``, exit 1
   * - the placed-design check passes
     - ``FAILED: check-placed passed, but its miss stands listed``, exit 1
   * - the ``utilization`` row removed from ``signoff/pending``
     - ``FAILED`` for both steps, ``0 listed misses, 2 failed``, exit 1

A failing step without a listing (``early``, made to print ``SIGNOFF FAIL`` and exit 1) gave
``FAILED: early``. The real steps ran in CI from a fresh clone (the release record gives that run).

Release 2.0's RTL moved the figure. CI from a fresh clone of commit 13b1506 (four threads) ended in
``7 passed, 0 listed misses, 2 failed``, with ``FAILED: check-placed passed, but its miss stands listed``
and ``FAILED: check-utilization: its miss lines differ from the listed ones`` (45.68% in place of
45.42%). The script's listing now names only the utilization check with 45.68%, and the row gives the
new figure, since the placed-design check, which allows 0.5, passes.

Two speed grades
----------------

Release 2.0 signs off one layout at two grades, so every check that compares with sign-off now
takes the run of each grade. ``make signoff`` runs ``signoff/ifg.toml`` (1.0625 GHz) into
``build/flow/signoff-whole`` and ``signoff/ifg_1250mhz.toml`` (1.25 GHz) into
``build/flow/signoff-1250mhz``, both with ``--record``, and a failure of either fails the target after
both have run. ``make ci`` gains the step ``bench-1250mhz`` (lock, design and bench of the 1.25 GHz
configuration), and ``make early`` runs ``--early`` of both configurations on the one placed database.
The changed checks are these:

- ``flow/handoff_sdc.tcl`` writes the func SDC once for each grade (``ifg_func_1250mhz.sdc`` and
  ``ifg_func_1062mhz.sdc``) and stops when the grade is not given.
- ``signoff/checks/handoff_sdc.sh`` takes ``GRADE=SIGNOFF_DIR`` for every ``flow/grade_*.sdc``. Each
  grade's func SDC is compared with the worst slacks of that grade's run, and the shift SDC, timed
  once, with those of both runs. The clk period of the func SDC must equal the grade file's and the
  run's ``period_clk_ns``, so a folder of the other grade is caught even where the slacks would pass.
  That makes 16 slack comparisons and two period checks.
- ``flow/worst_paths.sh`` takes a sign-off folder of either grade. The run's report must name exactly
  one grade file, and its hash must equal the checkout's, as for the func and shift files.
  ``flow/worst_paths.tcl`` reads only those files, and compares its effective constraints with
  sign-off's as sorted lines.
- ``signoff/checks/views_selftest.sh`` gains two hand-off cases, and a case may now ask for several
  miss lines.

Runs on release 1.2's layout
----------------------------

No routed layout of release 2.0 existed yet, so the checks ran on the final database of release 1.2
(run S11) with its extraction and views. Timing-only sign-off runs of that database gave the
references: ``signoff run signoff/ifg.toml --only timing`` (SIGNOFF PARTIAL, setup +118.3 ps at SS,
404 s on four threads) and ``signoff run signoff/ifg_1250mhz.toml --only timing`` (SIGNOFF FAIL on
slack, setup -22.7 ps at SS with 16 endpoints missing). ``flow/handoff_sdc.tcl`` wrote the three
hand-off SDCs in 210 s each. The 1.0625 GHz file equals release 1.2's ``ifg_func.sdc`` but for its
header and the order of two derate lines, and the 1.25 GHz file differs from it in the period alone.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Input
     - Result
   * - ``handoff_sdc.sh`` with the timing run of each grade
     - ``HANDOFF SDC PASS: 16 of 16 worst slacks within 1 ps``, largest difference +0.162 ps (func FF
       setup, both grades), 145 s
   * - the same with release 1.2's whole sign-off run as the 1.0625 GHz folder
     - 16 of 16, 133 s
   * - the two folders given the wrong way round
     - ``HANDOFF SDC FAIL 1062mhz clk period: 941.000 ps in ifg_func_1062mhz.sdc, 941 ps in
       flow/grade_1062mhz.sdc, 800.0 ps in the sign-off run``, setup at SS and FF off by 141 ps at
       both grades, 6 misses, exit 1
   * - ``worst_paths.sh`` on the 1.25 GHz run
     - ``WORST PATHS PASS: 20 excerpts``, worst path -22.7 ps at SS, 187 s
   * - ``worst_paths.sh`` on release 1.2's run, which read no grade file
     - ``WORST PATHS FAIL: ... names 0 speed grade files (flow/grade_*.sdc), one expected``
   * - ``worst_paths.sh`` from a copy of the checkout whose ``grade_1062mhz.sdc`` gained a line
     - ``WORST PATHS FAIL: flow/grade_1062mhz.sdc is not the file that ... report.json judged``
   * - ``worst_paths.sh`` on the 1.0625 GHz run, before the sorted comparison
     - the func SS session stopped with ``the constraints of this session differ from
       .../effective.sdc``: the two SRAM derate lines of fakeram7_256x256 stood six lines later than in
       sign-off's file, and nothing else differed
   * - the same after it
     - ``WORST PATHS PASS: 20 excerpts``, worst path +118.3 ps at SS, 186 s (the 1.25 GHz run again
       20 of 20, 202 s)
   * - a copy of that run's folder whose func FF ``effective.sdc`` has one SRAM derate at 0.91
     - ``the constraints of this session differ from .../timing/func/FF/effective.sdc``, ``WORST PATHS
       FAIL: the func-FF session failed``
   * - ``views_selftest.sh`` on release 1.2's views with the SDCs above and both timing runs
     - ``18 of 18 cases fail as expected`` in 1206 s. With ``hold`` each grade missed at SS
       (-4.888 ps) and FF (``HANDOFF SDC FAIL 1062mhz func FF hold: -9.093 ps, sign-off 6.015 ps``),
       and with ``grade`` both period checks and the setup at SS and FF missed
   * - ``expect`` of the self-test given two miss lines and a log with one of them
     - ``MISSED, exit status 1 without the miss line``

The make targets were tried with a stand-in ``signoff`` that failed for one configuration.
``make signoff`` (with ``gds`` and ``flow/ci.sh`` standing in as well) ran both sign-off runs and the
checks of our own every time, and ended in ``make signoff: failed: signoff`` or ``failed:
signoff-1250mhz``, exit 2. ``make early`` ran both runs and failed with either. The real ``make early``
on the 800 ps placement passed both configurations in 161 s (69 s and 89 s), and ``make bench-1250mhz``
passed in 21 s (``bench 15 of 15``), so CI grows by about two minutes. ``flow/ci.sh`` with the new step
list gave the four results of the table in "Listed misses in CI" again, with 7 passes in place of 6.

``make views`` itself ran in a scratch checkout holding copies of release 1.2's final database, GDS and
extraction (25 min on four threads). It wrote the three SDCs with the logs
``base-handoff-func-1250mhz.log``, ``base-handoff-func-1062mhz.log`` and ``base-handoff-shift.log``.
The LEF, netlist, SPEF, GDS and chain file equal release 1.2's byte for byte. The Liberty views, which
``flow/views.tcl`` now writes with the 1.25 GHz grade's file, differ from release 1.2's in the fifth
decimal of a few values (319.72588 against 319.72592 ps), and the SDCs in their headers and the order
of the SRAM derate lines. ``make check-handoff`` on those views, with ``SIGNOFF_OUT`` and
``SIGNOFF_1250MHZ_OUT`` set to the two timing runs, gave 16 of 16 in 166 s.

Not checked
~~~~~~~~~~~

- ``make signoff`` has not run with a routed layout of release 2.0, so neither whole sign-off run nor
  ``--record`` of the 1.25 GHz configuration has been seen.
- ``make ci`` has not run from a fresh clone with the new step.
- Release 1.2's whole sign-off run was made with the former ``flow/ifg_func.sdc``, so ``worst_paths.sh``
  rejects it. It still serves ``handoff_sdc.sh``, which compares slacks and the clk period alone.
