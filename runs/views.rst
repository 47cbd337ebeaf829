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

Liberty views fixed (run V1)
----------------------------

Run V1 wrote the Liberty views of the release 1.0 layout (run S4, ``8_hold`` with its sign-off SPEF)
with the changed ``flow/views.tcl`` and the new ``flow/timing_model_edit.tcl``, at SS, TT and FF, one
OpenROAD session a corner on four threads, into a work folder of our own. The LEF, netlist and chain
file were not rewritten by a different method, and the views of S4 were left as they were. The
Liberty check, extended as described below, passes every item at SS and FF. The release views fail it
as before. A session took about 5 minutes and 1.1 GB, against 40 s before, because the SPEF is read
again once per load of the tables.

Four faults lay behind the three reasons recorded above. Each is in ``write_timing_model`` or in the
way our session used it, and none is in the layout.

Arcs of the AXI4-Lite interface
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``write_timing_model`` relates an arc only to a clock whose pin is a port of the model. ``clk_axil``
is defined on ``u_clock_divider/u_axil_gate/u_icg/GCLK``, so the ``s_axil_`` inputs and the outputs
that it launches got no arc, and ``axil_clk``, a generated clock on the port itself, got arcs related
to itself. The edges of ``clk_axil`` are edges 1, 2 and 5 of ``clk``: it rises with a rising edge of
``clk`` and falls with the next falling edge. An arc counted from a ``clk_axil`` edge is therefore an
arc from a ``clk`` edge of the same direction, and only the period differs, which no arc of the model
contains. ``flow/views.tcl`` now deletes both generated clocks before ``write_timing_model``, and
``clk`` reaches the register file and ``axil_clk`` through the gate with the same latency.

Deleting the clocks after the SDC crashed OpenSTA, because the SDC's input delays on the AXI4-Lite pins
name ``clk_axil`` with a reference pin::

    Signal 11 received
     2# odb::dbModITerm::getParent() const in /usr/local/bin/openroad.bin
     5# sta::ArrivalVisitor::enqueueRefPinInputDelays(sta::Pin const*, sta::Sdc const*) in /usr/local/bin/openroad.bin

The session now skips ``set_input_delay`` and ``set_output_delay`` while it reads the SDC.
``write_timing_model`` moves the port delays aside and sets its own, so the model does not change
by this.

With the clocks deleted, ``axil_clk`` still got the two pairs that the earlier probe found, a falling
output after a rising ``clk`` and a rising output after a falling one, although the session has one
path of each direction only (``(clk ^) r 229.76:266.34 f ---:---``, ``(clk v) r ---:--- f
719.98:760.06``). Their tables are no figure of a path (``-89.41506`` and ``-468.01114`` at 1.44 fF,
the same with the generated clocks and without), and ``set_sense -positive`` at the gate output did
not remove them. With the gate's enable held at 1 in a probe, the rising pair disappeared altogether
and the falling one read ``-563.61151``. We take this as a fault of ``write_timing_model`` for a port
that the clock network drives. ``flow/timing_model_edit.tcl`` removes every clock-to-output table for
whose clock edge and output edge the session has no path, which on this layout is those four tables
of ``axil_clk``.

Derates on setup and hold
~~~~~~~~~~~~~~~~~~~~~~~~~

``write_timing_model`` sets the SDC's derates aside while it measures, so every arc is written without
them. That suits the delay arcs, which the parent derates itself, and not the constraints, which it
does not. In the same session, after ``write_timing_model``, ``flow/timing_model_edit.tcl`` takes each
input's setup and hold the way the model takes them, once with the derates and once without, and adds
the difference to each constraint. The figures without derates agreed with ``write_timing_model``'s
to 0.000 ps on all 1,256 constraints at every corner, so each constraint now equals the derated
figure of its own paths. The delay arcs and the clock tree arcs keep no derate.

Clock-to-output
~~~~~~~~~~~~~~~

The tables have a single index, the load, and no ``clk`` transition, so the check had read them at
the right point. The error lay in the load. The SDC's ``set_load 5`` was present when the SPEF was
read, and the reduced parasitics of each output net kept it. After a later ``set_load 0`` on
``det_data[5]`` the arrival did not move and the net read::

    ext cap 0.0
    load0: (clk ^) r 315.09:365.99 f 310.42:360.88
     Pin capacitance: 0.00
     Wire capacitance: 5.18

