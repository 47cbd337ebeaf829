Hand-off views
==============

View checks
-----------

``make views`` writes the hand-off views from the final layout (``8_hold``). Three scripts of our own
hold the views to that layout. Each prints a PASS or FAIL line for every item that it judges and exits
non-zero if any item fails. A missing view or reference, a line that the script cannot read and a
section that it expects but does not find stop it with a FAIL line.

.. list-table::
   :header-rows: 1
   :widths: 22 16 28 34

   * - Script
     - View
     - Reference
     - Items
   * - ``signoff/checks/views_liberty.tcl`` (``sta``)
     - ``ifg_SS.lib``, ``ifg_FF.lib``
     - flat timing of the final netlist with the sign-off SPEF of the same corner and
       ``flow/ifg_func.sdc``
     - setup and hold of every input and clock-to-output of every output, for each interface
       (``s_axis_``, ``det_``, ``s_axil_``, ``irq``, ``axil_clk``), setup and hold against flat timing
       with the SDC's derates, arcs related to pins other than ``clk``, and the capacitance of ``clk``
   * - ``signoff/checks/views_lef.py``
     - ``ifg.lef``
     - the final DEF and ``flow/ifg.pins``
     - SIZE against the die, the name, direction, layer and shape of every signal pin, its edge and
       its place along the edge, the VDD and VSS shapes on M9, and obstructions over the die on every
       layer that the DEF's wires use
   * - ``signoff/checks/views_netlist.tcl`` (``openroad``)
     - ``ifg.v``, ``ifg_scan_chains.txt``
     - the kit's LVT and SLVT Liberty at SS, the SRAMs' Liberty, and the final database
     - a Liberty view for every cell and a clean link, the instances, cells and connections of the
       layout, and each chain's length and inversion as in the chain file, with its flops in the
       layout's order

The Liberty check measures the flat figures the way the model defines them. An input's setup is its
delay to a register less that register's clock latency from ``clk``, plus the setup time, and its hold
is the latency less the delay, plus the hold time, with zero external delay and no driving cell. An
output's figure is its latest arrival after each launching edge, with the SDC's 5 fF load, and the
model's table is read at that load. Every clock of the block is ``clk`` or divided from it, so the
edges of ``clk_axil`` and ``axil_clk`` count as the ``clk`` edges that make them. The LEF and netlist
checks compare exactly, in database units and by name, because the views and the references come from
one database.

Agreement required
~~~~~~~~~~~~~~~~~~

The parent times the block through the model, so an error in an arc moves the parent's slack at that
port by the same amount. We allow a quarter of the smallest timing allowance in the specification, the
8 ps hold uncertainty, so every arc must agree with the flat figure within 2 ps at SS and at FF. A model
made from the same netlist and SPEF should miss by rounding only. The model writes five decimals, and
its clock-to-output tables have points at 2.88 and 5.76 fF around the 5 fF load. On the clock tree
database at SS the flat arrival of ``det_data[0]`` rises by 2.77 ps/fF between 1.44 and 5 fF and by
2.62 ps/fF between 5 and 11.52 fF, so linear interpolation between the two points errs by about
0.02 ps. The ``clk`` capacitance must agree within 2%, about 0.06 fF on the 2.8 to 3.3 fF measured,
which moves the delay of the SDC's ``BUFx8_ASAP7_75t_L`` clock driver by much less than 0.1 ps.

Each interface is compared twice. The lines per interface and kind take the flat figures without
derates, because the model's setup and hold equal those to 0.01 ps. One more line per corner compares
setup and hold with the SDC's 5% derates applied. The parent applies its own derates to the model's
delay arcs but not to its setup and hold constraints, so these must carry the block's.

Runs
~~~~

