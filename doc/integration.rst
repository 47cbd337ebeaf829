Integration notes for the spectral interference gate
====================================================

The block ``ifg`` is one flat hard macro on ASAP7 that gates foreign-chirp interference out of the beat
spectra of 64 channels and sends range and velocity detections. The receiver SoC carries two instances,
each serving 64 of the sensor's 128 channels. Each instance numbers its channels 0 to 63, and the
fallback median never reaches across instances, so channel 0 and channel 63 of an instance have one
neighbour each. Behaviour at the ports and registers is specified in *Interface of the spectral
interference gate*, and the design in *Specification of the spectral interference gate*.

Release 2.0 candidate at two grades
-----------------------------------

Release 2.0 runs the same block at 1.25 GHz (``clk`` 800 ps, ``clk_axil`` 1.6 ns) or at 1.0625 GHz
(941 ps, 1.882 ns) from one layout, on release 1.2's outline and pin file. Its first full layout (run C2)
is signed off at both grades, but the release is not made yet (*Releases of the spectral interference
gate*, "Release 2.0"), so the sections after this one still describe release 1.2. A parent at either
grade reads the same Liberty, LEF, netlist, SPEF and GDS, and the hand-off SDC of its grade
(``ifg_func_1250mhz.sdc`` or ``ifg_func_1062mhz.sdc``) with ``ifg_shift.sdc``. The port budgets are the
same in ps at both grades (376 ps on ``s_axis_``, 423 ps on ``det_``, 941 ps on ``s_axil_`` and ``irq``).

Clock figures of C2 by ``make check-clock`` with sign-off's extraction (they do not depend on the grade):

.. list-table::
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
   * - ``clk`` mean arrival at the registers (sign-off)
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

Port slacks of C2 (``flow/worst_paths.sh``), setup at SS and hold at FF:

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup at 800 ps (ps)
     - Setup at 941 ps (ps)
     - Hold at FF (ps)
   * - ``s_axis_`` inputs, outputs
     - +61.9, +73.2
     - +202.9, +214.2
     - +5.6, +98.3
   * - ``det_`` inputs, outputs
     - +113.5, +180.4
     - +254.5, +321.4
     - +11.3, +37.8
   * - ``s_axil_`` inputs, outputs
     - +235.6, +307.4
     - +517.6, +589.4
     - +9.1, +46.3
   * - ``irq``
     - +359.4
     - +641.4
     - +52.2

Power at TT on the workload run is 44.67 mW at 1.25 GHz and 38.12 mW at 1.0625 GHz (macros 25.78 and
22.03 mW, clock network 5.75 and 4.89 mW). The static drop is 0.94% on ``VDD`` and 1.06% on ``VSS`` at
1.25 GHz, and 0.80% and 0.90% at 1.0625 GHz. Every SRAM figure rests on the kit's typical-only views.

Release 1.2
-----------

The outline is 216.648 by 162.540 um. The final layout of release 1.2 holds 44,296 placed standard
cells (7,010.5 um2) and seven SRAM macros (9,123.192 um2). Every figure of the final layout in these
notes comes from run S11 (``make signoff`` from a clean checkout of commit 1ab03a1) and the views that
``make views`` wrote from it, unless the text names an earlier release.

Release 1.2 replaces release 1.1 without a change in the parent. Its function, outline, pin positions
and pin order are release 1.1's (``make check-lef-pins``), and every view is new, since the layout was
built again from the RTL: each SRAM's clock and several register groups are gated, which brings the
power at TT on the workload run from 49.53 to 37.49 mW, and the ``axil_clk`` output leaves about 45 ps
after the registers' mean arrival, against about 30 ps before (*Releases of the spectral interference
gate*, "Release 1.2").

Release 1.1 is the same layout after a functional ECO (run E1, signed off in run S6; *Release 1.1* in
``runs/``). It adds one rule: a chirp's widest plateau is its track measurement only while the chirp's
new learning bit is 0, and the RTL keeps that rule in later releases. The cells of release 1.1 and
their places, its pins and its outline are release 1.0.1's; one input pin moved to another net, and the
router changed the wires of that net, the net it left and a few segments of six clock nets. Its figures
are release 1.0.1's unless this section says otherwise:

- hold at FF in ``shift`` +1.9 ps (1.0.1: +1.4), at SS +23.2 and TT +8.8 (+22.3 and +8.4);
- setup at TT +235.5 ps and at FF +286.0 (+234.0 and +286.7), at SS +9.6 as before;
- ``clk_axil`` insertion at SS 222.9 ps (223.0).

