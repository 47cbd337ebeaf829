Integration notes for the spectral interference gate
====================================================

The block ``ifg`` is one flat hard macro on ASAP7 that gates foreign-chirp interference out of the beat
spectra of 64 channels and sends range and velocity detections. The receiver SoC carries two instances,
each serving 64 of the sensor's 128 channels. Each instance numbers its channels 0 to 63, and the
fallback median never reaches across instances, so channel 0 and channel 63 of an instance have one
neighbour each. Behaviour at the ports and registers is specified in *Interface of the spectral
interference gate*, and the design in *Specification of the spectral interference gate*.

Release 2.0 runs the block at 1.25 GHz or at 1.0625 GHz from one layout, on release 1.2's outline and pin
file. The outline is 216.648 by 162.540 um. The final layout holds 45,963 placed standard cells
(7,244.8 um2) and seven SRAM macros (9,123.192 um2). Every figure of the layout in these notes comes from
run C2 (``make signoff`` on the RTL of commit f11a0f7, signed off at both grades) and the views that
``make views`` wrote from it, unless the text names release 1.2. Release 2.0 (commit 5278695) was
built again from a clean checkout in run S14, with databases equal to C2's and views equal but for time
stamps (*Releases of the spectral interference gate*, "Release 2.0").

For these notes we took the clock and port figures again from C2's final database and its two sign-off
folders with ``make check-clock``, ``flow/worst_paths.sh``, ``flow/timing_classes.tcl`` and ``make
check-views``. They agree with the record of the run (*Release 2.0, the 1.25 GHz grade*) in every digit.
Where a table needs a port group that those scripts do not separate (the reset pins, the scan ports in
``func``, ``irq`` in ``shift``) or the effect of the edge at the ``clk`` pin, a probe session of ours, not
committed, timed the same database and extraction with sign-off's settings (``flow/signoff_session.tcl``).
No parent has been timed with the views, at either grade.

Speed grades
------------

The grades differ only in the ``clk`` period. The port budgets are the same in ps, and the layout and
every view but the ``func`` hand-off SDC are one set. The ``shift`` constraints (``clk`` at 100 MHz) do not
depend on the grade. The flow builds the layout at 1.25 GHz, so the slower grade has more margin on
every setup path.

.. list-table::
   :header-rows: 1

   * - Run C2
     - 1.25 GHz
     - 1.0625 GHz
   * - ``clk`` period
     - 800 ps
     - 941 ps
   * - ``clk_axil`` and ``axil_clk`` period
     - 1.6 ns
     - 1.882 ns
   * - hand-off SDC in ``func``
     - ``ifg_func_1250mhz.sdc``
     - ``ifg_func_1062mhz.sdc``
   * - hand-off SDC in ``shift``
     - ``ifg_shift.sdc``
     - ``ifg_shift.sdc``
   * - sign-off configuration
     - ``signoff/ifg_1250mhz.toml``
     - ``signoff/ifg.toml``
   * - setup in ``func`` at SS, TT and FF (ps)
     - +12.4, +140.9, +179.1
     - +153.4, +281.9, +320.1
   * - hold at FF in ``func`` and ``shift`` (ps)
     - +5.6, +6.0
     - +5.6, +6.0
   * - power at TT on the workload run
     - 44.67 mW (at most 46.0)
     - 38.12 mW (at most 42.0)
   * - static drop on the worse rail (``VSS``)
     - 7.44 mV
     - 6.33 mV

The two ``func`` hand-off SDCs differ in two commands, the ``clk`` period and the bound on the reset
pins, which is one ``clk`` period. A parent reads the file of the grade at which it runs the block,
together with ``ifg_shift.sdc`` for scan.

Changes from release 1.2
------------------------

A parent built for release 1.2 (run S11) takes release 2.0 at 1.0625 GHz with new views and no change to
its floorplan, its routing to the pins or its supply grid. At 1.25 GHz it also needs its faster ``clk``
and the grade's SDC.

- The function at the ports, the latency of 296 cycles and the interval of 288 cycles are release 1.2's,
  with one exception in a pixel that is dropped either way (*Releases of the spectral interference gate*,
  "Release 2.0").
- The outline, the pin positions, the pin order and the supply pins are release 1.2's. ``make
  check-lef-pins`` found the outline, all 454 pins and their 534 shapes in C2's abstract equal to those of
  release 1.2's final abstract (run S13).
- The netlist, GDS, SPEF, timing models, hand-off SDCs and scan chain file are new, because the layout
  was built again from new RTL.