The last run was on the layout that signed off on a clean checkout at commit 8abb660, whose final
stage was then ``7_eco`` (``SIGNOFF PASS``, 28 checks passed). ``make views`` had not been run there,
so ``flow/views.tcl`` wrote the views from that ``7_eco.odb`` into a build folder of our own, with the
sign-off SPEF of the same run, and ``scan_chains.tcl`` wrote the chain file. The checks read those
views, ``7_eco.def``, ``7_eco.v`` and ``7_eco.odb``. The LEF and netlist checks passed every item. The
Liberty check failed at both corners.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - Item
     - SS
     - FF
     - Worst arc
   * - setup and hold of ``s_axis_`` and ``det_``, without derates
     - 0.00 ps
     - 0.00 ps
     - (pass)
   * - setup and hold, with the SDC's derates
     - -23.11 ps
     - -14.69 ps
     - ``s_axis_tuser[4]`` setup, rising input
   * - clock-to-output of ``s_axis_``, ``det_``, ``s_axil_`` and ``irq``
     - +12.48 to +13.66 ps
     - +5.80 to +6.35 ps
     - ``det_data[5]``
   * - ``s_axil_`` inputs, outputs launched by ``clk_axil``, ``axil_clk``
     - no arc
     - no arc
     - 78 setup, 78 hold and 66 clock-to-output figures
   * - ``clk`` capacitance
     - 2.636 fF
     - 3.130 fF
     - (pass, equal to flat)

Some lines of the run::

    LIBERTY PASS at slow: s_axis_ setup, 530 arcs on 265 pins, worst -0.00 ps (s_axis_tdata[5] setup_rising rise)
    LIBERTY FAIL at slow: det_ clock-to-output, 100 arcs on 65 pins, worst +13.66 ps (det_data[5] rising_edge rise)
    LIBERTY FAIL at slow: s_axil_ hold, 0 arcs on 58 pins, no model arc for 78 flat figures (s_axil_arvalid hold_rising rise ...)
    LIBERTY FAIL at slow: setup and hold against flat timing with the SDC's derates, worst -23.11 ps (s_axis_tuser[4] setup_rising rise)
    LIBERTY FAIL at slow: axil_clk has arcs related to axil_clk, not to clk alone
    LIBERTY PASS at fast: clk capacitance 3.130 fF in the model, 3.130 fF flat (pins 2.832, wire 0.298)
    LEF PASS: north edge, 101 pins on M5 against 101 in the pin order file
    LEF PASS: obstructions over the die on 9 of the 9 layers that the DEF's wires use
    NETLIST PASS: 45761 instances and 46946 nets against 45761 and 46946 in the layout
    NETLIST PASS: chain 0: 1127 flops to scan_out[0], inverting, against 1127 and inverting in the chain file

At commit 77edbdc the final stage became ``8_hold``. On that database of the same clean checkout,
with the SPEF of its sign-off run (whose verdict was not yet known), views written the same way gave
the same result: LEF and netlist checks passed (45,773 instances, 46,958 nets, eight chains as in the
chain file), and the Liberty check failed with the figures of the table within 0.02 ps, apart from a
``clk`` capacitance of 2.623 fF (SS) and 3.117 fF (FF), equal to flat. The self-test was not run on
these views.

Earlier, the scripts were run on two sets of development views of a clean checkout at commit 384c686.
A copy of ``flow/views.tcl`` wrote the first from the clock tree database ``5_1_cts.odb``, with
parasitics estimated from placement and read back from SPEF. ``flow/views.tcl`` wrote the second from
the routed database ``6_final.odb`` with its sign-off SPEF. Both gave the same pattern, with setup and
hold 24.35 to 30.07 ps (SS) and 15.37 to 21.99 ps (FF) short of flat timing with derates.

Findings on the Liberty views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The LEF and the netlist views agree with the layout. The Liberty views do not, for three reasons,
which lie in ``flow/views.tcl`` and in ``write_timing_model``, not in the layout.

- Arcs of the AXI4-Lite interface are missing. ``write_timing_model`` relates each arc to a pin of the
  clock that captures or launches it. ``clk_axil`` is defined on the clock gate's output, which is no
  pin of the model, so the ``s_axil_`` inputs and the outputs launched by ``clk_axil`` (``s_axil_rdata``
  and others) get no arc, and ``axil_clk`` gets arcs related to itself. On the clock tree views we
  deleted both generated clocks before ``write_timing_model``. The ``s_axil_`` setup and hold then
  agreed within 0.01 ps, and ``axil_clk`` got an arc from ``clk`` with the same offset as the other
  outputs, but also two arcs from a rising ``clk`` to a falling ``axil_clk`` that no flat path has.