``write_timing_model`` removes the port loads and then extends the arrival by the output driver's
table from the net's own capacitance to each index point, so the 5 fF was counted twice. At 2.7 ps/fF
at SS and about 1.3 ps/fF at FF that is the 13.7 ps and 6.4 ps seen, falling slightly with the load as
the slope does.

Leaving ``set_load`` out of the session removed the offset, and left a second, smaller error: the
driver's table treats the load as if it sat at the driver, while flat timing puts it on the port's
node behind the wire. That read up to 3.96 ps fast at SS (``s_axil_wready``) and 2.08 ps at FF. A load
set after the SPEF has been read is also not moved onto the port's node (``det_data[5]`` 347.77 ps,
against 348.56 ps after reading the SPEF again with the load set). ``flow/timing_model_edit.tcl``
therefore sets each load of the tables in turn, reads the SPEF again, and writes the latest arrival
and the port's transition after each launching edge into the tables. Its log line at SS::

    timing model: 1256 constraints derated, 196 clock-to-output tables from this session,
    write_timing_model within +0.000 ps of its constraints and -13.614 ps of its delays, 4 tables
    dropped (axil_clk rising_edge cell_fall, axil_clk rising_edge fall_transition, axil_clk
    falling_edge cell_rise, axil_clk falling_edge rise_transition)

Every table holds the figures of an ideal edge at ``clk``, because the driving cell is left out, and a
parent cannot read them at another edge. With the SDC's ``BUFx8_ASAP7_75t_L`` at the pin (12.88 ps rise
at SS, 9.09 at TT, 7.24 at FF) the arrival at the first trunk buffer's output is later by 4.98, 3.33
and 2.51 ps (``clock_trunk_0/Y`` late 20.24 against 15.26 ps at SS), and ``det_data[5]``, ``axil_clk``
and ``s_axil_rdata[0]`` move by the same amount to 0.05 ps. The integration notes state this as a
margin that the parent must allow, since a model with a ``clk`` transition index is not written.

Figures before and after
~~~~~~~~~~~~~~~~~~~~~~~~

Worst difference of the model from flat timing on the S4 layout. Before is the release 1.0 view, after
is run V1. Setup and hold are compared with the derated flat figures and clock-to-output with the
figures without derates.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 16

   * - Item
     - SS before
     - SS after
     - FF before
     - FF after
   * - ``s_axis_`` and ``det_`` setup and hold, with the SDC's derates
     - -23.11 ps
     - 0.00 ps
     - -14.69 ps
     - 0.00 ps
   * - clock-to-output of ``s_axis_``, ``det_``, ``s_axil_``, ``irq``
     - +12.48 to +13.67 ps
     - -0.08 ps
     - +5.80 to +6.35 ps
     - -0.06 ps
   * - ``s_axil_`` setup and hold (78 each)
     - no arc
     - 0.00 ps
     - no arc
     - 0.00 ps
   * - ``s_axil_`` outputs launched by ``clk_axil`` (64 figures)
     - no arc
     - -0.08 ps
     - no arc
     - -0.06 ps
   * - ``axil_clk`` rising and falling
     - related to ``axil_clk``
     - -0.04 ps
     - related to ``axil_clk``
     - -0.02 ps
   * - ``rst_n``, ``s_axil_aresetn`` setup (4)
     - not compared
     - 0.00 ps
     - not compared
     - 0.00 ps
   * - ``scan_in`` setup and hold, ``scan_out`` (16 each)
     - not compared
     - -0.01 ps
     - not compared
     - +0.01 ps
   * - ``clk`` capacitance
     - 2.623 fF, equal
     - 2.623 fF, equal
     - 3.117 fF, equal
     - 3.117 fF, equal

The ``min_clock_tree_path`` arcs of ``clk`` fell from 194.71 and 207.83 ps to 178.48 and 190.98 ps at
SS (140.11 and 148.02 to 132.39 and 139.83 ps at FF), because the ``clk_axil`` registers now count as
sinks of ``clk``. The ``max_clock_tree_path`` arcs did not change. The check does not compare either.

