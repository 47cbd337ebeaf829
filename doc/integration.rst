Integration notes for the spectral interference gate
====================================================

The block ``ifg`` is one flat hard macro on ASAP7 that gates foreign-chirp interference out of the beat
spectra of 64 channels and sends range and velocity detections. The receiver SoC carries two instances,
each serving 64 of the sensor's 128 channels. Each instance numbers its channels 0 to 63, and the
fallback median never reaches across instances, so channel 0 and channel 63 of an instance have one
neighbour each. Behaviour at the ports and registers is specified in *Interface of the spectral
interference gate*, and the design in *Specification of the spectral interference gate*.

Hand-off views
--------------

``make views`` writes the views of the final layout to ``build/flow/views/base/``. Each Liberty view
is written in an OpenROAD session that has only its own corner loaded, from the ``func`` constraints
without their driving cells, so that the parent's drivers are not counted twice.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``ifg.gds``
     - the routed block; the SRAMs are black boxes to be merged from their own layout
   * - ``ifg.lef``
     - abstract with the outline, signal pins on their edges, the M9 supply straps as pins, and
       obstructions over the occupied layers
   * - ``ifg_SS.lib``, ``ifg_TT.lib``, ``ifg_FF.lib``
     - timing models at SS (0.63 V, 100 C), TT and FF (0.77 V, 0 C), with extracted parasitics
   * - ``ifg.v``
     - the final netlist, scan inserted, without fill and tap cells
   * - ``ifg_SS.spef``, ``ifg_TT.spef``, ``ifg_FF.spef``
     - parasitics extracted from the final layout by the sign-off extraction (one set of RC rules)
   * - ``ifg_func.sdc``, ``ifg_shift.sdc``
     - the constraints of each mode
   * - ``ifg_scan_chains.txt``
     - for each of the eight chains, its length in flops and whether it inverts (1) from ``scan_in`` to
       ``scan_out``
   * - ``flow/ifg.pins``
     - each pin's edge and its order along the edge, for the blocks that abut

The SRAM macros have typical-only Liberty views, which sign-off derates by 10%. Internal paths through
them are therefore estimates, but no port path passes through a macro, because every port is registered
at the pins.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - Period
     - Notes
   * - ``clk``
     - in
     - 941 ps (1.0625 GHz)
     - at the southwest corner, where the SoC spine ends, timed with a ``BUFx8_ASAP7_75t_L`` driver
   * - ``axil_clk``
     - out
     - 1882 ps
     - the block's AXI4-Lite clock, every second rising edge of ``clk``, high for half a ``clk`` period

The fabric must clock its AXI4-Lite master from ``axil_clk`` and sample and drive the ``s_axil_``
signals on its rising edges. Inside the block the ``s_axil_`` budgets are timed against ``clk_axil``,
whose edges leave on ``axil_clk`` from a buffer beside the register file, close to the north pins.
``axil_clk`` is synchronous to ``clk`` and stops during a joint reset. In ``shift`` mode it follows
``clk``.

Resets
------

Both resets are active low and asynchronous at the pins, and each is synchronized inside the block.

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
- ``s_axis_tready`` and ``det_valid`` fall from the second ``clk`` edge after ``rst_n`` falls and stay
  low through the sweep. A word shown on ``det_data`` is then withdrawn without a handshake, so the
  receiver of the detections must be reset with ``rst_n`` or accept the loss. A stream cut in mid-pixel
  realigns by itself through the framing rule.
- The ``s_axil_`` ready and valid outputs are low from the second ``clk`` edge after ``s_axil_aresetn``
  falls until the register file is out of reset, even while ``axil_clk`` is stopped.

What each reset does alone and together is given in *Interface of the spectral interference gate*,
section "Resets".

Port budgets
------------

Every interface is registered at the block's pins on both sides of its handshake. The budgets are the
external delays that the SoC may use, each way.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Clock
     - External delay
   * - ``s_axis_`` (from the FFT block, which abuts)
     - west
     - ``clk``
     - 376 ps
   * - ``det_``
     - east
     - ``clk``
     - 423 ps
   * - ``s_axil_``, ``irq``
     - north
     - ``axil_clk``
     - 941 ps
   * - ``scan_``
     - south
     - ``clk`` in ``shift``
     - 2.5 ns

Inputs are timed with a ``BUFx4_ASAP7_75t_L`` driver and outputs with a 5 fF load. A heavier load at the
SoC must be buffered outside the block.

Pins and power
--------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - west
     - ``s_axis_`` (266), beside the logic band, below the macros
   * - east
     - ``det_`` (66), beside the logic band
   * - north
     - ``s_axil_`` with ``s_axil_aresetn``, ``irq`` and ``axil_clk`` (101), over the gap between the
       spectrum banks near the middle of the edge
   * - south
     - ``clk`` and ``rst_n`` at the southwest corner, then ``scan_en``, ``scan_in[7:0]`` and
       ``scan_out[7:0]``

Signals use M1 to M7. The supply pins (``VDD`` and ``VSS``) are the block's vertical M9 straps, and M8
and M9 carry its own grid, so the SoC connects its grid to the M9 straps and routes no signal over the
block.

The block's static drop limit is 2% of 0.63 V (12.6 mV) per rail, taken with the M9 pins as ideal
supplies. The SoC grid's own drop to those pins adds to it and must be budgeted at the SoC level. The
drop is computed with these SRAM powers and the cell power of the workload run.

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

The block has full scan in eight chains, from ``scan_in[i]`` to ``scan_out[i]``, balanced in length and
stitched by location. ``scan_en`` must be 0 in functional operation. While it is 1, every clock gate
passes ``clk`` and every register shifts on ``clk``, at up to 100 MHz. The chains and their order are
given in the scan-inserted netlist.
