Forwarded AXI4-Lite clock
=========================

The fabric launches and samples the ``s_axil_`` signals on ``axil_clk``, the copy of ``clk_axil`` that
leaves the block on its own pin. Until commit 475a757 the ``func`` constraints timed these ports and
``irq`` against the mean ``clk_axil`` arrival at the register file, and no delay referred to
``axil_clk``. In ``shift`` the ``axil_clk`` port was timed as data, with the 0 ps minimum output delay
against the mean ``clk`` arrival. To pass that hold check, the tree stage hung the port buffer on the
register file's leaf and added delay buffers until its edge left 45 ps after the mean of the ungated
``clk`` registers at SS. The functional edge therefore moved for a check that only ``shift`` has.

In release 2.0 (run C2, tables "Clocks of run C2" and "Ports in func" of the integration notes of that
release) the reference edge of the AXI4-Lite budgets was 155.8 ps after ``clk`` at FF, and ``axil_clk``
left the pin at 194.0 to 202.4 ps. The ``s_axil_`` outputs had +46.3 ps of hold against the reference,
so they changed at about 210 ps, within a picosecond of the ``axil_clk`` edge plus the 8 ps of hold
uncertainty. That figure is derived from the tables and was not timed.

Fix
---

Commit 475a757 changed the constraints and the tree stage:

- ``flow/ifg_func.sdc`` sets the ``s_axil_`` and ``irq`` budgets (941 ps maximum, 0 ps minimum each way)
  against ``axil_clk``, the generated clock on the output pin, so that they count from the edge at that
  pin.
- ``flow/ifg_shift.sdc`` declares ``axil_clk`` a generated clock of ``clk`` on its pin, as ``func`` does,
  and leaves it out of the output delays.
- ``flow/cts.tcl`` hangs the port buffer on the net behind the ``clk_axil`` gate, a stage ahead of the
  registers, and adds delay buffers until its edge is within half a delay buffer (12 ps) of the mean
  arrival of the 124 ``clk_axil`` registers at SS.
- ``flow/clock_pairs.tcl`` counts paths between ``axil_clk`` and the other clocks as paths between
  clocks, so their hold is repaired in the sessions of the fast corner alone, where a generated clock
  has that corner's latency.

The hand-off SDC header and the worst-path excerpts followed in 1056c16 and 0db29e0. Neither enters a
layout stage.

Run C4
------

Run C4 built 475a757 in a clone of its own on an empty build folder, on eight threads, with ``make
cts`` and then ``make signoff``. Run C3b rebuilt the previous mainline (47e3fe3, the flow of run C3) the
same way in another clone. C3's own stages through placement came from C2's build folder, and its
databases are no longer on the machine, so C3b was compared with C3's record only (below). The placed
databases of C3b and C4 (``4_place.odb``) are equal byte for byte, since the clocks are ideal before the
tree and both constraint sets then time the ports alike. The tree stage
printed::

    CTS axil_clk port at 262.7 ps against 283.0, the mean of 124 clk_axil registers
    CTS axil_clk port at 284.3 ps against 283.0, the mean of 124 clk_axil registers

where C3b printed::

    CTS axil_clk port at 317.4 ps against 345.4
    CTS axil_clk port at 339.0 ps against 345.4
    CTS axil_clk port at 360.7 ps against 345.4

The hold repair of the fast corner found 93 endpoints and inserted 182 buffers, against 64 and 129 on
C3b, because the AXI4-Lite ports are repaired there now and no longer in the tree stage's
session of both corners. The ECO stages added 17 and 25 cells. ``make signoff`` ended in::

    SIGNOFF PASS ifg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ifg_1250mhz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    LISTED MISS: check-utilization (signoff/pending row 'utilization')
    7 of 7 checks fail on their damaged input
    6 passed, 1 listed misses, 0 failed
    make signoff: every step passed, but for the listed misses above

Sign-off's ``clocks`` check held the 63 ``clk_axil`` port registers within 11.0 ps of their mean at SS
(limit 94.1 ps). ``flow/worst_paths.sh`` on both sign-off folders gave the port groups below.

