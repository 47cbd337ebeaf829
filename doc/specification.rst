Specification of the spectral interference gate
===============================================

The block ``ifg`` takes beat spectra for 64 channels from the FFT block, learns a noise floor for each
channel and sub-band, finds the wide plateaus that a foreign chirp leaves, tracks them from pixel to
pixel, masks them, and sends the strongest remaining peaks as range and velocity detections. It is
hardened on ASAP7 as one flat macro at 1.0625 GHz, with about 50,000 placed standard cells and seven
SRAM macros. The receiver SoC carries two instances, each serving 64 of the sensor's 128 channels.

What is seen at the ports and registers is specified bit for bit in *Interface of the spectral
interference gate*. Where this note and that one differ, the interface holds.

Data flow
---------

A pixel is 256 beats of 16 bins for one channel, the up-chirp in beats 0 to 127 and the down-chirp in
beats 128 to 255. We process each pixel in two passes over one bank of the spectrum buffer, so that a
pixel is masked with the tracks that it has just updated.

- Stream pass (256 cycles). Each accepted beat is written to the pixel's bank, its excess over the
  detection threshold is compared with its sub-band floor, and the hot bits are fed to the 17-bin
  window count and the plateau edge finder. The sub-band sums for the floor update are accumulated at
  the same time.
- Track window (32 cycles). After beat 255, ``s_axis_tready`` is low for exactly 32 cycles. The
  detector is flushed, the learning bits and sub-band flags are settled, the floors and both tracks of
  the channel are updated and written, and the pixel's mask bands are written into its bank context.
- Mask pass (256 cycles). The bank is read one beat a cycle. Masked bins are dropped, unmasked local
  maxima above the peak threshold go through the 16-lane compare-exchange network, and the strongest
  ``PEAKS`` of each chirp are kept. The next pixel streams into the other bank at the same time.
- Back end (32 cycles). Up and down peaks are paired, or the fallback median is formed, the history is
  written, and the detection words enter the FIFO.

The schedule below holds with ``s_axis_tvalid`` and ``det_ready`` always high. Cycles count from the
acceptance of beat 0 of pixel N, which is held in bank X.

.. list-table::
   :header-rows: 1

   * - Cycles
     - Front end
     - Back end
   * - 0 to 255
     - stream pass of N into bank X
     - mask pass of N-1 from bank Y
   * - 256 to 287
     - track window of N
     - back end of N-1
   * - 288 to 543
     - stream pass of N+1 into bank Y
     - mask pass of N from bank X
   * - 544 to 575
     - track window of N+1
     - back end of N

Floor word 0 can only be read once beat 0 has given the channel, so the detector runs a few cycles
behind the input and is flushed at the start of the track window. The track window was budgeted as
follows. The up-chirp's plateau and flags are known from about cycle 140, so only the down-chirp's part
of the first step is on the critical path.

.. list-table::
   :header-rows: 1

   * - Cycles
     - Step
   * - 256 to 263
     - detector flush, widest plateau of the down-chirp, learning bits, sub-band flags
   * - 264 to 271
     - floor update, four floor writes, seeded bit
   * - 264 to 275
     - alpha-beta update of both tracks, two track writes (the pixel is finished on the second)
   * - 276 to 279
     - mask bands widened by the guard and clamped, written into bank X's context
   * - 280 to 287
     - spare

As built, the steps fall in a different order, and every write stays inside the 32-cycle window.

.. list-table::
   :header-rows: 1

   * - Cycles
     - Event
   * - 270 and 271
     - two track writes (the pixel is finished on the second)
   * - from 271
     - bank X's context valid
   * - 272 to 278
     - four floor writes

The back end of N is budgeted from the last bank read request at cycle 543.

.. list-table::
   :header-rows: 1

   * - Cycles
     - Step
   * - 544 to 545
     - read data of beat 255 registered beside the macros
   * - 546 to 547
     - mask, local maximum and peak threshold on the last beat
   * - 548 to 557
     - lane sort of the last beat, one compare-exchange layer a cycle
   * - 558
     - merge into the strongest list
   * - 559 to 566
     - pair compares (two cycles), then one up peak a cycle (``PEAKS`` up to 6), or the fallback median
   * - 567 to 570
     - last word into the detection FIFO, four history writes
   * - 571 to 572
     - last word registered onto ``det_data``
   * - 573 to 575
     - spare

