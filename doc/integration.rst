Integration notes for the spectral interference gate
====================================================

The block ``ifg`` is one flat hard macro on ASAP7 that gates foreign-chirp interference out of the beat
spectra of 64 channels and sends range and velocity detections. The receiver SoC carries two instances,
each serving 64 of the sensor's 128 channels. Each instance numbers its channels 0 to 63, and the
fallback median never reaches across instances, so channel 0 and channel 63 of an instance have one
neighbour each. Behaviour at the ports and registers is specified in *Interface of the spectral
interference gate*, and the design in *Specification of the spectral interference gate*.

These notes describe the layout of run C4 on the mainline, which runs the block at 1.25 GHz or at
1.0625 GHz from one layout and is signed off at both grades. It is not a release. The latest release is
release 2.0 (commit 5278695, run C2), and what a parent sees change from it is listed under "Changes from
release 2.0". C4 keeps release 2.0's RTL, outline and pin file, but ``make check-lef-pins`` has not been
run on its abstract, so its pins have not been compared with those of release 2.0's abstract. The
outline is 216.648 by 162.540 um. The final layout holds 45,610 placed standard cells (7,216.9 um2) and
seven SRAM macros (9,123.192 um2).

Run C4 is ``make signoff`` on an empty build folder, with the layout stages of commit 475a757 and the
scripts that write the views and the path excerpts of commit 0db29e0, which changed no layout stage
since. It ended in ``SIGNOFF PASS`` at both grades (28 passed each), and our own checks gave 6 passed and
one listed miss (utilization 45.68% at the floorplan). Every figure of the layout in these notes comes
from C4 and the views that ``make views`` wrote from it, unless the text names release 2.0 (run C2) or an
earlier release.

The clock figures come from ``make check-clock`` in C4's ``make signoff`` and from sign-off's reports,
and the port figures of the data interfaces from ``flow/worst_paths.sh`` on C4's two sign-off folders.
Where a table needs a port group that the script does not separate (the reset pins, the scan ports, every
port in ``shift``) or the effect of the edge at the ``clk`` pin, a probe session of ours, not committed,
timed the final database and sign-off's extraction with sign-off's settings (``flow/signoff_session.tcl``,
four threads). For the data ports it gave the same figures as ``flow/worst_paths.sh``. No parent has been
timed with the views, at either grade, and no release run (``signoff run --release``) has been made on
C4.

Speed grades
------------

The grades differ only in the ``clk`` period. The port budgets are the same in ps, and the layout and
every view but the ``func`` hand-off SDC are one set. The ``shift`` constraints (``clk`` at 100 MHz) do not
depend on the grade. The flow builds the layout at 1.25 GHz, so the slower grade has more margin on
every setup path.

.. list-table::
   :header-rows: 1

   * - Run C4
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
     - +14.8, +134.5, +172.5
     - +155.8, +275.5, +313.5
   * - hold at FF in ``func`` and ``shift`` (ps)
     - +6.0, +6.0
     - +6.0, +6.0
   * - power at TT on the workload run
     - 44.68 mW (at most 46.0)
     - 38.13 mW (at most 42.0)
   * - static drop on the worse rail (``VSS``)
     - 7.48 mV
     - 6.36 mV

The two ``func`` hand-off SDCs differ in two commands, the ``clk`` period and the bound on the reset
pins, which is one ``clk`` period. A parent reads the file of the grade at which it runs the block,
together with ``ifg_shift.sdc`` for scan.

Changes from release 2.0
------------------------

A parent built for release 2.0 takes C4's views with no change to its floorplan, its routing to the pins
or its supply grid, but it must time the AXI4-Lite interface from the new ``axil_clk`` edge.

- The AXI4-Lite budgets (the ``s_axil_`` pins and ``irq``, 941 ps maximum and 0 ps minimum each way) count
  from the rising edge of ``axil_clk`` at the block's pin, with which the fabric launches and samples
  them. In release 2.0 they counted from the mean ``clk_axil`` arrival at a reference register of the
  register file, and no check related them to the ``axil_clk`` edge, against which its ``s_axil_``
  outputs keep about -0.3 ps of hold at FF, derived and not timed (*Releases of the spectral interference
  gate*, "Release 2.0"). The hand-off SDCs give these budgets
  against the generated clock ``axil_clk`` and name no reference pin for them (see "Port budgets").