To see the fault on a layout of the previous flow, ``signoff run --only timing`` with the constraints
of 0db29e0 timed C3b's final database (``8_hold``) at 1.0625 GHz, and ``flow/worst_paths.sh`` read that
run. Its setup at SS (+167.5 ps) and its hold in ``shift`` (+5.2 ps) equal C3's record. It ended in
``SIGNOFF FAIL`` on slack alone::

    fail output_hold/func/FF: -0.006207 ns (at least 0), u_axil_regs/s_axil_rdata[19]$_SDFF_PN0_/QN to s_axil_rdata[19]; 12 of 97 endpoints miss, by 0.04059 ns in all

The same timing of C3b's routed database before its ECO stages (``6_final``) gave -6.2 ps on the same
output. The figures at 941 ps:

.. list-table:: AXI4-Lite ports against ``axil_clk`` at its pin
   :header-rows: 1

   * - Figure (ps)
     - C3b
     - C4
   * - ``axil_clk`` at the pin at FF, late with derates
     - 219.7
     - 173.1
   * - mean ``clk_axil`` arrival at the registers at FF
     - 160.2
     - 161.5
   * - hold at FF, ``s_axil_`` outputs, ``irq``, inputs
     - -6.2, +3.7, +54.1
     - +42.0, +46.5, +16.6
   * - setup at SS at 941 ps, ``s_axil_`` inputs, outputs, ``irq``
     - +444.2, +647.5, +695.7
     - +523.0, +585.1, +636.4

In C4 ``axil_clk`` rises 215.4 to 226.6 ps after ``clk`` at SS and 154.4 to 162.3 ps at FF, early and
late without derates (``make check-views``), against release 2.0's 278.5 to 291.4 and 194.0 to 202.4 ps.
The inputs lose 37.5 ps of hold, since the edge from which they count moved that much earlier, and keep
11.6 ps above the 5 ps kept for the parent.

.. list-table:: Run C3 against run C4
   :header-rows: 1

   * - Figure
     - C3
     - C4
   * - setup at SS at 800 ps and 941 ps (ps)
     - +26.5, +167.5
     - +14.8, +155.8
   * - setup at TT and FF at 800 ps (ps)
     - +136.2, +173.6
     - +134.5, +172.5
   * - hold at FF, ``func`` and ``shift`` (ps)
     - +6.2, +5.2
     - +6.0, +6.0
   * - ``clk`` skew at SS, registers and with SRAMs (ps)
     - 67.0, 67.0
     - 69.2, 70.8
   * - insertion at SS, ``clk`` and ``clk_axil`` (ps)
     - 280.7, 230.9
     - 284.9, 232.6
   * - clock pin slew at TT, registers, gates, SRAMs (ps)
     - 41.4, 33.3, 33.8
     - 41.2, 34.0, 33.8
   * - power at TT, workload at 941 ps and 800 ps (mW)
     - 38.15, 44.71
     - 38.13, 44.68
   * - static IR drop at 800 ps, worse rail
     - 1.07%
     - 1.07%
   * - cells placed, cell area without SRAMs (um2)
     - 45,613, 7,218.9
     - 45,610, 7,216.9
   * - SLVT share, ranking region
     - 12.92%, 0.61%
     - 12.91%, 0.65%

The worst setup path at 800 ps runs from ``u_stream_in/beat_valid`` to the clock gate of bank 0's low
SRAM, as in C3, where it ended at that SRAM's address. Its 11.7 ps loss was not traced.

Views and checks
----------------

``make views`` wrote C4's views from the final database. ``make check-views`` gave 81 lines that pass and
none that fails, and ``make check-handoff`` ended in ``HANDOFF SDC PASS: 16 of 16 worst slacks within 1 ps
of sign-off's at 1062mhz 1250mhz``. The AXI4-Lite budgets in the ``func`` hand-off SDCs name
``axil_clk`` and no reference pin. ``make check-views-selftest`` on C4's views ended in ``18 of 18 cases
fail as expected``. ``make check-lef-pins``, the release runs of both configurations and a
clean-checkout rebuild at a release commit were not run, so C4 is not a release.

The CI script from a fresh clone of df96bd9 with an empty ``HOME`` ended in ``11 passed, 1 listed
misses, 0 failed`` and exit 0 in 1,087 s, while C3b's ECO stages ran beside it.