Each bank carries a context with its pixel: the channel, the peak threshold and Doppler window taken at
beat 0, and four mask bands (track and plateau band of each chirp, each as valid bit, high edge and low
edge, already widened and clamped). The front end keeps its own copy of ``DET_THRESHOLD``,
``FLOOR_SHIFT``, ``WINDOW`` and ``GUARD`` from beat 0, which it needs only until the end of the track
window. So a pixel that waits behind ``det_ready`` keeps its own channel, bands and settings.

Back-pressure is handled by three start conditions:

- a stream pass starts only into a free bank, and a bank is freed when its mask pass has issued its last
  read,
- a mask pass starts only when its bank's context is complete, the previous pixel's back end has written
  its history, and the detection FIFO has room for ``max(PEAKS, 4)`` words,
- the track window never waits, because it works on the bank that its own stream pass has just filled.

A low ``det_ready`` therefore stops the mask passes, then the banks fill, and ``s_axis_tready`` falls. No
word is lost and pixels leave in order.

A framing error ends the pixel's stream pass. Its bank is released without a context and no track window
follows, so a dropped pixel writes nothing to the floor, track or history memories and changes no
seeded bit.

Units
-----

Each unit is one module in one file.

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - ``ifg``
     - top level, wiring only
   * - ``ifg_stream_in``
     - input register, pixel framing with ``tuser`` checks against registered expectations, drop after
       a framing error, hold-off
   * - ``ifg_noise_floor``
     - floor SRAM, seeded bits, sub-band sums, floor update with truncation and saturation, skip for
       flagged sub-bands
   * - ``ifg_chirp_detector``
     - compare of each bin's excess over the threshold with the floor, 17-bin window count across lane
       and beat boundaries and stopped at the chirp edges, plateau edges, widest plateau, sub-band flags
   * - ``ifg_track_update``
     - track SRAM, learning bits, alpha-beta update with gains 1/2 and 1/4, mask bands
   * - ``ifg_spectrum_buffer``
     - two banks of two 256x128 SRAMs each, bank ownership and contexts
   * - ``ifg_peak_mask``
     - mask and guard, masked count per chirp, local maxima, peak threshold
   * - ``ifg_rank_network``
     - 16-lane compare-exchange network and the running strongest-``PEAKS`` list per chirp, ties to the
       lower bin
   * - ``ifg_pair_select``
     - pairing within the Doppler window by closest value, fallback median from the history SRAM
   * - ``ifg_detection_out``
     - detection FIFO and output skid buffer
   * - ``ifg_axil_regs``
     - AXI4-Lite slave, configuration, status counters and sticky bits on ``clk``, interrupt
   * - ``ifg_clock_divider``
     - phase register and gate for ``clk_axil``, forwarded ``axil_clk``, stretched register-file reset,
       port hold
   * - ``ifg_reset_sync``, ``ifg_clock_gate``
     - wrappers for the reset synchronizers and clock gates
   * - ``ifg_sram_floor``, ``ifg_sram_spectrum``, ``ifg_sram_track``, ``ifg_sram_history``
     - SRAM wrappers, each macro clocked through its own gate only in cycles that select it, read data
       registered beside the macro behind a gate and valid two cycles after the request

``PEAKS`` (peaks kept per chirp) is accepted from 3 to 6, and the design sets it to 6. At 4 the placed
design held 37,683 cells, and 6, the largest accepted value, gives 42,467, nearest the planned 50,000.
Throughput does not depend on it.