- ``axil_clk`` leaves with the mean arrival at the ``clk_axil`` registers and rises 215.4 to 226.6 ps
  after ``clk`` at SS (release 2.0: 278.5 to 291.4 ps, 45 ps after the mean of the ``clk`` registers).
  A parent's generated clock on the pin takes the new source latency of the clock table.
- In ``shift``, ``axil_clk`` is a generated clock of ``clk`` on its pin and is no longer timed as a data
  output.
- The function at the ports, the latency of 296 cycles and the interval of 288 cycles are release 2.0's,
  since the RTL is the same.
- The outline, the pin positions, the pin order and the supply pins come from release 2.0's floorplan
  script and pin file, which have not changed.
- The netlist, GDS, SPEF, timing models, hand-off SDCs and scan chain file are new, because the layout was
  built again with a new clock tree stage (the forwarded clock above, and the feeds of late clock gates
  first built in run C3). The clock gates see at most 34.0 ps of clock slew at TT (release 2.0: 65.4 ps,
  a listed miss).
- ``clk`` insertion at SS is 284.9 ps (2.0: 276.0), and the skew is 69.2 ps over the registers and
  70.8 ps with the SRAMs (66.2 and 69.1). ``clk_axil`` insertion is 232.6 ps (226.6).
- Setup at SS is +14.8 ps at 800 ps and +155.8 ps at 941 ps (+12.4 and +153.4), and hold at FF is +6.0 ps
  in both modes (+5.6 in ``func`` and +6.0 in ``shift``). The AXI4-Lite ports keep +16.6 ps of hold at FF
  on the inputs, +42.0 ps on the outputs and +46.5 ps on ``irq``, now against the ``axil_clk`` pin
  (+9.1, +46.3 and +52.2 against the old reference).
- At 1.0625 GHz one instance draws 38.13 mW at TT on the workload run (38.12 mW) and drops 0.79% on
  ``VDD`` and 0.91% on ``VSS`` (0.80% and 0.90%).
- The scan chains hold 1,156 or 1,157 flops, and chains 0, 1, 3 and 5 invert, as in release 2.0.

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
       files give every budget of a ``clk`` port as a plain figure against a named reference pin. The
       AXI4-Lite budgets of ``func`` name the generated clock ``axil_clk`` and no reference pin. The
       header states the clock arrivals at SS, TT and FF that the reference pins assume, and the file
       adds ``set_units`` (ps, fF) and on-chip variation. In ``shift`` the file defines ``axil_clk`` as a
       generated clock of ``clk`` and holds the constant of ``scan_en`` on the pins beyond its buffers,
       since the kit's clock-gate Liberty passes no rising edge with its test enable high. Recovery,
       removal and clock gating checks are settings of the timer and are not in the file.
   * - ``ifg_scan_chains.txt``
     -
     - one line per chain, written by ``signoff/checks/scan_chains.tcl`` from the final database: the
       chain number, its length in flops, and 1 if it inverts from ``scan_in`` to ``scan_out``
   * - ``flow/ifg.pins``
     -
     - kept in the repository: each pin's edge and its order along the edge, from which
       ``flow/floorplan.tcl`` places the pins

The checks of the views against C4's layout pass:

.. list-table::
   :header-rows: 1

   * - Check
     - Result on C4's views
   * - ``make check-views``, Liberty against flat timing of the final netlist at SS, TT and FF
     - pass, worst 0.06 ps (SS), 0.03 ps (TT), 0.02 ps (FF)
   * - ``make check-views``, abstract against the DEF and the pin order, netlist against the layout and
       the chain file
     - pass, 452 signal pins, 45,617 instances and 46,802 nets, 8 chains
   * - ``make check-handoff``, each grade's hand-off SDC against sign-off's worst slacks
     - pass, 16 of 16 within 1 ps at both grades (worst 0.33 ps, setup at FF)

``make check-views-selftest`` damaged C4's views in 18 ways, and each damaged view failed its check.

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
pin (an edge of 13.0 ps at SS, 9.3 ps at TT and 7.4 ps at FF at the input of the first trunk buffer,
``clock_trunk_0``), every clock arrival inside the block is later than the model says, by 5.1 ps at SS,
3.4 ps at TT and 2.5 ps at FF at that buffer's output (late arrival, without derates, as the model's delay
arcs). The late arrivals at ``det_data[5]``, ``s_axil_rdata[0]`` and ``axil_clk`` move by the same amount
within 0.05 ps, and their early arrivals by 4.5, 3.0 and 2.3 ps (probe session on C4). Hold of the inputs
and setup of the outputs therefore read that much better through the model than flat. A parent with a
slower edge at the pin must allow more.

