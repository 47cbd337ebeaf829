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