The check on the views of run V1::

    LIBERTY PASS at slow: s_axil_ setup, 78 arcs on 57 pins, worst -0.00 ps (s_axil_awaddr[2] setup_rising fall)
    LIBERTY PASS at slow: s_axil_ clock-to-output, 74 arcs on 41 pins, worst -0.08 ps (s_axil_wready rising_edge fall)
    LIBERTY PASS at slow: resets hold, 0 arcs on 2 pins, no model arc and no flat path, as expected in func
    LIBERTY PASS at slow: scan_en setup, 0 arcs on 1 pin, no model arc and no flat path, as expected in func
    LIBERTY PASS at slow: axil_clk from clk, rise early 256.20 late 268.00 ps flat, 267.97 ps in the model, fall early 274.83 late 287.99 ps flat, 287.95 ps in the model
    LIBERTY PASS at fast: s_axis_ setup, 530 arcs on 265 pins, worst +0.00 ps (s_axis_tdata[223] setup_rising rise)
    LIBERTY PASS at fast: det_ clock-to-output, 100 arcs on 65 pins, worst +0.01 ps (det_data[17] rising_edge fall)
    LIBERTY PASS at fast: axil_clk from clk, rise early 178.97 late 186.81 ps flat, 186.79 ps in the model, fall early 187.08 late 196.82 ps flat, 196.81 ps in the model

Check changes
~~~~~~~~~~~~~

- Setup and hold are compared with flat timing with the SDC's derates, and clock-to-output without
  them, one line per interface and kind. The separate line for the derates is gone.
- Every port but ``clk`` must belong to exactly one interface. The new interfaces are ``resets``
  (``rst_n``, ``s_axil_aresetn``), ``scan_`` (``scan_in``, ``scan_out``) and ``scan_en``. Hold of the
  resets and both kinds of ``scan_en`` must have neither a flat path nor a model arc in ``func``.
- One line gives the delay from ``clk`` to each edge of ``axil_clk``, early and late without derates,
  and compares the late figure with the model.

On the release 1.0 view at SS the extended check fails every interface but the arcless kinds, and
stops at the forwarded clock::

    LIBERTY FAIL at slow: s_axis_ setup, 530 arcs on 265 pins, worst -23.11 ps (s_axis_tuser[4] setup_rising rise)
    LIBERTY FAIL at slow: resets setup, 4 arcs on 2 pins, worst -12.77 ps (s_axil_aresetn setup_rising fall)
    LIBERTY FAIL at slow: scan_ clock-to-output, 16 arcs on 8 pins, worst +14.61 ps (scan_out[3] rising_edge rise)
    LIBERTY FAIL at slow: the model has no rising_edge arc to a rise of axil_clk

The grouping rule was seen to fail on two wrong port patterns of our own while the check was written
(``LIBERTY FAIL at slow: ports in no interface: s_axil_arready s_axil_arvalid ...`` and ``LIBERTY FAIL
at slow: s_axil_aresetn is in two interfaces``). It has no damage case, because a netlist with a
renamed port stops the check earlier, at its parasitics.

Scan ports in shift
~~~~~~~~~~~~~~~~~~~

A copy of the check with ``flow/ifg_shift.sdc`` and the ``scan_`` interface alone, not committed,
compared the ``func`` model with flat timing in ``shift``::

    LIBERTY FAIL at slow: scan_ setup, 10 arcs on 8 pins, worst -0.00 ps (scan_in[3] setup_rising fall), no flat path for 6 model arcs (scan_in[2] setup_rising rise ...)
    LIBERTY FAIL at slow: scan_ clock-to-output, 10 arcs on 8 pins, worst -0.02 ps (scan_out[6] rising_edge fall), no flat path for 6 model arcs (scan_out[7] rising_edge rise ...)
    LIBERTY FAIL at fast: scan_ hold, 10 arcs on 8 pins, worst +0.00 ps (scan_in[6] hold_rising fall), no flat path for 6 model arcs (scan_in[2] hold_rising rise ...)

Where ``shift`` has a path, the ``func`` arcs agree with it. The other 6 arcs of each kind only add
checks in a parent. Why those data edges have no path in ``shift`` was not examined.