The ``clk`` pin of the models carries these clock tree arcs (rising and falling ``clk``):

.. list-table::
   :header-rows: 1

   * - Arc (ps)
     - ``ifg_SS.lib``
     - ``ifg_TT.lib``
     - ``ifg_FF.lib``
   * - ``min_clock_tree_path``
     - 203.7, 213.3
     - 166.5, 174.9
     - 147.7, 155.4
   * - ``max_clock_tree_path``
     - 288.4, 306.2
     - 238.8, 258.7
     - 215.4, 235.0

The ports beyond the data interfaces are carried as follows.

- ``rst_n`` and ``s_axil_aresetn`` have setup arcs to ``clk`` and no hold arc, from the bound on their
  path to the first synchronizer stage. The pins are asynchronous, so the parent needs no timing
  relation to ``clk`` for them (see "Resets" below) and may declare its paths to them false.
- ``scan_in`` and ``scan_out`` have the arcs of ``func``. In ``shift`` the parent uses the same arcs under
  its own shift constraints (``scan_en`` at 1, ``clk`` at 100 MHz). Flat timing in ``shift`` agreed with
  them within 0.02 ps on the layout of release 1.0 (views run V1), where 6 of the 16 arcs of each kind
  had no path, so they only add checks. That comparison has not been made on C4. The model has no other
  shift arcs.
- ``scan_en`` has no arc. It is held at 0 in ``func`` and at 1 in ``shift``, and neither the block's
  sign-off nor the model times a change of it. The parent must set it by case analysis in each mode and
  change it only while ``clk`` is stopped.

``axil_clk`` is an output of the model, not a clock. A parent that clocks the fabric from it defines a
generated clock of ``clk`` with edges 1, 2 and 5 on the instance's ``axil_clk`` pin, with the source
latency of the clock table below (``set_clock_latency -source -early`` and ``-late``), because the
model's arc from ``clk`` is a clock-to-output arc and not a clock path. The parent then times its
AXI4-Lite paths from that clock at the pin, from which the block's budgets count, so the fabric's clock
delay from the pin falls on the fabric's side of the 941 ps. The model relates the AXI4-Lite arcs to
every ``clk`` edge, while the block launches and captures them only on ``clk_axil`` edges, so the parent
gives its paths through the ``s_axil_`` pins and ``irq`` a multicycle of two ``clk`` periods for setup
and one for hold, at either grade. Without it, an output path of the fabric has one ``clk`` period less
the model's clock-to-output delay, far less than its 941 ps.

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
period is two ``clk`` periods (1.6 or 1.882 ns) and it is high for half a ``clk`` period. A port buffer
on the net behind the ``clk_axil`` gate, a stage ahead of the register file's clock pins, copies it to the
output ``axil_clk``. The clock tree stage adds delay buffers in front of the port buffer until its edge is
within half a delay buffer of the mean arrival at the 124 ``clk_axil`` registers, as estimated at SS
after placement, because the AXI4-Lite budgets count from the ``axil_clk`` edge at the pin. The outputs
then keep their clock-to-output delay as hold margin at the fabric, and the inputs the delay of their own
paths. In C4's final layout the pin's edge, with the SDC's driver at ``clk``, lies within 5 ps of that
mean at every corner (probe session). Both clocks come from the one ``clk`` pin and are synchronous. The
block has no asynchronous clock domain.

- The fabric must clock its AXI4-Lite master from ``axil_clk`` and use only its rising edges, because
  the clock is high for a quarter of its period.
- Which ``clk`` edges carry an ``axil_clk`` edge is set when the divider restarts after a joint reset,
  and is not defined at the pins. The two instances' ``axil_clk`` outputs may therefore be one ``clk``
  period apart, and each instance's fabric must be clocked from its own ``axil_clk``.
- ``axil_clk`` stops during a joint reset. In ``shift`` it follows every ``clk`` edge through the open
  gate, and the ``shift`` constraints define it as a generated clock of ``clk`` on its pin.