- ``ifg_func.sdc`` gives way to one file for each grade, and the reference pins of the budgets are other
  registers (see "Clocks").
- In ``func`` the reset pins are bounded by one ``clk`` period, so 800 ps at 1.25 GHz (release 1.2:
  941 ps).
- ``clk`` insertion at SS is 276.0 ps (1.2: 282.7), and the skew is 66.2 ps over the registers and
  69.1 ps with the SRAMs (62.9 and 71.5). ``clk_axil`` insertion is 226.6 ps (237.1), and ``axil_clk``
  rises 278.5 to 291.4 ps after ``clk`` at SS (292.5 to 305.0).
- Hold at FF is +5.6 ps in ``func`` and +6.0 ps in ``shift`` (+6.0 and +6.0), and setup at SS at 941 ps is
  +153.4 ps (+118.3).
- At 1.0625 GHz one instance draws 38.12 mW at TT on the workload run (37.49 mW) and drops 0.80% on
  ``VDD`` and 0.90% on ``VSS`` (1.04% and 0.73%).
- The scan chains hold 1,156 or 1,157 flops, and chains 0, 1, 3 and 5 invert (1.2: 1,129 to 1,131 flops,
  every chain but 3, 5 and 7 inverting).

What earlier releases changed, and how each release is built again, is in *Releases of the spectral
interference gate*.

Hand-off views
--------------

``make views`` writes the views of the final layout (``8_hold``) to ``build/flow/views/base/``.

.. list-table::
   :header-rows: 1

   * - File
     - Corner
     - Contents and how it is made
   * - ``ifg.gds``
     -
     - the routed block, streamed from its DEF by KLayout with the kit's cell layouts. The SRAMs are
       empty cells of the macros' names, to be merged from their own layout, which the kit does not
       provide.
   * - ``ifg.lef``
     -
     - abstract written by ``write_abstract_lef -bloat_occupied_layers``: ``CLASS BLOCK``, the outline,
       signal pins on the edges, the M9 supply straps as ``VDD`` and ``VSS`` pins, and obstructions
       over the whole outline on M1 to M9. It has no ``SYMMETRY`` statement.
   * - ``ifg_SS.lib``
     - SS, 0.63 V, 100 C
     - timing model of ``func`` from ``write_timing_model`` and ``flow/timing_model_edit.tcl``, in an
       OpenROAD session with only its own corner loaded, the corner's SPEF and propagated clocks. The
       ``clk`` pin carries the insertion delay as ``min_clock_tree_path`` and ``max_clock_tree_path``
       arcs. There is no model of ``shift``. One model serves both grades (see "Timing models").
   * - ``ifg_TT.lib``
     - TT, 0.70 V, 25 C
     - as ``ifg_SS.lib``
   * - ``ifg_FF.lib``
     - FF, 0.77 V, 0 C
     - as ``ifg_SS.lib``
   * - ``ifg.v``
     -
     - the final netlist, scan inserted, written without filler, decap and tap cells
   * - ``ifg_SS.spef``, ``ifg_TT.spef``, ``ifg_FF.spef``
     - SS, TT, FF
     - parasitics of the final layout from sign-off's extraction (``signoff run --only parasitics``).
       The kit provides one set of extraction rules.
   * - ``ifg_func_1250mhz.sdc``, ``ifg_func_1062mhz.sdc``, ``ifg_shift.sdc``
     - SS, TT and FF together
     - the constraints of ``func`` at each grade and of ``shift``, written by ``flow/handoff_sdc.tcl``
       from the final database and its SPEFs, one OpenROAD session a corner. The flow's own SDCs find
       their reference registers through a procedure of the sign-off installation, so the hand-off
       files give every port budget as a plain figure against a named reference pin. The header states
       the clock arrivals at SS, TT and FF that those figures assume, and the file adds ``set_units``
       (ps, fF) and on-chip variation. In ``shift`` the file holds the constant of ``scan_en`` on the
       pins beyond its buffers, since the kit's clock-gate Liberty passes no rising edge with its test
       enable high. Recovery, removal and clock gating checks are settings of the timer and are not in
       the file.
   * - ``ifg_scan_chains.txt``
     -
     - one line per chain, written by ``signoff/checks/scan_chains.tcl`` from the final database: the
       chain number, its length in flops, and 1 if it inverts from ``scan_in`` to ``scan_out``
   * - ``flow/ifg.pins``
     -
     - kept in the repository: each pin's edge and its order along the edge, from which
       ``flow/floorplan.tcl`` places the pins

The checks of the views against C2's layout pass:

.. list-table::
   :header-rows: 1

   * - Check
     - Result on C2's views
   * - ``make check-views``, Liberty against flat timing of the final netlist at SS, TT and FF
     - pass, worst 0.10 ps (SS), 0.07 ps (TT), 0.04 ps (FF), run again for these notes
   * - ``make check-views``, abstract against the DEF and the pin order, netlist against the layout and
       the chain file
     - pass, 452 signal pins, 45,970 instances and 47,155 nets, 8 chains, run again for these notes
   * - ``make check-handoff``, each grade's hand-off SDC against sign-off's worst slacks
     - pass, 16 of 16 within 1 ps at both grades (C2's record, not run again)
   * - ``make check-lef-pins`` against release 1.2's final abstract
     - pass, outline, 454 pins and 534 shapes equal (C2's record)

``make check-views-selftest`` has not run on C2's views.

Timing models
~~~~~~~~~~~~~

The models are written from the ``func`` constraints of the 1.25 GHz grade without their driving cells,
output loads and port delays, so that the parent's drivers and loads are not counted twice. Every arc is
related to ``clk``, and no arc depends on the period, so the parent uses the same models at either grade
with its own ``clk``. The edges of ``clk_axil`` are edges 1, 2 and 5 of ``clk``, so both generated clocks
are deleted in the session, and ``clk`` then reaches the register file and ``axil_clk`` through the clock
gate with the same latency. ``flow/timing_model_edit.tcl`` edits what ``write_timing_model`` writes, in
the same session:

- Setup and hold carry the SDC's 5% derates. The parent derates the model's delay arcs itself but not
  its constraints, so each constraint gets the difference that the derates make on its own paths. The
  delay arcs carry no derate.
- Each clock-to-output table is filled from flat timing with its load on the port, one point per index.
  ``write_timing_model`` counted twice a load that was set when the SPEF was read, and it extends a
  delay by the output driver's table as if the load sat at the driver.
- ``axil_clk`` has a rising output after a rising ``clk`` edge and a falling one after a falling edge.
  ``write_timing_model`` also writes the opposite pairs for a port on the clock network, with figures
  that no path has, and those tables are removed.

No table has a ``clk`` transition index. The constraint and clock tree arcs are scalars and the
clock-to-output tables are indexed by load alone, and every table holds the figures of an ideal edge
(0 ps) at ``clk``. A parent reads them the same at any edge. With the SDC's ``BUFx8_ASAP7_75t_L`` at the
pin (an edge of 13.1 ps at SS, 9.3 ps at TT and 7.5 ps at FF at the input of the first trunk buffer,
``clock_trunk_0``), every clock arrival inside the block is later than the model says, by 5.4 ps at SS,
3.6 ps at TT and 2.7 ps at FF at that buffer's output. The outputs ``det_data[5]`` and ``s_axil_rdata[0]``
move by the same amount within 0.05 ps (probe session on C2). Hold of the inputs and setup of the outputs
therefore read that much better through the model than flat. A parent with a slower edge at the pin must
allow more.

The ``clk`` pin of the models carries these clock tree arcs (rising and falling ``clk``):

.. list-table::
   :header-rows: 1

   * - Arc (ps)
     - ``ifg_SS.lib``
     - ``ifg_TT.lib``
     - ``ifg_FF.lib``
   * - ``min_clock_tree_path``
     - 197.3, 204.7
     - 160.6, 168.6
     - 142.2, 150.0
   * - ``max_clock_tree_path``
     - 279.3, 295.9
     - 230.6, 248.9
     - 207.5, 225.6

The ports beyond the data interfaces are carried as follows.

- ``rst_n`` and ``s_axil_aresetn`` have setup arcs to ``clk`` and no hold arc, from the bound on their
  path to the first synchronizer stage. The pins are asynchronous, so the parent needs no timing
  relation to ``clk`` for them (see "Resets" below) and may declare its paths to them false.
- ``scan_in`` and ``scan_out`` have the arcs of ``func``. In ``shift`` the parent uses the same arcs under
  its own shift constraints (``scan_en`` at 1, ``clk`` at 100 MHz). Flat timing in ``shift`` agreed with
  them within 0.02 ps on the layout of release 1.0 (views run V1), where 6 of the 16 arcs of each kind
  had no path, so they only add checks. That comparison has not been made on C2. The model has no other
  shift arcs.
- ``scan_en`` has no arc. It is held at 0 in ``func`` and at 1 in ``shift``, and neither the block's
  sign-off nor the model times a change of it. The parent must set it by case analysis in each mode and
  change it only while ``clk`` is stopped.

``axil_clk`` is an output of the model, not a clock. A parent that clocks the fabric from it defines a
generated clock of ``clk`` with edges 1, 2 and 5 on the instance's ``axil_clk`` pin, with the source
latency of the clock table below (``set_clock_latency -source -early`` and ``-late``), because the
model's arc from ``clk`` is a clock-to-output arc and not a clock path. The model relates the
AXI4-Lite arcs to every ``clk`` edge, while the block launches and captures them only on ``clk_axil``
edges, so the parent gives its paths through the ``s_axil_`` pins and ``irq`` a multicycle of two ``clk``
periods for setup and one for hold, at either grade. Without it, an output path of the fabric has one
``clk`` period less the model's clock-to-output delay, far less than its 941 ps.

Placing two instances
---------------------

Both instances are placed in ``R0``, the orientation that sign-off judged. Each instance then has its
FFT block abutting on the west edge, its detection receiver on the east, its AXI4-Lite fabric on the
north, and the SoC clock spine ending at its southwest corner, so the two can stand side by side or one
above the other. The rows end 2.7 um inside the outline, behind the supply ring.

- The abstract has no ``SYMMETRY`` statement, so a placer that reads it allows ``R0`` alone.
- ``MY`` (mirrored about the vertical axis) keeps every layer's direction and keeps the pins on the
  kit's M4 and M5 tracks from an origin on the 0.048 um grid. It would put the spectrum pins on the east
  and ``clk`` at the southeast corner, and the SoC grid would have to land on the mirrored straps. It
  needs ``SYMMETRY Y`` in the LEF and has not been through sign-off.
- ``MX`` and ``R180`` swap the north and south edges, and their M4 pins fall 0.012 um off the tracks
  unless the origin's y is 0.012 um past the 0.048 um grid. They are not used.
- Rotations by 90 degrees are not possible, because the pins and straps would run against the layers'
  directions.

Pins
----

Pins are 0.024 by 0.24 um on the outline. The M4 and M5 tracks have a pitch of 0.048 um and an offset of
0.012 um, and every pin lies on one of them. Positions are from the block's origin at its southwest
corner. West and east pins run from south to north, north and south pins from west to east, in the order
of ``flow/ifg.pins``.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, in order
     - Count
     - Layer
     - Position (um)
     - Pitch (um)
   * - west
     - ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tlast``, ``s_axis_tuser[0:6]``,
       ``s_axis_tdata[0:255]``
     - 266
     - M4
     - y 3.228 to 66.828, beside the logic band
     - 0.240
   * - east
     - ``det_ready``, ``det_valid``, ``det_data[0:63]``
     - 66
     - M4
     - y 3.228 to 71.868, beside the logic band
     - 1.056
   * - north
     - ``s_axil_aresetn``, ``axil_clk``, ``irq``, then the write address, write data, write response,
       read address and read data channels
     - 101
     - M5
     - x 94.668 to 109.068, over the gap between the spectrum banks
     - 0.144
   * - south, southwest corner
     - ``clk``, ``rst_n``
     - 2
     - M5
     - x 3.228 and 3.420
     -
   * - south
     - ``scan_en``, then ``scan_in[i]`` and ``scan_out[i]`` for i from 0 to 7
     - 17
     - M5
     - x 12.732 to 203.964
     - 11.952

Signals inside the block use M2 to M7, and M1 carries only the cells' pins and rails. M8 and M9 carry the
block's own grid. The SoC routes nothing over the block.

Clocks
------

``clk`` (800 ps at 1.25 GHz, 941 ps at 1.0625 GHz) enters at the southwest corner. Both modes'
constraints drive it with a ``BUFx8_ASAP7_75t_L``, and the figures below assume that driver at the pin. A
weaker driver, or spine wire between the last SoC buffer and the pin, slows the edge and adds to the
insertion delay.

The block makes ``clk_axil`` with a clock gate that passes every second rising edge of ``clk``, so its
period is two ``clk`` periods (1.6 or 1.882 ns) and it is high for half a ``clk`` period. A buffer on the
register file's clock leaf copies it to the output ``axil_clk``. The clock tree stage delays that buffer
until its edge leaves 45 ps after the mean arrival at the ungated ``clk`` registers, as estimated at SS
after placement, because an earlier edge leaves little hold at FF on the ``axil_clk`` output in
``shift``, which times it as data. Both clocks come from the one ``clk`` pin and are synchronous. The
block has no asynchronous clock domain.

- The fabric must clock its AXI4-Lite master from ``axil_clk`` and use only its rising edges, because
  the clock is high for a quarter of its period.
- Which ``clk`` edges carry an ``axil_clk`` edge is set when the divider restarts after a joint reset,
  and is not defined at the pins. The two instances' ``axil_clk`` outputs may therefore be one ``clk``
  period apart, and each instance's fabric must be clocked from its own ``axil_clk``.
- ``axil_clk`` stops during a joint reset. In ``shift`` it follows ``clk`` through the open gate and is
  timed as a data output.

Insertion is the latest arrival at a clock pin, and skew is the latest less the earliest, each pin's
arrival being the mean of its early and late arrival with the SDC's derates, as ``make check-clock``
measures them with sign-off's extraction (*Specification of the spectral interference gate*, section
"Clock tree and power grid"). The ``clk`` rows count every register, those behind the ``clk_axil`` gate
included, and the skew is given again with the seven SRAMs, whose clock pins sit behind their own gates
on a branch of their own. The mean arrivals are sign-off's, over the registers of each clock in
``func``, and the port budgets count from them. The slew rows give the worst clock pin of each kind,
which our clock check holds to 60 ps at TT and only reports at SS and FF. The ``axil_clk`` row is the
delay from the ``clk`` pin to a rising edge at the ``axil_clk`` pin, early and late, without derates and
with an ideal edge at ``clk``, in flat timing of the final netlist with sign-off's extraction, as ``make
check-views`` prints it. The timing model of each corner carries the late figure within 0.05 ps
(291.37 ps at SS, 233.00 ps at TT, 202.40 ps at FF). None of these figures depends on the grade.

.. list-table:: Clocks of run C2
   :header-rows: 1

   * - Figure (ps)
     - SS
     - TT
     - FF
   * - ``clk`` insertion
     - 276.0
     - 227.4
     - 204.4
   * - ``clk`` skew, registers
     - 66.2
     - 56.4
     - 53.2
   * - ``clk`` skew, registers and SRAMs
     - 69.1
     - 59.6
     - 56.3
   * - ``clk`` mean arrival at the registers
     - 237.9
     - 194.1
     - 172.5
   * - ``clk_axil`` insertion
     - 226.6
     - 184.3
     - 163.0
   * - ``clk_axil`` skew
     - 16.8
     - 13.4
     - 11.8
   * - ``clk_axil`` mean arrival at the registers
     - 216.0
     - 176.1
     - 155.8
   * - clock pin slew, registers
     - 51.8
     - 40.4
     - 35.7
   * - clock pin slew, clock gates
     - 68.5
     - 65.4
     - 65.1
   * - clock pin slew, SRAMs
     - 47.4
     - 33.8
     - 26.6
   * - ``axil_clk`` pin, early and late
     - 278.5, 291.4
     - 223.1, 233.0
     - 194.0, 202.4

The latest register is ``u_noise_floor/update_word[225]`` at every corner. The earliest is
``u_axil_regs/write_address[6]`` of the ``clk_axil`` branch, and with the SRAMs the clock pin of
``u_spectrum_buffer/u_bank1/u_ram_low``. The two clock gates above 60 ps are those of
``u_track_update`` (``u_down_gate`` and ``u_up_gate``), 2 of the 137 gates at every corner (see "Known
weaknesses"). The limits are 350 ps of insertion on ``clk``, 420 ps on ``clk_axil`` and 80 ps of skew at
every corner.

The hand-off SDCs give each budget against a reference pin, the register clock pin whose arrivals come
nearest those of the register nearest the mean at SS and FF. Both ``func`` files name the same pins:

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - Ports
     - Reference pin
   * - ``func``
     - ``clk``
     - 348 ports, timed on max and min
     - ``u_pair_select/distance[30]$_DFF_P_/CLK``
   * - ``func``
     - ``clk``
     - ``rst_n``, ``s_axil_aresetn``, timed on max
     - ``u_peak_mask/land_values[209]$_DFF_P_/CLK``
   * - ``func``
     - ``clk_axil``
     - 99 ports, timed on max and min
     - ``u_axil_regs/write_data[3]$_DFF_P_/CLK``
   * - ``shift``
     - ``clk``
     - 449 ports, timed on max and min
     - ``u_stream_in/beat_data[119]$_DFF_P_/CLK``
   * - ``shift``
     - ``clk``
     - ``rst_n``, ``s_axil_aresetn``, timed on max
     - ``u_noise_floor/u_floor/read_data[33]$_DFF_P_/CLK``

For balancing the SoC tree, ``clk`` is a sink with the insertion delay of the table, which the Liberty
views carry on the ``clk`` pin. SoC registers that exchange data with the block should see their clock
edge when the block's reference register does, because the budgets below count from that arrival.

Port budgets
------------

Every interface is registered at the block's pins on both sides of its handshake, and no port path passes
through an SRAM. The external delay is what the SoC may use outside the block, each way, and it is the
same in ps at both grades. Its minimum is 0 ps on every port, so a signal may change no earlier than the
clock edge at the reference register, and a register of the SoC that captures an output must need no
hold beyond that edge. Inputs are timed with a ``BUFx4_ASAP7_75t_L`` driver and outputs with a 5 fF
load, and a heavier load at the SoC must be buffered outside the block. The slack is the block's own
margin on top of the budget, setup at SS and hold at FF. The data ports' figures are those of
``flow/worst_paths.sh`` on C2's two sign-off folders, and the scan ports and resets come from the probe
session. Hold does not depend on the grade, and both sign-off runs give the same hold slacks.

.. list-table:: Ports in ``func``, run C2
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - External delay
     - Setup at 800 ps (ps)
     - Setup at 941 ps (ps)
     - Hold (ps)
   * - ``s_axis_`` inputs (from the FFT block, which abuts)
     - west
     - ``clk``
     - 376 ps
     - +61.9
     - +202.9
     - +5.6
   * - ``s_axis_tready``
     - west
     - ``clk``
     - 376 ps
     - +73.2
     - +214.2
     - +98.3
   * - ``det_ready``
     - east
     - ``clk``
     - 423 ps
     - +113.5
     - +254.5
     - +11.3
   * - ``det_data``, ``det_valid``
     - east
     - ``clk``
     - 423 ps
     - +180.4
     - +321.4
     - +37.8
   * - ``s_axil_`` inputs
     - north
     - ``clk_axil``
     - 941 ps
     - +235.6
     - +517.6
     - +9.1
   * - ``s_axil_`` outputs
     - north
     - ``clk_axil``
     - 941 ps
     - +307.4
     - +589.4
     - +46.3
   * - ``irq``
     - north
     - ``clk_axil``
     - 941 ps
     - +359.4
     - +641.4
     - +52.2
   * - ``scan_in``
     - south
     - ``clk``
     - 235 ps
     - +353.0
     - +494.0
     - +6.5
   * - ``scan_out``
     - south
     - ``clk``
     - 235 ps
     - +320.4
     - +461.4
     - +51.6
   * - ``rst_n``, ``s_axil_aresetn``
     - southwest, north
     - ``clk``
     - bound of one ``clk`` period
     - +477.9, +484.7
     - +618.9, +625.7
     - not checked

The AXI4-Lite budgets count from ``clk_axil`` at its reference register, while the fabric is clocked from
``axil_clk``. The delay from the ``axil_clk`` pin to the fabric's registers is therefore part of the
941 ps each way. At 941 ps the ``clk`` ports gain 141 ps of setup slack and the ``clk_axil`` ports
282 ps, since ``clk_axil`` has two ``clk`` periods. In ``func`` the scan ports keep 235 ps at both
grades, and ``scan_en`` is held at 0 by case analysis.

In ``shift`` every port but ``scan_en`` has 2.5 ns each way against the 10 ns period. The setup figures
are of ``flow/timing_classes.tcl`` and ``flow/worst_paths.sh`` on the sign-off folder of the 1.0625 GHz
grade, with ``irq`` and the resets taken apart in the probe session. The ``shift`` constraints and slacks
are the same in both sign-off runs.

.. list-table:: Ports in ``shift``, run C2
   :header-rows: 1

   * - Ports
     - External delay
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - ``s_axis_`` inputs
     - 2.5 ns
     - +7,136.2
     - +6.3
   * - ``s_axis_tready``
     - 2.5 ns
     - +7,150.9
     - +97.6
   * - ``det_ready``
     - 2.5 ns
     - +7,234.8
     - +12.0
   * - ``det_data``, ``det_valid``
     - 2.5 ns
     - +7,305.1
     - +37.1
   * - ``s_axil_`` inputs
     - 2.5 ns
     - +7,028.5
     - +6.9
   * - ``s_axil_`` outputs
     - 2.5 ns
     - +7,189.7
     - +30.8
   * - ``irq``
     - 2.5 ns
     - +7,241.7
     - +36.8
   * - ``axil_clk``, timed as data
     - 2.5 ns
     - +2,394.4
     - +19.4
   * - ``scan_in``
     - 2.5 ns
     - +7,286.3
     - +7.2
   * - ``scan_out``
     - 2.5 ns
     - +7,257.1
     - +50.8
   * - ``rst_n``, ``s_axil_aresetn``
     - bound of 2.5 ns
     - +2,176.2, +2,183.0
     - not checked

Resets
------

Both resets are active low and asynchronous at the pins. Each enters a two-flop synchronizer on ``clk``,
and every register behind it is reset synchronously, so ``clk`` must run while a reset is asserted. The
constraints bound each pin's path to its first stage (one ``clk`` period in ``func``, 800 or 941 ps, and
2.5 ns in ``shift``) and check no hold on it, so the SoC needs no timing relation between either pin and
``clk``.

.. list-table::
   :header-rows: 1

   * - Pin
     - Minimum length
     - Resets
   * - ``rst_n``
     - 4 cycles of ``clk``
     - the datapath, FIFO, counters and status, then a 256-cycle clearing sweep
   * - ``s_axil_aresetn``
     - 4 cycles of ``clk``
     - the register file and the AXI4-Lite slave

- At power-up both resets must be asserted together.
- Fabric logic on ``axil_clk`` must take ``s_axil_aresetn`` asynchronously, because ``axil_clk`` stops
  during a joint reset and a synchronous reset would never be applied.
- ``s_axis_tready`` and ``det_valid`` are low no later than the third ``clk`` edge after ``rst_n``
  falls, and stay low through the sweep. A word shown on ``det_data`` is then withdrawn without a
  handshake, so the receiver of the detections must be reset with ``rst_n`` or accept the loss. A stream
  cut in mid-pixel realigns by itself through the framing rule.
- The ``s_axil_`` ready and valid outputs and ``irq`` are low no later than the fourth ``clk`` edge after
  ``s_axil_aresetn`` falls, until the register file is out of reset, even while ``axil_clk`` is stopped.

What each reset does alone and together is given in *Interface of the spectral interference gate*,
section "Resets".

Power
-----

The supply pins are the block's vertical M9 straps, 0.64 um wide and running from y 0.3 to 162.24 um.
Each net has 39 straps at a pitch of 5.4 um, with ``VSS`` centred at x = 3.78 + 5.4k um and ``VDD`` at
x = 6.48 + 5.4k um (k from 0 to 38). The vertical sides of the block's supply ring are pins as well
(``VDD`` at x 0.3 to 0.9 and 215.748 to 216.348 um, ``VSS`` at x 1.2 to 1.8 and 214.848 to 215.448 um).
M8 ties the straps in the ring. The SoC connects its grid to these straps, and the abstract obstructs M1
to M9 everywhere else over the outline.

Sign-off gives the power at TT on the workload run, which runs ``clk`` at the grade's period:

.. list-table:: Power of one instance, run C2
   :header-rows: 1

   * - Figure (mW)
     - 1.25 GHz
     - 1.0625 GHz
   * - total
     - 44.67
     - 38.12
   * - macros
     - 25.78
     - 22.03
   * - clock network
     - 5.75
     - 4.89
   * - sequential
     - 8.94
     - 7.60
   * - combinational
     - 4.21
     - 3.59
   * - leakage, included above
     - 1.07
     - 1.07
   * - limit on the total
     - 46.0
     - 42.0

Of the macro figure, sign-off's instance list gives the seven SRAMs 12.11 mW at 1.25 GHz and 10.43 mW
at 1.0625 GHz from their typical-only views. The rest, 13.67 and 11.60 mW, is what sign-off adds to the
SRAM instances for the macro powers of the specification's limits (11.6 mW in all, table below).

Of the SoC's static drop budget the block takes at most 2% per rail, 12.6 mV of the slow corner's
0.63 V, with ideal supplies at its M9 pins. Sign-off computes the drop at TT with the power above, and
gives its percentages of the 0.70 V supply:

.. list-table:: Static drop, run C2
   :header-rows: 1

   * - Rail
     - 1.25 GHz
     - 1.0625 GHz
     - Worst place (um)
   * - ``VDD``
     - 6.57 mV (0.94%)
     - 5.59 mV (0.80%)
     - ``clkbuf_1_0_0_clknet_clock_gates_direct`` (67.878, 85.59)
   * - ``VSS``
     - 7.44 mV (1.06%)
     - 6.33 mV (0.90%)
     - ``clock_gates_deep_leaf_2`` (133.974, 93.96)

The worst drop, 7.44 mV at 1.25 GHz, is 59% of the block's 12.6 mV. The drop of the SoC grid from its
supply to the M9 pins adds to the block's and must fit in the rest of the SoC budget, with the current
of both instances.

.. list-table:: Macro powers of the specification's limits
   :header-rows: 1

   * - Macro
     - Count
     - Power each
   * - ``fakeram7_256x256`` (floor)
     - 1
     - 3.0 mW
   * - ``fakeram_256x128`` (spectrum banks)
     - 4
     - 1.8 mW
   * - ``fakeram7_128x64`` (track)
     - 1
     - 0.7 mW
   * - ``fakeram7_256x32`` (history)
     - 1
     - 0.7 mW

Scan
----

The block has full scan in eight chains, from ``scan_in[i]`` to ``scan_out[i]``, stitched by location and
balanced in length. The SRAMs have no test logic and are on no chain.

- Shift is ``scan_en`` at 1 with ``clk`` at up to 100 MHz, at either grade. Every clock gate then passes
  ``clk``, and every register, those of the register file included, shifts on ``clk``. The reset pins act
  on no register while ``scan_en`` is 1, since every reset is synchronous.
- Capture is ``scan_en`` at 0, under the ``func`` constraints of the grade. No capture mode has its own
  constraints, and no test patterns were generated.
- ``scan_en`` must be 0 in functional operation.
- Every scan flop (SDFH) has only a QN output, so the data inverts at each flop. Whether a chain inverts
  from end to end is given in ``ifg_scan_chains.txt``, with the chain lengths. In run C2 the chains hold
  1,156 or 1,157 flops (9,252 in all), and chains 0, 1, 3 and 5 invert.
- The order of the flops is that of the ``SI`` connections in ``ifg.v``. Each chain runs north through
  the west half of its strip of the core and back south through the east half, and the clock tree stage
  then orders the flops within the chain so that those of one clock leaf follow each other. The second
  stage of a reset synchronizer always follows its first.

The scan shift check (``make check-scan``) shifts a pattern through every chain of the final netlist and
compares it at ``scan_out``. It passes on all eight chains of run C2.

What rests on the SRAM views
----------------------------

The SRAMs have typical-only Liberty views (218 ps from clock to output, 50 ps setup and hold), which are
used at every corner with a 10% derate. These figures rest on them and are estimates:

- setup and hold slack on every path into or out of an SRAM,
- the insertion and skew of ``clk``, which include the seven SRAM clock pins with the capacitance of
  their typical views (these pins are timed to arrive ahead of their registers),
- the total power, of which the SRAMs' part is their Liberty figure and the macro powers that sign-off
  adds,
- the static drop, which rests on the same power.

The data arcs of the block's Liberty views and the port budgets do not rest on the SRAM views, because
every port is registered at the pins and no port path passes through a macro.

Known weaknesses
----------------

The design review keeps these as limits of the specification (*Design review of the spectral
interference gate*, section "Known weaknesses"):

- The learning bit can stay set while a foreign chirp persists through a noise step, and the floor then
  learns that chirp.
- Only the widest plateau of a chirp is masked. A second, narrower foreign chirp in the same chirp is
  flagged but not masked.
- A seeding pixel that holds a foreign chirp loads it into the floor.

The layout of run C2 has these weaknesses, which no sign-off check fails:

- Hold at FF has 5.6 ps of margin in ``func`` (``s_axis_tdata[108]`` to its input register) and 6.0 ps in
  ``shift``, 0.6 ps above the 5 ps kept for flat timing at the parent. Timing of the block inside a
  larger design, with its views or flat, can read a few picoseconds worse.
- At 1.25 GHz setup at SS has 12.4 ps of margin inside the block, on the noise floor's write-back merge.
  Every port has more than 60 ps at that grade.
- The clock pins of the two clock gates of ``u_track_update`` see 65.4 and 64.8 ps of slew at TT against
  the 60 ps that our clock check holds (68.5 and 67.9 ps at SS), behind trunk taps that stand 180 um
  away. Sign-off holds register clock pins to 60 ps and does not count a clock gate's. The miss is
  listed (``clock_gate_slew``).
- ``clk`` skew with the SRAMs is 69.1 ps at SS, 10.9 ps under the 80 ps target.
- The SRAM power and so the block's total rest on the kit's typical-only SRAM views and on the macro
  powers of the specification's limits.
- The timing models hold the figures of an ideal ``clk`` edge, 5.4 ps early at SS (see "Timing models").
- Sign-off's DRC deck runs on a sample of the die's windows (75 of 374 windows), not on the whole die.
- With several corners loaded in one OpenSTA session, ``clk_axil`` takes the other corner's latency up to
  its gate, so paths between ``clk`` and ``clk_axil`` can show hold misses that a session of one corner
  does not show (*Clock tree and routing runs*, section "SRAM clocks and hold (T6, T7)"). The block is
  therefore best timed one corner a session.