Forwarded clock
~~~~~~~~~~~~~~~

For the clock table of the integration notes, a probe script of ours timed the final netlist flat with
the full ``func`` SDC (its ``BUFx8_ASAP7_75t_L`` at ``clk``, 5 fF, derates) and the sign-off SPEF, one
OpenROAD session a corner. Delay from ``clk`` to a rising edge at ``axil_clk``:

.. list-table::
   :header-rows: 1

   * - Conditions
     - SS early, late (ps)
     - TT early, late (ps)
     - FF early, late (ps)
   * - SDC, with derates
     - 247.55, 286.66
     - 198.09, 229.05
     - 172.15, 198.79
   * - SDC without derates
     - 260.58, 273.01
     - 208.52, 218.15
     - 181.21, 189.33
   * - no driver, no derates (as the model)
     - 256.20, 268.00
     - 205.56, 214.79
     - 178.97, 186.81

Self-test
~~~~~~~~~

``signoff/checks/views_selftest.sh`` on the views of run V1 ended with ``16 of 16 cases fail as
expected`` after 847 s on four threads (each Liberty case is a full run of the check, about two
minutes). The ten cases of before still fail with their own lines. Six cases are new:

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - Case
     - Damage
     - Miss line printed
   * - ``liberty-reset``
     - setup arc of ``rst_n`` (rising input) 30 ps later
     - ``LIBERTY FAIL at slow: resets setup, 4 arcs on 2 pins, worst +30.00 ps (rst_n setup_rising rise)``
   * - ``liberty-scan``
     - rising output of ``scan_out[0]`` 30 ps later at every load
     - ``LIBERTY FAIL at slow: scan_ clock-to-output, 16 arcs on 8 pins, worst +30.00 ps (scan_out[0]
       rising_edge rise)``
   * - ``liberty-output-derate``
     - rising output of ``det_data[0]`` multiplied by 1.05, a delay arc derated twice
     - ``LIBERTY FAIL at slow: det_ clock-to-output, 100 arcs on 65 pins, worst +17.42 ps (det_data[0]
       rising_edge rise)``
   * - ``liberty-scan-en``
     - a setup arc on ``scan_en``
     - ``LIBERTY FAIL at slow: scan_en setup, 0 arcs on 1 pin, no flat path for 1 model arcs (scan_en
       setup_rising rise ...)``
   * - ``liberty-forwarded``
     - rising output of ``axil_clk`` 5 ps later
     - ``LIBERTY FAIL at slow: axil_clk from clk, rise early 256.20 late 268.00 ps flat, 272.97 ps in the
       model, ...``
   * - ``liberty-clock-edge``
     - a falling output of ``axil_clk`` after a rising ``clk`` edge, as ``write_timing_model`` wrote it
     - ``LIBERTY FAIL at slow: axil_clk clock-to-output, 2 arcs on 1 pin, worst -0.04 ps (axil_clk
       falling_edge fall), no flat path for 1 model arcs (axil_clk rising_edge fall ...)``

The ``liberty-output-derate`` and ``liberty-forwarded`` cases also make the ``det_`` and ``axil_clk``
clock-to-output lines fail. The self-test runs at SS only.

Not checked
~~~~~~~~~~~

- ``ifg_TT.lib`` was written (same log line, 196 tables, 1,256 constraints) but is not compared.
- The transition tables, the clock tree arcs of ``clk`` and input capacitances other than that of
  ``clk`` are not compared. The transitions are now the port's own in flat timing.
- The model has no ``clk`` transition index, and its figures are those of an ideal edge (see above).
- The ``shift`` comparison of the scan ports ran once, from an uncommitted copy of the check.
- No parent was timed with the views, so the use of ``axil_clk`` and the multicycle on the AXI4-Lite
  pins described in the integration notes are not tried.
- The release views in the S4 build folder were not rewritten. ``make views`` writes the new ones.
- The generator and the check both take their figures from flat timing in OpenSTA with the same
  netlist and SPEF, so their agreement shows that every arc was edited as intended. It is no
  characterization of the block by an independent method.

Views of release 1.0.1
----------------------