Insertion is the latest arrival at a clock pin, and skew is the latest less the earliest, each pin's
arrival being the mean of its early and late arrival with the SDC's derates, as ``make check-clock``
measures them with sign-off's extraction (*Specification of the spectral interference gate*, section
"Clock tree and power grid"). The ``clk`` rows count every register, those behind the ``clk_axil`` gate
included, and the skew is given again with the seven SRAMs, whose clock pins sit behind their own gates
on a branch of their own. The mean arrivals are sign-off's, over the registers of each clock in
``func``. The budgets of the ``clk`` ports count from the ``clk`` mean, and the ``axil_clk`` edge is kept
at the ``clk_axil`` mean. The slew rows give the worst clock pin of each kind, which our clock check
holds to 60 ps at TT and only reports at SS and FF. The ``axil_clk`` row is the delay from the ``clk`` pin
to a rising edge at the ``axil_clk`` pin, early and late, without derates and with an ideal edge at
``clk``, in flat timing of the final netlist with sign-off's extraction, as ``make check-views`` prints
it. The timing model of each corner carries the late figure within 0.05 ps (226.60 ps at SS, 183.82 ps
at TT, 162.28 ps at FF, at 5 fF). None of these figures depends on the grade.

.. list-table:: Clocks of run C4
   :header-rows: 1

   * - Figure (ps)
     - SS
     - TT
     - FF
   * - ``clk`` insertion
     - 284.9
     - 235.4
     - 212.1
   * - ``clk`` skew, registers
     - 69.2
     - 58.9
     - 55.1
   * - ``clk`` skew, registers and SRAMs
     - 70.8
     - 61.6
     - 58.3
   * - ``clk`` mean arrival at the registers
     - 241.3
     - 197.3
     - 175.7
   * - ``clk_axil`` insertion
     - 232.6
     - 190.1
     - 169.1
   * - ``clk_axil`` skew
     - 17.0
     - 13.6
     - 12.1
   * - ``clk_axil`` mean arrival at the registers
     - 221.6
     - 181.4
     - 161.5
   * - clock pin slew, registers
     - 52.3
     - 41.2
     - 36.7
   * - clock pin slew, clock gates
     - 39.4
     - 34.0
     - 34.9
   * - clock pin slew, SRAMs
     - 47.4
     - 33.8
     - 26.6
   * - ``axil_clk`` pin, early and late
     - 215.4, 226.6
     - 174.8, 183.8
     - 154.4, 162.3

The latest register is ``u_noise_floor/update_word[225]`` at SS and ``u_noise_floor/update_word[248]`` at
TT and FF. The earliest is ``u_axil_regs/write_address[6]`` of the ``clk_axil`` branch at every corner,
and with the SRAMs the clock pin of ``u_spectrum_buffer/u_bank1/u_ram_high``. The worst clock pin slew
is at ``u_axil_regs/s_axil_rdata[9]`` among the registers and at ``u_track_update/u_track/u_ram`` among
the SRAMs, at every corner. Among the clock gates it is at ``u_noise_floor/g_stage[54].u_gate`` at SS and
at ``u_rank_network/u_up_gate`` at TT and FF. The limits are 350 ps of insertion on ``clk``, 420 ps on
``clk_axil`` and 80 ps of skew at every corner.

The hand-off SDCs give each budget of a ``clk`` port against a reference pin, the register clock pin
whose arrivals come nearest those of the register nearest the mean at SS and FF. Both ``func`` files name
the same pins. The AXI4-Lite budgets of ``func`` name no reference pin, because they count from
``axil_clk`` at its pin.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - Ports
     - Reference pin
   * - ``func``
     - ``clk``
     - 348 ports, timed on max and min
     - ``u_stream_in/beat_data[170]$_DFF_P_/CLK``
   * - ``func``
     - ``clk``
     - ``rst_n``, ``s_axil_aresetn``, timed on max
     - ``u_detection_out/skid_valid$_SDFFE_PP0P_/CLK``
   * - ``shift``
     - ``clk``
     - 448 ports, timed on max and min
     - ``u_stream_in/beat_data[170]$_DFF_P_/CLK``
   * - ``shift``
     - ``clk``
     - ``rst_n``, ``s_axil_aresetn``, timed on max
     - ``u_stream_in/beat_data[120]$_DFF_P_/CLK``

For balancing the SoC tree, ``clk`` is a sink with the insertion delay of the table, which the Liberty
views carry on the ``clk`` pin. SoC registers that exchange data with the block on ``clk`` should see
their clock edge when the block's reference register does, because those budgets count from that arrival.
The fabric's registers take their edge from the ``axil_clk`` pin, from which the AXI4-Lite budgets count.

Port budgets
------------