At the release commit 867d136, ``make views`` writes release 1.1's views to
``build/flow/views/base-1.1/``, in the same files and by the same steps as the table below
(*Releases of the spectral interference gate*, "Building a release again"). The LEF is equal to
release 1.0.1's. The netlist differs in one connection (pin B1 of ``u_track_update/_3572_`` on
``u_track_update/_1772_`` in place of ``chirp_wide``), the GDS and SPEF in the wires above, and the
timing models and hand-off SDCs in their figures, by the amounts above or less.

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
       arcs. There is no model of ``shift``.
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
   * - ``ifg_func.sdc``, ``ifg_shift.sdc``
     - SS, TT and FF together
     - release 2.0 writes ``ifg_func_1250mhz.sdc`` and ``ifg_func_1062mhz.sdc`` in place of ``ifg_func.sdc``,
       one for each grade. The constraints of each mode, written by ``flow/handoff_sdc.tcl`` from the final database and
       its SPEFs, one OpenROAD session a corner. The flow's own SDCs find their reference registers
       through a procedure of the sign-off installation, so the hand-off files give every port budget
       as a plain figure against a named reference pin. The header states the clock arrivals at SS,
       TT and FF that those figures assume, and the file adds ``set_units`` (ps, fF) and on-chip
       variation. In ``shift`` the file holds the constant of ``scan_en`` on the pins beyond its
       buffers, since the kit's clock-gate Liberty passes no rising edge with its test enable high. Recovery, removal and clock gating checks are
       settings of the timer and are not in the file.
   * - ``ifg_scan_chains.txt``
     -
     - one line per chain, written by ``signoff/checks/scan_chains.tcl`` from the final database: the
       chain number, its length in flops, and 1 if it inverts from ``scan_in`` to ``scan_out``
   * - ``flow/ifg.pins``
     -
     - kept in the repository: each pin's edge and its order along the edge, from which
       ``flow/floorplan.tcl`` places the pins

Timing models
~~~~~~~~~~~~~