``make views`` wrote every hand-off view of run S5 in its clean checkout (commit 3d73d62) on four
threads, the hand-off SDCs included, from the final database ``8_hold`` and a fresh sign-off extraction.
A session of ``flow/views.tcl`` took about 5 minutes a corner. Its log line at SS::

    timing model: 1256 constraints derated, 196 clock-to-output tables from this session,
    write_timing_model within +0.000 ps of its constraints and -14.126 ps of its delays, 4 tables
    dropped (axil_clk rising_edge cell_fall, axil_clk rising_edge fall_transition, axil_clk falling_edge
    cell_rise, axil_clk falling_edge rise_transition)

``make check-views`` on those views passed every item at SS and FF, and the same script at TT (run by hand
at commit 3d73d62, and part of ``make check-views`` from the commit that records this)::

    LIBERTY PASS at slow: s_axil_ clock-to-output, 74 arcs on 41 pins, worst -0.04 ps (s_axil_awready rising_edge fall)
    LIBERTY PASS at slow: axil_clk from clk, rise early 255.93 late 268.53 ps flat, 268.50 ps in the model, fall early 274.04 late 287.87 ps flat, 287.82 ps in the model
    LIBERTY PASS at typical: axil_clk from clk, rise early 205.28 late 214.97 ps flat, 214.96 ps in the model, fall early 216.22 late 227.74 ps flat, 227.72 ps in the model
    LIBERTY PASS at fast: axil_clk from clk, rise early 178.82 late 186.97 ps flat, 186.95 ps in the model, fall early 186.55 late 196.64 ps flat, 196.63 ps in the model
    LIBERTY PASS at fast: clk capacitance 3.185 fF in the model, 3.185 fF flat (pins 2.832, wire 0.353)
    LEF PASS: obstructions over the die on 9 of the 9 layers that the DEF's wires use
    NETLIST PASS: 45641 instances of 135 cells, 0 cells without a Liberty view
    NETLIST PASS: chain 7: 1126 flops to scan_out[7], not inverting, against 1126 and not inverting in the chain file

The worst Liberty difference was 0.06 ps at SS (``irq``) and 0.02 ps at FF. ``make check-views-selftest``
on the same views, four of its sixteen lines, cut at 150 characters::

    SELFTEST liberty-arc: fails on the setup arc of det_ready 30 ps later as expected: LIBERTY FAIL at slow: det_ setup, 2 arcs on 1 pin, worst +30.00 ps
    SELFTEST liberty-clock-edge: fails on a falling axil_clk after a rising clk edge as expected: LIBERTY FAIL at slow: axil_clk clock-to-output, 2 arcs o
    SELFTEST lef-edge: fails on s_axis_tvalid on the east edge as expected: LEF FAIL: west edge, 265 pins on M4 against 266 in the pin order file, 1 off t
    SELFTEST netlist-chain: fails on \u_axil_regs/cfg_floor_shift[0]$_SDFFE_PP1P_ and \u_axil_regs/cfg_floor_shift[1]$_SDFFE_PP1P_ swapped as expected: NE
    16 of 16 cases fail as expected

``make check-handoff`` against the sign-off of run S5::

    HANDOFF SDC PASS func SS setup: 9.567 ps, sign-off 9.567 ps, difference -0.000 ps
    HANDOFF SDC PASS func FF hold: 5.779 ps, sign-off 5.779 ps, difference +0.000 ps
    HANDOFF SDC PASS shift FF hold: 1.719 ps, sign-off 1.407 ps, difference +0.312 ps
    HANDOFF SDC PASS: 8 of 8 worst slacks within 1 ps of sign-off's, on the database that sign-off judged

and with ``--damage`` (``signoff/checks/handoff_sdc.sh build/flow/views/base build/flow/signoff-whole --damage``)::

    damage: 265 spectrum inputs of ifg_func.sdc with a minimum input delay of -20 ps instead of 0
    HANDOFF SDC FAIL func SS hold: 18.617 ps, sign-off 28.475 ps, difference -9.858 ps
    HANDOFF SDC FAIL func FF hold: -10.762 ps, sign-off 5.779 ps, difference -16.541 ps
    HANDOFF SDC FAIL: 2 misses; worst slacks must be within 1 ps of sign-off's at SS and FF in both modes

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