Every interface is registered at the block's pins on both sides of its handshake, and no port path passes
through an SRAM. The external delay is what the SoC may use outside the block, each way, and it is the
same in ps at both grades. Inputs are timed with a ``BUFx4_ASAP7_75t_L`` driver and outputs with a 5 fF
load, and a heavier load at the SoC must be buffered outside the block. The slack is the block's own
margin on top of the budget, setup at SS and hold at FF.

The budgets of the ``clk`` ports count from the mean ``clk`` arrival at the registers, which the hand-off
SDCs give as a reference pin. Their minimum is 0 ps, so a signal may change no earlier than the clock
edge at the reference register, and a register of the SoC that captures an output must need no hold
beyond that edge.

The AXI4-Lite budgets (the ``s_axil_`` pins but ``s_axil_aresetn``, and ``irq``) count from the rising
edge of ``axil_clk`` at the block's pin, with which the fabric launches and samples them.

- An ``s_axil_`` input may change no earlier than that edge and must be settled no later than 941 ps
  after it. The fabric is clocked from the pin, so its clock delay from the pin to the launching register
  is part of the 941 ps, and the fabric must allow for it. The block keeps +16.6 ps of hold at FF on top
  of the 0 ps minimum.
- An output changes no earlier than its hold figure after the edge at the pin, which is +42.0 ps for the
  ``s_axil_`` outputs and +46.5 ps for ``irq`` at FF, on top of the SDC's 8 ps hold uncertainty. It is
  settled 941 ps before the next ``axil_clk`` edge at the pin, with the setup slack of the table to
  spare.
- A fabric register that captures an output must need no hold beyond the ``axil_clk`` edge at the pin
  plus the output's hold figure. Its clock delay from the pin and its hold time count against that
  figure, and the delay of the wire from the block's pin counts for it. The same clock delay adds to the
  941 ps for setup.

The data ports' figures are those of ``flow/worst_paths.sh`` on C4's two sign-off folders, and the scan
ports and resets come from the probe session. Hold does not depend on the grade, and both sign-off runs
give the same hold slacks.

.. list-table:: Ports in ``func``, run C4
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
     - +53.6
     - +194.6
     - +6.8
   * - ``s_axis_tready``
     - west
     - ``clk``
     - 376 ps
     - +96.9
     - +237.9
     - +98.0
   * - ``det_ready``
     - east
     - ``clk``
     - 423 ps
     - +110.3
     - +251.3
     - +11.7
   * - ``det_data``, ``det_valid``
     - east
     - ``clk``
     - 423 ps
     - +183.8
     - +324.8
     - +37.5
   * - ``s_axil_`` inputs
     - north
     - ``axil_clk`` pin
     - 941 ps
     - +241.0
     - +523.0
     - +16.6
   * - ``s_axil_`` outputs
     - north
     - ``axil_clk`` pin
     - 941 ps
     - +303.1
     - +585.1
     - +42.0
   * - ``irq``
     - north
     - ``axil_clk`` pin
     - 941 ps
     - +354.4
     - +636.4
     - +46.5
   * - ``scan_in``
     - south
     - ``clk``
     - 235 ps
     - +345.3
     - +486.3
     - +6.4
   * - ``scan_out``
     - south
     - ``clk``
     - 235 ps
     - +323.6
     - +464.6
     - +50.5
   * - ``rst_n``, ``s_axil_aresetn``
     - southwest, north
     - ``clk``
     - bound of one ``clk`` period
     - +470.8, +478.0
     - +611.8, +619.0
     - not checked

At 941 ps the ``clk`` ports gain 141 ps of setup slack and the AXI4-Lite ports 282 ps, since ``clk_axil``
and ``axil_clk`` have two ``clk`` periods. In ``func`` the scan ports keep 235 ps at both grades, and
``scan_en`` is held at 0 by case analysis.

In ``shift`` every port but ``scan_en`` has 2.5 ns each way against the 10 ns period, counted from the
mean ``clk`` arrival at the registers. ``axil_clk`` is a generated clock of ``clk`` there and has no
budget. The figures are those of the probe session on the sign-off folder of the 1.0625 GHz grade. Its
``rst_n`` bound (+2,171.7 ps) is the worst setup that ``flow/worst_paths.sh`` found in ``shift``, and the
worst hold there (+6.0 ps) lies inside the block. The ``shift`` constraints and slacks are the same in
both sign-off runs.