- Setup and hold are written without the SDC's derates, and are up to 23.11 ps (SS) and 14.69 ps (FF)
  shorter than flat timing with them.
- Clock-to-output is 12.5 to 13.7 ps longer than flat at SS and 5.8 to 6.4 ps at FF, nearly
  independent of the load (12.57, 12.50, 12.25 and 10.64 ps on ``det_data[0]`` at 1.44, 5, 11.52 and
  46.08 fF on the clock tree views). On the routed views of commit 384c686 the flat arrival of
  ``det_data[5]`` at SS grows from 347.41 ps with an ideal ``clk`` edge to 360.55 ps with an 80 ps
  transition at ``clk``, against the model's 361.06 ps, so the output arcs behave as if they were
  timed with a slow ``clk`` edge. We have not found the cause. The error is on the safe side for the parent.

Self-test
~~~~~~~~~

``signoff/checks/views_selftest.sh`` copies the good views, damages one of them in each case, runs the
check on the copy and requires a non-zero exit together with the check's own miss line. A crash or a
missing file also exits non-zero, so the exit status alone does not count.

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - Case
     - Damage
     - Miss line printed
   * - ``liberty-arc``
     - setup arc of ``det_ready`` (rising input) in ``ifg_SS.lib`` 30 ps later
     - ``LIBERTY FAIL at slow: det_ setup, 2 arcs on 1 pin, worst +30.00 ps (det_ready setup_rising rise)``
   * - ``liberty-line``
     - ``area = 1 ;`` added to the cell
     - ``LIBERTY FAIL at slow: .../ifg_SS.lib line 118: unparsed line: area = 1 ;``
   * - ``liberty-file``
     - ``ifg_SS.lib`` removed
     - ``LIBERTY FAIL at slow: cannot read .../ifg_SS.lib``
   * - ``lef-layer``
     - ``det_valid`` moved from M4 to M6
     - ``LEF FAIL: 1 signal pins differ from the DEF in direction, layer or shape, layers M4 331, M5 120,
       M6 1 (det_valid: ...)``
   * - ``lef-edge``
     - ``s_axis_tvalid`` moved from the west edge to the east edge
     - ``LEF FAIL: west edge, 265 pins on M4 against 266 in the pin order file, 1 off this edge
       (s_axis_tvalid), order differs at place 1 (s_axis_tready where s_axis_tvalid is listed)``
   * - ``lef-line``
     - ``SPACING 0.1 ;`` added to the obstructions
     - ``LEF FAIL: .../ifg.lef line 3725: unparsed line: SPACING 0.1 ;``
   * - ``lef-file``
     - ``ifg.lef`` removed
     - ``LEF FAIL: cannot read .../ifg.lef (No such file or directory)``
   * - ``netlist-cell``
     - the first ``BUFx2_ASAP7_75t_L`` of ``ifg.v`` renamed ``BUFx2_ASAP7_75t_Q``
     - ``NETLIST FAIL: 45761 instances of 135 cells, 1 cells without a Liberty view (hold5501
       (BUFx2_ASAP7_75t_Q))``
   * - ``netlist-chain``
     - the first two ``SDFHx1_ASAP7_75t_L`` of ``ifg.v`` (``cfg_floor_shift[0]`` and ``[1]`` of the
       register file) swapped by name, which keeps every length and inversion
     - ``NETLIST FAIL: chain 3: 1127 flops to scan_out[3], inverting, against 1127 and inverting in the
       chain file, flop 453 is u_axil_regs/cfg_floor_shift[1]$_SDFFE_PP1P_ where the layout has
       u_axil_regs/cfg_floor_shift[0]$_SDFFE_PP1P_``
   * - ``netlist-file``
     - a line of ``ifg_scan_chains.txt`` made ``3 many 1``
     - ``NETLIST FAIL: .../ifg_scan_chains.txt: unparsed line '3 many 1'``

On the views of the last run the self-test ended with ``10 of 10 cases fail as expected`` after about
2.5 minutes on four threads, and it gave the same lines on both sets of development views. The Liberty
arc case is conclusive only because the setup lines of ``det_`` pass on the good views.