Register groups that load a few times per pixel (sub-band means and floor words, bank contexts, track
registers, history entries of the fallback, FIFO entries, the SRAM wrappers' read data) are clock-gated
through ``ifg_clock_gate`` with ``test_enable`` on ``scan_en``. Each SRAM macro's clock passes a gate
of its own, enabled by the wrapper's request, so that a macro sees an edge only in a cycle that
selects it (*SRAM clock gating*).

Memories
--------

All macros are single-port, with ``clk``, ``ce_in``, ``we_in``, ``addr_in``, ``wd_in`` and ``rd_out``.
Every signal pin is on the macro's west edge (in ``R0``) in M4, read data in the lower part of the
edge, write data above it and address and controls at the top. Each macro has horizontal M4 supply rails across its
whole width and obstructs M1 to M4.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Words x bits
     - Pin pitch (um)
     - Address
   * - floor
     - ``fakeram7_256x256``
     - 33.25 x 84.0
     - 256 x 256
     - 0.144
     - ``4*channel + group``
   * - spectrum bank 0 and 1, two macros each
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - 256 x 128
     - 0.288
     - beat of the pixel, 0 to 255
   * - track
     - ``fakeram7_128x64``
     - 16.72 x 21.6
     - 128 x 64
     - 0.144
     - ``2*channel + track``
   * - history
     - ``fakeram7_256x32``
     - 8.36 x 42.0
     - 256 x 32
     - 0.528
     - ``4*channel + slot``

A floor word holds 16 sub-band floors. Bits ``16*i+15:16*i`` of word ``4*c + g`` are the floor of
sub-band ``16*g + i`` of channel ``c``, so groups 0 and 1 belong to the up-chirp and groups 2 and 3 to
the down-chirp. A bank word is one beat as received, lanes 0 to 7 (``tdata[127:0]``) in the west macro
of the bank and lanes 8 to 15 in the east macro. Track 0 follows the up-chirp and track 1 the down-chirp.

.. list-table::
   :header-rows: 1

   * - Track bits
     - Field
   * - ``10:0``
     - ``lo``
   * - ``21:11``
     - ``hi``
   * - ``29:22``
     - ``d``, two's complement
   * - ``31:30``
     - ``q``
   * - ``32``
     - learning bit of the track's chirp
   * - ``63:33``
     - 0

.. list-table::
   :header-rows: 1

   * - History bits
     - Field
   * - ``10:0``
     - up bin
   * - ``21:11``
     - down bin
   * - ``30:22``
     - magnitude in Q8.1 (magnitude bits 15:7)
   * - ``31``
     - valid

Each pixel makes these accesses.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Reads
     - Writes
   * - floor
     - 4 in the stream pass, word 0 at beat 0 and word ``g`` ahead of beat ``64*g``
     - 4 in the track window
   * - track
     - 2 at beat 0
     - 2 in the track window
   * - spectrum bank
     - 256 in the mask pass
     - 256 in the stream pass
   * - history
     - up to 12 in the mask pass (four slots of the channel and of each neighbour that exists)
     - 4 in the back end

The order of a write and a read of the same word by adjacent pixels is fixed by the schedule and the
start conditions, as *Interface of the spectral interference gate*, section "Order on shared memories",
requires.

- Floor and track words of pixel N are written in its track window, which ends before beat 0 of N+1 can
  be accepted. N+1 reads them from its beat 0 on, so it always sees N's words. Back-pressure only widens
  the gap, because the track window never waits.
- History words of pixel N are written by its back end before the mask pass of N+1 starts, and N+1
  makes its history reads in its mask pass. A fallback pixel reads its own channel's slots in its mask
  pass, before its own back end writes them.
- A spectrum bank is written by the stream pass of N and read by its mask pass. It is released after the
  mask pass has issued its last read, and only then does N+2 write into it.
- No macro ever gets two requests in one cycle. The floor and track reads of one pixel and the writes of
  the previous one fall in different parts of the front end, and the history reads and writes fall in
  different parts of the back end.

After the core reset the block clears the track and history SRAMs in a 256-cycle sweep (addresses 0 to
255 in the history, 0 to 127 in the track) with ``s_axis_tready`` low, and clears the 64 seeded bits.
The floors are never reset. Their words are unknown after power-up, so the detector forces every hot
bit to 0 in a seeding pixel, and the floor update takes the old floor as 0 and the shift as 0, which
gives the mean. No unknown value then reaches the window count or a floor write (``make seeding``).

The Liberty views of the macros are typical only, with 218 ps from clock to output and 50 ps setup and
hold. Sign-off adds a 10% derate to them, so timing through a macro is an estimate until real corner
models exist.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Use
   * - ``clk``
     - port ``clk``, southwest corner
     - 941 ps
     - everything but the register file
   * - ``clk_axil``
     - ``ifg_clock_gate`` in ``ifg_clock_divider``, passing every second rising edge of ``clk``
     - 1882 ps
     - AXI4-Lite slave and register file
   * - ``axil_clk``
     - output port, a buffered copy of ``clk_axil``
     - 1882 ps
     - forwarded to the fabric, which samples and drives ``s_axil_`` on its rising edges

A phase register on ``clk`` toggles every cycle and enables the gate. ``clk_axil`` is a generated clock on
the gate output with edges 1, 2 and 5 of ``clk``, so it is high for half a ``clk`` period. ``axil_clk``
is a generated clock on its output port. The fabric launches and samples the AXI4-Lite signals on
``axil_clk``, so their budgets count from the ``axil_clk`` edge at its pin. The ``axil_clk`` buffer hangs
on the net behind the ``clk_axil`` gate and leaves with the mean edge of the ``clk_axil`` registers, so the
outputs keep their clock-to-output delay as hold at the fabric. The two
internal clocks are synchronous. Every path between them has one ``clk`` period, is timed as an
ordinary path and needs no synchronizer or exception.

.. list-table::
   :header-rows: 1

   * - Reset
     - Synchronizer
     - Resets
   * - ``rst_n``
     - two flops on ``clk``
     - the ``clk`` domain (framing, datapath, sequencers, FIFO, counters, sticky status, seeded bits),
       then the clearing sweep
   * - ``s_axil_aresetn``
     - two flops on ``clk``
     - the ``clk_axil`` domain (configuration, ``IRQ_ENABLE``, AXI4-Lite handshakes, ``irq``)

Both pins are sampled as data, and every register behind them has a synchronous reset or none, because
ASAP7 has no scan flop with an asynchronous reset. The minimum lengths and what each reset does alone are
given in *Interface of the spectral interference gate*, section "Resets".

- The phase register is cleared only while both synchronized resets are asserted, so a reset of one
  domain alone leaves ``clk_axil`` running.
- During a joint reset ``clk_axil`` and ``axil_clk`` stop. The register-file reset is therefore
  stretched by a counter on ``clk`` until at least two ``clk_axil`` edges after the phase register
  restarts, however the two pins are released.
- A ``clk`` register (``axil_port_hold``) forces ``awready``, ``wready``, ``arready``, ``bvalid``,
  ``rvalid`` and ``irq`` low from the third or fourth ``clk`` edge after ``s_axil_aresetn`` falls until
  the register file is out of reset, so the fabric never sees a handshake while ``axil_clk`` is stopped.
  The synchronizer gives the request after the second edge, and the register takes it on the next
  ``clk_axil`` edge, or on the next ``clk`` edge in a joint reset.
- Status counters and sticky bits live in the ``clk`` domain, because a one-cycle event on ``clk`` can
  fall between two ``clk_axil`` edges. The register file reads them over the synchronous path, and
  ``irq`` is registered on ``clk_axil`` from ``clk``-domain state.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - Clocks
     - Port budgets
   * - ``func``
     - 0
     - ``clk`` at 941 ps, ``clk_axil`` and ``axil_clk`` at 1882 ps
     - as in the port table below
   * - ``shift``
     - 1
     - ``clk`` at 10 ns (100 MHz), every gate open
     - 2.5 ns on every port

In ``shift`` the gates' test enable passes ``clk`` to every register, so scan runs on one clock. Scan
uses eight chains, ``scan_in[7:0]`` to ``scan_out[7:0]``, stitched by location after global placement
and balanced in length. The RTL declares the scan ports and ties ``scan_out`` low.

Ports
-----

Every interface is registered at the pins on both sides of its handshake, with a skid buffer on
``det_``. On ``s_axis_`` the payload is registered as it is accepted and ``s_axis_tready`` comes from a
register. Signal detail is in *Interface of the spectral interference gate*, section "Clocks and
ports".

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - Edge
     - Clock
     - External delay, each way
   * - ``s_axis_``
     - 266
     - west
     - ``clk``
     - 376 ps
   * - ``det_``
     - 66
     - east
     - ``clk``
     - 423 ps
   * - ``s_axil_`` with ``s_axil_aresetn``, ``irq``, ``axil_clk``
     - 101
     - north
     - ``axil_clk`` at its pin, registered on ``clk_axil``
     - 941 ps
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 17
     - south
     - ``clk`` in ``shift``
     - 2.5 ns
   * - ``clk``, ``rst_n``
     - 2
     - south, at the southwest corner
     -
     -

Floorplan
---------

The core is a 4:3 rectangle of about 216 by 162 um at 46% starting utilization of standard cells and
macros, derived below. Its size was fixed at RTL freeze from the measured cell area: the die is
216.648 by 162.540 um (35,213.97 um2) and the core 211.248 by 157.140 um, with 45.91% utilization at
the floorplan (run P4).

RTL freeze
~~~~~~~~~~

The RTL of release 1.0 was frozen at commit daabaa0, the last change to ``rtl/`` and ``design.json``
then, and the outline above with it. The first whole sign-off run (run S1 in the runs' records) called
for no RTL change. Release 1.2's RTL is frozen at commit 8bd0fb6, its last change to ``rtl/`` and
``design.json``, since its first full layout with that outline signed off (run S11). The outline is
unchanged. A later RTL change needs a reason from a report, a review or a failing test, named in its
commit.

The seven macros stand upright in one band along the north edge, 84 um tall. Positions are planned as
below (west to east) and snapped to the placement grid by the floorplan script, which finds each macro
by query. ``R0`` keeps the pins on the west edge and ``MY`` mirrors them to the east edge.

.. list-table::
   :header-rows: 1

   * - x (um)
     - Object
     - Orientation
   * - 0 to 33.25
     - floor SRAM at the northwest corner
     - ``MY``, pins east
   * - 33.25 to 45.25
     - floor channel
     -
   * - 45.25 to 61.97
     - bank 0, lanes 0 to 7
     - ``MY``, pins east
   * - 61.97 to 73.97
     - bank 0 channel
     -
   * - 73.97 to 90.69
     - bank 0, lanes 8 to 15
     - ``R0``, pins west
   * - 90.69 to 110.69
     - gap for the register file, under the AXI4-Lite pins
     -
   * - 110.69 to 156.13
     - bank 1, laid out as bank 0
     - ``MY`` and ``R0``
   * - 156.13 to 187.28
     - open to the logic band
     -
   * - 187.28 to 199.28
     - track and history channel
     -
   * - 199.28 to 216.0
     - history SRAM in the northeast corner, track SRAM below it
     - ``R0``, pins west

- The two macros of a bank face each other across a 12 um channel, so one bank word is reached from one
  channel. Each channel holds its macros' input and output registers at its mouth, and a soft blockage
  keeps other logic out of the rest of it.
- The register file and the clock divider are kept in the gap between the banks by a placement region,
  with the ``clk_axil`` gate and the ``axil_clk`` buffer beside them.
- The logic band below the macros runs west to east in data-flow order: input register and detector
  under the floor SRAM, floor and track update, mask and ranking network under the banks, pairing and
  the detection FIFO at the east edge. The track SRAM is the one macro far from its logic. Its read is
  made 256 cycles before it is used, and its writes have spare cycles in the track window, so the wire
  can take an extra register stage each way.
- The ranking network and the mask logic are kept in a region under the spectrum banks (x from 45.25 to
  156.13 um, y from the south edge to the macro band). This is the region of the congestion limit (at
  most 2% of global-route cells above 90% use). The window count, the other wide structure, lies in the
  detector at the west end and is held by the zero-overflow limit.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Length used
     - Layer
     - Spacing
   * - west, beside the logic band
     - 266
     - 63.6 um
     - M4
     - 0.240 um, five tracks a pin
   * - north, over the register-file gap
     - 101
     - 14.4 um
     - M5
     - 0.144 um, three tracks a pin
   * - east, beside the logic band
     - 66
     - 68.6 um
     - M4
     - 1.056 um, 22 tracks a pin
   * - south, from the southwest corner
     - 19
     - as needed
     - M5
     - free

The table gives the pitch as built. ``flow/floorplan.tcl`` spreads the west and east pins evenly
from 3.2 um above the south edge to the macros' halo, and rounds the pitch down to whole 0.048 um
tracks. That band is shorter than the 78 um first planned, so the west pitch is five tracks where
six were planned. The north pins were meant to stand four tracks apart over 19.2 um, but the span is
computed as the difference of two coordinates, its quotient falls just below four tracks in floating
point, and the rounding gives three. The pins route without violation at these pitches, so the
layout keeps them. ``flow/ifg.pins`` gives the order along each edge, and the abstract LEF the
positions of the final DEF (``make check-views``).

The north pins may spread over the banks if the router needs room, because the macros leave M5 to M7
free above them.

Clock tree and power grid
-------------------------

``clk`` enters at the southwest corner, while most sinks lie north and east of it. We route a buffered
trunk from the pin to the middle of the logic band, the east leg on M6 and the north leg on M7 (M6 is
horizontal and M7 vertical). The trunk uses a non-default rule with a legal width from the technology
LEF's width table (0.16 um) or the default width at double spacing. The tree is built below the trunk.

- Each macro's clock pin is driven by its own gate, which stands beside the pin on the SRAM root of
  the tree.
- The ``clk_axil`` gate is fed from an early tap of the trunk and drives its own subtree, balanced to land
  at the ``clk`` latency, so that ``clk_axil`` stays under its cap and paths between the clocks see
  little skew. The ``axil_clk`` buffer hangs on the net behind that gate, close to the north pins, and
  is delayed to the mean arrival of the ``clk_axil`` registers at SS.
- The port registers of each interface are placed at their edge and balanced within one subtree, because
  port budgets count from the mean clock arrival at those registers, or for AXI4-Lite from the
  ``axil_clk`` pin.

The targets are 350 ps insertion on ``clk``, 420 ps on ``clk_axil`` and 80 ps skew. We plan 300 ps and
60 ps, as derived below.

A clock pin's arrival is the mean of its early and late arrival of the rising edge with the SDC's 5%
derates, so the derates cancel. Insertion is the latest arrival, and skew is the latest less the
earliest. Both are read at each corner on the final layout with the sign-off extraction, and judged
at SS, TT and FF.

- ``clk`` is judged over every register, those behind the ``clk_axil`` gate included, because the
  rising ``clk`` edge reaches them all and clocks them all in ``shift`` mode. Sign-off's
  ``clock_skew_ns`` figure takes the same measure over the same registers.
- ``clk`` is judged a second time with the seven SRAM clock pins. The tree clocks each SRAM 20 ps ahead
  of the mean arrival of the registers at SS on the tree database, as an intended offset, because the fakeram inputs need
  about 50 ps of hold and the SRAM read path is the longer one.
- ``clk_axil`` is judged over its own 124 registers against its 420 ps cap.

Signals may use M1 to M7, and M8 and M9 carry power. The flow sets the signal routing layers to M2 to
M7, because M1 holds only the cells' pins and rails. The cell rails are horizontal (M1 and M2
followpins) and so is M8, so the grid drops via stacks from the vertical M9 straps to the M2 rails at
every crossing. M8 ties the M9 straps only in a ring in the die margin, because M8 straps over the rows
kept the M9-to-M2 stacks off the other net's rails (PDN-0179). Over each SRAM, stacks from M9 land on the
macro's horizontal M4 rails. The M9 straps are the block's supply pins. The grid is sized for the static
drop target with margin.

Timing budgets
--------------

At 1.25 GHz a stage has about 595 ps of logic at the slow corner, and we aim at 520 ps after placement
(roughly 15 to 17 simple gate levels, or a 16-bit add with a mux). At 1.0625 GHz it has about 730 ps. Flops on the loops and at the ports are
LVT or SLVT, and SLVT stays within 32% of cells. These structures are built into the RTL.

- The running strongest list is a loop that closes every cycle. Each cycle merges at most ``PEAKS``
  presorted candidates into it with one level of parallel compares and a select, and the sorting of the
  16 lanes is pipelined ahead of the loop.
- The window count sums 17 bits per lane from three beats, with the previous beat's tail and the next
  beat's head in registers.
- The floor of each sub-band is registered once, before the 16 lane compares. Each bin's excess over
  the threshold is formed on the way there, the low byte in one cycle and the high byte with the borrow
  in the next. A bin is hot when the excess is not negative and its low 16 bits exceed the floor, which
  equals a value above the floor plus the threshold saturated at 0xFFFF.
- The sub-band sums add a beat's bins in pairs, the pairs, the four partial sums and the beats of the
  sub-band in four stages. The floor for the update is delayed a cycle to meet them.
- The floor update registers the mean less the floor before the shift by ``FLOOR_SHIFT``.
- The ``s_axis_`` framing check compares the pins with registered expectations of the next beat, and
  the hold-off after beat 255 is loaded a cycle later from a registered flag.

SRAM paths are registered on both sides beside the macro. The read path then holds the macro's clock to
output (240 ps after the derate, an estimate) and a short wire, and the request path a flop, the channel
wire and the macro's setup (55 ps after the derate, an estimate). Both fit a stage with margin.

Each timing exception has a written reason in its SDC, and a multicycle or false path inside one clock
also has a proof or a testbench assertion. ``flow/ifg_func.sdc`` has the port-hold multicycle to the
AXI4-Lite outputs (asserted by the bench) and a maximum delay, with no hold check, from the asynchronous
reset pins into their synchronizers; ``flow/ifg_shift.sdc`` has the same reset bound. Hold is checked at the fast corner with
8 ps uncertainty, in both modes, and matters most for the scan paths in ``shift``.

Derived sizes and margins
-------------------------

Throughput
   A pixel takes 256 beats and 32 cycles of hold-off, so one is accepted every 288 cycles. At
   1.0625 GHz that is 1.0625e9 / 288 = 3.69 M pixels/s. The requirements give this instance's need as
   1.28 M pixels/s, one pixel every 1.0625e9 / 1.28e6 = 830 cycles, so the margin is 2.88 times. At
   the 1.25 GHz grade it is 1.25e9 / 288 = 4.34 M pixels/s.

Latency
   Beat 255 is accepted at cycle 255 and the last word must be on ``det_data`` by 255 + 320 = 575. The
   track window (32 cycles) and the mask pass (256) end at cycle 543, which leaves 32 cycles for the
   back end. Its budget above uses 29 of them with ``PEAKS`` at 6, so three are spare. The mask pass
   may start before cycle 288 once its bands are written and the previous back end is done, which adds
   the track window's spare cycles to the margin. The bench measures 296 cycles from the acceptance of
   beat 255 to the last word of the pixel, against at most 320. The registered floor difference adds a
   cycle to the floor staging only, which still ends before the first floor write at cycle 272.

Stage budget
   941 ps less 28 ps uncertainty and 30 ps skew is 883 ps. Divided by 1.05 for the derate it is 841 ps.
   The scan flop (SDFHx1 in LVT) takes about 84 ps from clock to output and 28 ps setup, so about
   841 - 112 = 730 ps remain for logic. We aim at 650 ps after placement, which leaves about 80 ps for
   routing.

   At the 1.25 GHz grade, 800 ps less the same 58 ps is 742 ps, or 707 ps after the derate, and about
   707 - 112 = 595 ps remain for logic. We aim at 520 ps after placement. The layout is built at this
   grade and signs off at both.

Port budgets
   Port budgets count from the mean clock arrival at the port registers, so the tree's insertion delay
   does not enter them. The AXI4-Lite budgets count from the ``axil_clk`` pin, whose edge is kept at the
   mean arrival of the ``clk_axil`` registers. The external delays stay the same in ps at both grades, so the 1.25 GHz grade
   has less room inside the block (second table).

   .. list-table::
      :header-rows: 1

      * - Port
        - Inside the block
        - After derate and flop
      * - ``s_axis_`` inputs
        - 941 - 376 - 28 = 537 ps, pin to register
        - 537 / 1.05 - 28 = 483 ps of wire and buffer
      * - ``s_axis_tready``
        - 537 ps, register to pin
        - 537 / 1.05 - 84 = 427 ps
      * - ``det_ready``
        - 941 - 423 - 28 = 490 ps, pin to register
        - 490 / 1.05 - 28 = 439 ps
      * - ``det_data``, ``det_valid``
        - 490 ps, register to pin
        - 490 / 1.05 - 84 = 383 ps
      * - ``s_axil_``, ``irq``
        - 1882 - 941 - 28 = 913 ps
        - room for the port hold gate and the read mux
      * - every port in ``shift``
        - 10,000 - 2,500 - 28 = 7,472 ps
        - room for the ``scan_en`` buffer tree

   .. list-table::
      :header-rows: 1

      * - Port at 800 ps
        - Inside the block
        - After derate and flop
      * - ``s_axis_`` inputs
        - 800 - 376 - 28 = 396 ps, pin to register
        - 396 / 1.05 - 28 = 349 ps of wire, buffer and framing check
      * - ``s_axis_tready``
        - 396 ps, register to pin
        - 396 / 1.05 - 84 = 293 ps
      * - ``det_ready``
        - 800 - 423 - 28 = 349 ps, pin to register
        - 349 / 1.05 - 28 = 304 ps
      * - ``det_data``, ``det_valid``
        - 349 ps, register to pin
        - 349 / 1.05 - 84 = 248 ps
      * - ``s_axil_``, ``irq``
        - 1600 - 941 - 28 = 631 ps
        - room for the port hold gate and the read mux

   The ``s_axis_`` and ``det_`` budgets leave room for a flop and a wire only, which is why both sides
   of each handshake are registered at the pins. ``s_axis_tready`` must still see the framing check of
   the beat on the pins, because a well-formed beat 255 closes the port at once and discarded beats
   are taken at full rate. The check therefore compares each pin with a registered expectation and
   needs no select behind it.

Macro area
   2,793.0 (floor) + 4 x 1,404.5 (banks) + 361.2 (track) + 351.1 (history) = 9,123 um2.

Outline
   50,000 cells at 0.14 um2 are 7,000 um2. With the macros the placed area is 16,123 um2, and at 46% the
   core needs 16,123 / 0.46 = 35,050 um2. A 4:3 rectangle of that area is 216.2 by 162.1 um, so we take
   216 by 162 um (34,992 um2, 4,000 sites of 0.054 um by 600 rows of 0.27 um, 46.1%). The standard
   cells then fill 7,000 / (34,992 - 9,123) = 27% of the area outside the macros, which the channels,
   blockages and the ranking region draw on. 162 um less the 84 um macro band leaves a logic band 78 um
   tall.

FIFO depth
   A pixel sends at most ``PEAKS`` pair words or 4 fallback words, so the FIFO needs at least
   ``max(PEAKS, 4)`` entries (4 to 6 over the accepted range of ``PEAKS``). The FIFO is 16 words,
   which holds two pixels' words even at ``PEAKS`` of 6 (2 x 6 = 12), so the next pixel's mask pass can
   start while one pixel's words still wait behind ``det_ready``. With ``det_ready`` high the FIFO
   empties long before the next back end, so depth does not limit throughput.

Clock insertion
   We allocate the ``clk`` latency as shown. The gate and its two buffer levels take 100 to 120 ps
   (*Design review of the spectral interference gate*, row R12), so the early tap must deliver the edge
   to the gate by about 190 ps.

   .. list-table::
      :header-rows: 1

      * - Segment
        - ``clk`` (ps)
        - ``clk_axil`` (ps)
      * - pin to the end of the trunk
        - 150
        -
      * - tree below the trunk
        - 150
        -
      * - pin to the gate by the early tap
        -
        - at most 190
      * - gate and its subtree
        -
        - 100 to 120
      * - planned insertion
        - 300
        - 290 to 310
      * - target
        - 350
        - 420

   The planned skew is 60 ps against 80 ps, and it covers paths between the two clocks.

Static IR drop
   2% of the slow corner's 0.63 V is 12.6 mV per rail. The fast corner's higher supply gives a larger
   allowance, so the slow corner governs. The SRAMs draw 3.0 + 4 x 1.8 + 0.7 + 0.7 = 11.6 mW, which is
   18.4 mA at 0.63 V. The floor SRAM alone draws 4.8 mA on a 33 by 84 um footprint and is the densest
   load. The cell power comes from the workload run at the signed-off period.

Power
-----

Release 1.1 drew 49.53 mW at TT on the workload run (run S6), 32.7 mW of it in the SRAMs. Release 1.2
must draw at most 42.0 mW under the same conditions, 15% less, with the same function, outline and
pins. Sign-off holds it as the goal ``power_mw``. Of the SRAM figure, 11.6 mW is the fixed macro
power of the specification's limits, which no change moves, and about 20 mW is the clock pin energy
of the kit's SRAM views (1.345 pJ on each edge, selected or not). Gating each macro's clock by its
request removes most of the second part, and gating the rarely loaded register groups takes about
1.7 mW more. The expected figure is about 37 mW, and the power recovery record in ``runs/`` gives the
breakdown. Every SRAM figure rests on the kit's typical-only views and is an estimate.

The 1.25 GHz grade must draw at most 46.0 mW at TT on the workload run at 800 ps, which sign-off holds
as the goal ``power_mw`` of ``signoff/ifg_1250mhz.toml``. Release 1.2 drew 37.49 mW at 1.0625 GHz (run
S11). Its dynamic part scales with the clock, and the fixed macro power of the limits scales with the
access rate by 1.25/1.0625 as well, so the same energy per pixel gives 37.49 x 1.25/1.0625 = 44.1 mW.
The goal is 4.3% above that, so the energy per pixel stays within 5% of release 1.2's. The
1.0625 GHz grade keeps its goal of 42.0 mW on the same layout.

Sign-off level
--------------

The block is flat, so there is one sign-off level (``ifg``) and no hierarchical timing. The whole 2%
drop belongs to this level and is measured with the M9 pins as ideal supplies.