The models are written from the ``func`` constraints without their driving cells, output loads and port
delays, so that the parent's drivers and loads are not counted twice. Every arc is related to ``clk``.
The edges of ``clk_axil`` are edges 1, 2 and 5 of ``clk``, so both generated clocks are deleted in the
session, and ``clk`` then reaches the register file and ``axil_clk`` through the clock gate with the
same latency. ``flow/timing_model_edit.tcl`` edits what ``write_timing_model`` writes, in the same
session:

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
pin (an edge of 12.9 ps at SS and 7.2 ps at FF), every clock arrival inside the block is later than the
model says, by 5.0 ps at SS, 3.3 ps at TT and 2.5 ps at FF at the first trunk buffer (measured on release 1.0.1's
layout, run S5, and not again on release 1.2's), so hold of the
inputs and setup of the outputs read that much better through the model than flat. A parent with a
slower edge at the pin must allow more.

The ports beyond the data interfaces are carried as follows.

- ``rst_n`` and ``s_axil_aresetn`` have setup arcs to ``clk`` and no hold arc, from the bound on their
  path to the first synchronizer stage. The pins are asynchronous, so the parent needs no timing
  relation to ``clk`` for them (see "Resets" below) and may declare its paths to them false.
- ``scan_in`` and ``scan_out`` have the arcs of ``func``. In ``shift`` the parent uses the same arcs under
  its own shift constraints (``scan_en`` at 1, ``clk`` at 100 MHz). Flat timing in ``shift`` agreed with
  them within 0.02 ps in views run V1, and 6 of the 16 arcs of each kind had no path there, so they
  only add checks. The model has no other shift arcs.
- ``scan_en`` has no arc. It is held at 0 in ``func`` and at 1 in ``shift``, and neither the block's
  sign-off nor the model times a change of it. The parent must set it by case analysis in each mode and
  change it only while ``clk`` is stopped.

``axil_clk`` is an output of the model, not a clock. A parent that clocks the fabric from it defines a
generated clock of ``clk`` with edges 1, 2 and 5 on the instance's ``axil_clk`` pin, with the source
latency of the clock table below (``set_clock_latency -source -early`` and ``-late``), because the
model's arc from ``clk`` is a clock-to-output arc and not a clock path. The model relates the
AXI4-Lite arcs to every ``clk`` edge, while the block launches and captures them only on ``clk_axil``
edges, so the parent gives its paths through the ``s_axil_`` pins and ``irq`` a multicycle of two ``clk``
periods for setup and one for hold. Without it, an output path of the fabric has one ``clk`` period less
the model's clock-to-output delay, far less than its 941 ps. We have not timed a parent in either way.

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

``clk`` (941 ps, 1.0625 GHz) enters at the southwest corner. Both modes' constraints drive it with a
``BUFx8_ASAP7_75t_L``, and the figures below assume that driver at the pin. A weaker driver, or spine wire
between the last SoC buffer and the pin, slows the edge and adds to the insertion delay.

The block makes ``clk_axil`` with a clock gate that passes every second rising edge of ``clk``, so it has
a period of 1882 ps and is high for 470.5 ps. A buffer on the register file's clock leaf copies it to the
output ``axil_clk``. The clock tree stage delays that buffer until its edge leaves about 30 ps after the
mean arrival at the ungated ``clk`` registers, as estimated at SS after placement. From release 1.2 the
target is 45 ps, since 30 ps left 2.9 ps of hold at FF on the ``axil_clk`` output in ``shift``, which
times it as data. Both clocks come from
the one ``clk`` pin and are synchronous. The block has no asynchronous clock domain.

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
included, and the skew is given again with the seven SRAMs, whose clock pins sit behind their own
gates on a branch of their own from release 1.2. The reference register is
the one nearest the mean register arrival, and the port budgets count from its clock arrival (taken
midway between early and late). The ``axil_clk`` row is the delay from the ``clk`` pin to a rising edge at the ``axil_clk`` pin,
early and late, without derates and with an ideal edge at ``clk``, in flat timing of the final netlist
with sign-off's extraction, as ``make check-views`` prints it. The timing model of each corner carries
the late figure within 0.06 ps (304.91 ps at SS, 240.77 ps at TT, 206.42 ps at FF). With the SDC's
driver and derates, views run V1 on the layout of release 1.0 read 247.6 to 286.7 ps at SS, 198.1 to
229.1 ps at TT and 172.2 to 198.8 ps at FF.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - SS
     - TT
     - FF
   * - ``clk`` insertion
     - 282.7
     - 227.7
     - 199.4
   * - ``clk`` skew, registers
     - 62.9
     - 51.3
     - 45.9
   * - ``clk`` skew, registers and SRAMs
     - 71.5
     - 57.0
     - 49.5
   * - ``clk`` mean arrival at the registers
     - 241.8
     - 195.2
     - 171.6
   * - ``clk_axil`` insertion
     - 237.1
     - 189.6
     - 164.6
   * - ``clk_axil`` skew
     - 17.3
     - 13.2
     - 11.1
   * - ``clk_axil`` mean arrival at the registers
     - 227.8
     - 182.4
     - 158.6
   * - ``axil_clk`` pin, early and late
     - 292.5, 305.0
     - 231.6, 240.8
     - 198.7, 206.4

The hand-off SDCs of release 1.2 name their reference pins at ``u_rank_network/list_values[19]$_SDFF_PP0_``
(``u_rank_network/list_values[0]$_SDFF_PP0_`` for the reset inputs) for ``clk`` and
``u_axil_regs/cfg_guard[6]$_SDFF_PP0_`` for ``clk_axil``, the registers whose arrivals come nearest those
of sign-off's reference registers. The limits are 350 ps of insertion on ``clk``,
420 ps on ``clk_axil`` and 80 ps of skew at every corner.

For balancing the SoC tree, ``clk`` is a sink with the insertion delay of the table, which the Liberty
views carry on the ``clk`` pin. SoC registers that exchange data with the block should see their clock
edge when the block's reference register does, because the budgets below count from that arrival.

Port budgets
------------

Every interface is registered at the block's pins on both sides of its handshake, and no port path passes
through an SRAM. The external delay is what the SoC may use outside the block, each way. Its minimum is
0 ps on every port, so a signal may change no earlier than the clock edge at the reference register, and
a register of the SoC that captures an output must need no hold beyond that edge. Inputs are timed with a
``BUFx4_ASAP7_75t_L`` driver and outputs with a 5 fF load, and a heavier load at the SoC must be buffered
outside the block. The slack is the block's own margin on top of the budget.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - External delay
     - Setup slack at SS (ps)
     - Hold slack at FF (ps)
   * - ``s_axis_`` inputs (from the FFT block, which abuts)
     - west
     - ``clk``
     - 376 ps
     - 130.4
     - 10.8
   * - ``s_axis_tready``
     - west
     - ``clk``
     - 376 ps
     - 225.6
     - 113.1
   * - ``det_ready``
     - east
     - ``clk``
     - 423 ps
     - 228.5
     - 16.9
   * - ``det_data``, ``det_valid``
     - east
     - ``clk``
     - 423 ps
     - 328.7
     - 34.8
   * - ``s_axil_`` inputs
     - north
     - ``clk_axil``
     - 941 ps
     - 502.2
     - 12.2
   * - ``s_axil_`` outputs, ``irq``
     - north
     - ``clk_axil``
     - 941 ps
     - 596.2
     - 44.9
   * - ``scan_en``, ``scan_in``, ``scan_out`` in ``shift``
     - south
     - ``clk``
     - 2.5 ns
     - 2,169.7 (worst of the mode)
     - 6.0 (worst of the mode)

The AXI4-Lite budgets count from ``clk_axil`` at its reference register, while the fabric is clocked from
``axil_clk``. The delay from the ``axil_clk`` pin to the fabric's registers is therefore part of the
941 ps each way. In ``func`` the scan ports keep 235 ps, a quarter of the period, and ``scan_en`` is held
at 0 by case analysis.

Resets
------

Both resets are active low and asynchronous at the pins. Each enters a two-flop synchronizer on ``clk``,
and every register behind it is reset synchronously, so ``clk`` must run while a reset is asserted. The
constraints bound each pin's path to its first stage (941 ps in ``func``, 2.5 ns in ``shift``) and check
no hold on it, so the SoC needs no timing relation between either pin and ``clk``.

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
- The ``s_axil_`` ready and valid outputs are low no later than the fourth ``clk`` edge after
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

Of the SoC's static drop budget the block takes at most 2% per rail, 12.6 mV of the slow corner's
0.63 V, with ideal supplies at its M9 pins. The final layout drops 1.04% on
``VDD`` and 0.73% on ``VSS``. The drop of the SoC grid from its supply to those
pins adds to the block's and must fit in the rest of the SoC budget, with the current of both instances.
One instance draws 37.49 mW at TT on the workload run (release 1.1: 49.53 mW), of which sign-off
gives the SRAMs 22.07 mW from their typical-only views. The drop is computed with the cell power of the
workload run and the SRAM powers of the specification's limits below.

.. list-table::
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

- Shift is ``scan_en`` at 1 with ``clk`` at up to 100 MHz. Every clock gate then passes ``clk``, and
  every register, those of the register file included, shifts on ``clk``. The reset pins act on no
  register while ``scan_en`` is 1, since every reset is synchronous.
- Capture is ``scan_en`` at 0, under the ``func`` constraints. No capture mode has its own constraints,
  and no test patterns were generated.
- ``scan_en`` must be 0 in functional operation.
- Every scan flop (SDFH) has only a QN output, so the data inverts at each flop. Whether a chain inverts
  from end to end is given in ``ifg_scan_chains.txt``, with the chain lengths, 1,129 to 1,131 flops in the final layout (chains 3, 5 and 7 do not invert,
  the others do).
- The order of the flops is that of the ``SI`` connections in ``ifg.v``. Each chain runs north through
  the west half of its strip of the core and back south through the east half, and the clock tree stage
  then orders the flops within the chain so that those of one clock leaf follow each other. The second
  stage of a reset synchronizer always follows its first.

The scan shift check (``make check-scan``) shifts a pattern through every chain of the final netlist and
compares it at ``scan_out``: it passes on all eight chains of the final layout (``make check-scan`` in run S11).

What rests on the SRAM views
----------------------------

The SRAMs have typical-only Liberty views (218 ps from clock to output, 50 ps setup and hold), which are
used at every corner with a 10% derate. These figures rest on them and are estimates:

- setup and hold slack on every path into or out of an SRAM,
- the insertion and skew of ``clk``, which include the seven SRAM clock pins with the capacitance of
  their typical views (these pins are timed to arrive ahead of their registers),
- the total power, of which the SRAMs' part is their Liberty figure,
- the static drop, which rests on the SRAM powers assumed in the table above.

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
- Releases 1.0 and 1.0.1 only: plateaus measured while the learning bit is set still form tracks,
  which can mask targets for up to three pixels after the floor has converged. From release 1.1 on,
  such a plateau is no track measurement.

The layout has these weaknesses, which no sign-off check fails:

- Hold at FF has 6.0 ps of margin in both modes (releases 1.0.1 and 1.1: 5.8 ps in ``func`` and 1.4
  and 1.9 ps in ``shift``), 1 ps above the 5 ps kept for flat timing at the parent. Timing of the block
  inside a larger design, with its views or flat, can read a few picoseconds worse.
- ``clk`` skew with the SRAMs is 71.5 ps at SS, 8.5 ps under the 80 ps target.
- The SRAM power and so the block's total rest on the kit's typical-only SRAM views, which charge the
  clock pin on each edge; release 1.2's saving is what they charge for the edges that its gates stop.
- The timing models hold the figures of an ideal ``clk`` edge (see "Timing models").
- Sign-off holds register clock pins to 60 ps of slew and does not count a clock gate's clock pin. Our
  own clock check holds gates and SRAMs to the same 60 ps (53.7 ps and 34.3 ps at TT).
- Sign-off's DRC deck runs on a sample of the die's windows (75 of 374 windows), not on
  the whole die.
- With several corners loaded in one OpenSTA session, ``clk_axil`` takes the other corner's latency up to
  its gate, so paths between ``clk`` and ``clk_axil`` can show hold misses that a session of one corner
  does not show (*Clock tree and routing runs*, section "SRAM clocks and hold (T6, T7)"). The block is
  therefore best timed one corner a session.