Not checked
~~~~~~~~~~~

- ``ifg_TT.lib``, the GDS and the SPEF views are not compared with anything here.
- The Liberty check judges the ports of the five interfaces only. The arcs of ``rst_n``, ``scan_en``,
  ``scan_in`` and ``scan_out`` are not compared, and neither are the model's transition tables, its
  input pin capacitances other than that of ``clk``, or the clock tree arcs of ``clk``.
- The LEF check requires obstructions over the whole die on each occupied layer, which is how
  ``write_abstract_lef -bloat_occupied_layers`` writes them. It does not judge whether a parent router
  can reach pins that lie under those obstructions.
- The netlist check links at SS only, and it compares the netlist with the database from which both
  were written, so it cannot see a fault that the database itself carries.
- Each check is made to fail on the damages listed above only.

Views of release 1.0
--------------------

The views of run S4 were written by ``make views`` in the clean checkout of commit 77edbdc, from the
final database ``8_hold`` and a fresh sign-off extraction. ``make views`` copied the flow's SDCs at that
commit. The hand-off SDCs were then written into the same folder by ``flow/handoff_sdc.tcl`` with the
committed script, by hand with the arguments that ``make views`` now passes, because the build folder of
that checkout had meanwhile been rebuilt at another thread count and ``make`` would have run every
stage again. The three view checks, run as ``make check-views`` runs them, on those views::

    LIBERTY FAIL at slow: s_axil_ hold, 0 arcs on 58 pins, no model arc for 78 flat figures (s_axil_arvalid hold_rising rise ...)
    LIBERTY FAIL at slow: setup and hold against flat timing with the SDC's derates, worst -23.11 ps (s_axis_tuser[4] setup_rising rise)
    LIBERTY PASS at slow: clk capacitance 2.623 fF in the model, 2.623 fF flat (pins 2.338, wire 0.285)
    LEF PASS: 452 signal pins against 452 in the DEF
    LEF PASS: VDD POWER with 41 shapes on M9, the DEF's pin shapes
    NETLIST PASS: 45773 instances of 134 cells, 0 cells without a Liberty view
    NETLIST PASS: chain 7: 1126 flops to scan_out[7], not inverting, against 1126 and not inverting in the chain file

The Liberty views fail at SS and FF for the reasons given above (no ``clk_axil`` arcs, setup and hold
without the SDC's derates, clock-to-output 6 to 14 ps above flat). The ``s_axis_`` and ``det_`` setup and
hold arcs and the ``clk`` capacitance agree. The LEF and netlist checks pass every item.

Hand-off constraints
--------------------

``flow/handoff_sdc.tcl`` times the final database one corner a session, as sign-off does, and writes
each mode's SDC with its port budgets as figures against named reference pins, the clock arrivals that
they assume in the header, and no call to the sign-off installation. ``signoff/checks/handoff_sdc.sh``
reads each file in plain ``sta`` with the final netlist, the kit's Liberty and the SPEF, one corner a
session, and compares the worst setup and hold slack at SS and FF with sign-off's ``report.json``. On
the views of release 1.0 and the sign-off of run S4::

    HANDOFF SDC PASS func SS setup: 32.224 ps, sign-off 32.224 ps, difference +0.000 ps
    HANDOFF SDC PASS func FF hold: 6.102 ps, sign-off 6.102 ps, difference -0.000 ps
    HANDOFF SDC PASS shift SS hold: 29.467 ps, sign-off 30.182 ps, difference -0.715 ps
    HANDOFF SDC PASS: 8 of 8 worst slacks within 1 ps of sign-off's, on the database that sign-off judged

With ``--damage``, the check lowers the stream inputs' hold budget from 0 to -20 ps. On the routed
database of a clean checkout at commit 384c686 it then failed as it should
(``HANDOFF SDC FAIL func FF hold: -6.552 ps, sign-off -0.571 ps``); the damage mode was not run on the
release views. In ``shift`` one reference pin serves every corner, and it lies 1.7 ps from sign-off's
registers, so a worst path through those ports could miss the 1 ps agreement on another layout.