.. list-table:: Ports in ``shift``, run C4
   :header-rows: 1

   * - Ports
     - External delay
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - ``s_axis_`` inputs
     - 2.5 ns
     - +7,130.5
     - +6.5
   * - ``s_axis_tready``
     - 2.5 ns
     - +7,172.0
     - +98.4
   * - ``det_ready``
     - 2.5 ns
     - +7,234.2
     - +11.3
   * - ``det_data``, ``det_valid``
     - 2.5 ns
     - +7,305.9
     - +37.8
   * - ``s_axil_`` inputs
     - 2.5 ns
     - +7,035.9
     - +8.0
   * - ``s_axil_`` outputs
     - 2.5 ns
     - +7,190.0
     - +33.9
   * - ``irq``
     - 2.5 ns
     - +7,241.3
     - +38.4
   * - ``scan_in``
     - 2.5 ns
     - +7,281.2
     - +6.1
   * - ``scan_out``
     - 2.5 ns
     - +7,257.7
     - +50.9
   * - ``rst_n``, ``s_axil_aresetn``
     - bound of 2.5 ns
     - +2,171.7, +2,178.9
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

.. list-table:: Power of one instance, run C4
   :header-rows: 1

   * - Figure (mW)
     - 1.25 GHz
     - 1.0625 GHz
   * - total
     - 44.68
     - 38.13
   * - macros
     - 25.78
     - 22.03
   * - clock network
     - 5.77
     - 4.91
   * - sequential
     - 8.94
     - 7.60
   * - combinational
     - 4.19
     - 3.58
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

.. list-table:: Static drop, run C4
   :header-rows: 1

   * - Rail
     - 1.25 GHz
     - 1.0625 GHz
     - Worst place (um)
   * - ``VDD``
     - 6.50 mV (0.93%)
     - 5.53 mV (0.79%)
     - ``clkbuf_1_0_0_clknet_clock_gates_direct`` (67.878, 85.59)
   * - ``VSS``
     - 7.48 mV (1.07%)
     - 6.36 mV (0.91%)
     - ``clock_gates_deep_leaf_2`` (133.974, 93.96)

The worst drop, 7.48 mV at 1.25 GHz, is 59% of the block's 12.6 mV. The drop of the SoC grid from its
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
  from end to end is given in ``ifg_scan_chains.txt``, with the chain lengths. In run C4 the chains hold
  1,156 or 1,157 flops (9,252 in all), and chains 0, 1, 3 and 5 invert.
- The order of the flops is that of the ``SI`` connections in ``ifg.v``. Each chain runs north through
  the west half of its strip of the core and back south through the east half, and the clock tree stage
  then orders the flops within the chain so that those of one clock leaf follow each other. The second
  stage of a reset synchronizer always follows its first.

The scan shift check (``make check-scan``) shifts a pattern through every chain of the final netlist and
compares it at ``scan_out``. It passes on all eight chains of run C4.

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

The layout of run C4 has these weaknesses, which no sign-off check fails:

- Hold at FF has 6.0 ps of margin in ``func`` and in ``shift`` (``u_rank_network/list_bins[31]`` to
  ``u_rank_network/up_bins[64]`` in both), 1.0 ps above the 5 ps kept for flat timing at the parent.
  Timing of the block inside a larger design, with its views or flat, can read a few picoseconds worse.
  The ports keep at least 6.4 ps in ``func`` and 6.1 ps in ``shift``, both on ``scan_in``.
- At 1.25 GHz setup at SS has 14.8 ps of margin inside the block, from ``u_stream_in/beat_valid`` to the
  clock gate of bank 0's low SRAM (``u_spectrum_buffer/u_bank0/u_low_gate``). Every port has more than
  50 ps at that grade.
- ``clk`` skew with the SRAMs is 70.8 ps at SS, 9.2 ps under the 80 ps target.
- The SRAM power and so the block's total rest on the kit's typical-only SRAM views and on the macro
  powers of the specification's limits.
- The timing models hold the figures of an ideal ``clk`` edge, 5.1 ps early at SS (see "Timing models").
- Sign-off's DRC deck runs on a sample of the die's windows (75 of 374 windows), not on the whole die.
- With several corners loaded in one OpenSTA session, ``clk_axil`` takes the other corner's latency up to
  its gate, so paths between ``clk`` and ``clk_axil`` can show hold misses that a session of one corner
  does not show (*Clock tree and routing runs*, section "SRAM clocks and hold (T6, T7)"). The block is
  therefore best timed one corner a session.
