Interface of the spectral interference gate
===========================================

The block ``ifg`` takes beat spectra for 64 channels from the FFT block, learns a noise floor for each
channel and sub-band, finds the wide plateaus that a foreign chirp leaves in the spectrum, tracks them
from pixel to pixel, masks them, and sends the strongest remaining peaks as range and velocity
detections. This note gives what is seen at every port and register, bit for bit, so that the block can
be verified from it. The reference model in ``model/`` is written from this note alone.

Clocks and ports
----------------

Every port but the AXI4-Lite slave, ``irq`` and ``axil_clk`` is on ``clk``. The AXI4-Lite port runs on
``clk_axil``, which the block makes by passing every second rising edge of ``clk``, and forwards to the
fabric as ``axil_clk``. The fabric samples and drives the ``s_axil_`` signals on the rising edges of
``axil_clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0625 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``s_axis_tdata``
     - in
     - 256
     - ``clk``
     - 16 bins, lane ``j`` in bits ``16*j+15:16*j``, unsigned Q8.8 log2 power
   * - ``s_axis_tuser``
     - in
     - 7
     - ``clk``
     - channel in ``[5:0]``, chirp direction in ``[6]`` (1 for down)
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - last beat of a chirp
   * - ``s_axis_tvalid``, ``s_axis_tready``
     - in, out
     - 1, 1
     - ``clk``
     - AXI4-Stream handshake
   * - ``det_data``
     - out
     - 64
     - ``clk``
     - detection word
   * - ``det_valid``, ``det_ready``
     - out, in
     - 1, 1
     - ``clk``
     - detection handshake
   * - ``s_axil_aresetn``
     - in
     - 1
     - async
     - register file reset, active low
   * - ``s_axil_awaddr``, ``s_axil_awvalid``, ``s_axil_awready``
     - in, in, out
     - 8, 1, 1
     - ``clk_axil``
     - write address channel
   * - ``s_axil_wdata``, ``s_axil_wstrb``, ``s_axil_wvalid``, ``s_axil_wready``
     - in, in, in, out
     - 32, 4, 1, 1
     - ``clk_axil``
     - write data channel
   * - ``s_axil_bresp``, ``s_axil_bvalid``, ``s_axil_bready``
     - out, out, in
     - 2, 1, 1
     - ``clk_axil``
     - write response channel, always OKAY
   * - ``s_axil_araddr``, ``s_axil_arvalid``, ``s_axil_arready``
     - in, in, out
     - 8, 1, 1
     - ``clk_axil``
     - read address channel
   * - ``s_axil_rdata``, ``s_axil_rresp``, ``s_axil_rvalid``, ``s_axil_rready``
     - out, out, out, in
     - 32, 2, 1, 1
     - ``clk_axil``
     - read data channel, always OKAY
   * - ``irq``
     - out
     - 1
     - ``clk_axil``
     - level interrupt
   * - ``axil_clk``
     - out
     - 1
     -
     - copy of ``clk_axil`` for the fabric
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - ``clk``
     - scan chains, stitched in the layout; ``scan_out`` is 0 in the RTL

Pixel framing
-------------

A pixel is 256 beats on ``s_axis_`` for one channel. Beats 0 to 127 are the up-chirp and beats 128 to
255 the down-chirp. Lane ``j`` of beat ``i`` within a chirp carries bin ``16*i + j`` of that chirp, so
the bins of each chirp run from 0 to 2047. A beat is accepted on a rising edge of ``clk`` with
``s_axis_tvalid`` and ``s_axis_tready`` both high. Beat number ``n`` below counts accepted beats from
the pixel's first.

A pixel is well formed when every beat has the channel of beat 0, beats 0 to 127 have direction 0,
beats 128 to 255 have direction 1, and ``s_axis_tlast`` is 1 on beats 127 and 255 and 0 on all others.
The first beat that breaks any of these rules is a framing error. The block then drops the pixel:

- the erroneous beat and every following beat are accepted and discarded, up to and including the
  first beat (possibly the erroneous one itself) that has ``tlast`` = 1 and direction 1,
- the beat after that one is beat 0 of a new pixel,
- ``DROP_COUNT`` rises by one and ``STATUS.frame_error`` is set, once for each dropped pixel, within
  four cycles of the erroneous beat's acceptance,
- a dropped pixel sends no detection word and changes no floor, seeded bit, track, learning bit or
  history entry. Its beats were never part of a finished pixel.

For example, if the stream restarts at up-chirp beat 100 of some pixel, the block takes that beat as
beat 0, meets ``tlast`` on its beat 27, drops, discards through the down-chirp's last beat, and frames
the next pixel correctly.

Throughput and back-pressure
----------------------------

After beat 255 of a well formed pixel is accepted, ``s_axis_tready`` is low for exactly 32 cycles while
the tracks of the pixel are updated. Beats that are discarded after a framing error are accepted at full
rate with no hold-off. With ``s_axis_tvalid`` always high, ``det_ready`` always high and no framing
error, a pixel is therefore accepted every 288 cycles.

``s_axis_tready`` is also low while the ``clk`` domain is in reset and until the clearing sweep after it
ends. When the next beat is a beat 0, it is low while neither spectrum bank is free. A bank is free once
the mask pass of the pixel that it holds has read it. After a framing error, while the other bank is
busy, ``s_axis_tready`` can be low for one cycle at the next beat 0. At all other times
``s_axis_tready`` is high.

The mask pass of a pixel starts only when the detection FIFO has room for the largest number of words
that one pixel can send (``max(PEAKS, 4)``), so back-pressure on ``det_ready`` reaches
``s_axis_tready`` and no word is ever lost. Up to 18 words wait behind a low ``det_ready``: 16 in the
detection FIFO and two in the output skid buffer. Pixels leave in the order in which they were accepted.

With ``det_ready`` always high, the last detection word of a pixel is presented on ``det_data`` no later
than 320 cycles after its beat 255 was accepted.

Data formats
------------

Bin values are unsigned Q8.8 (16 bits). Floors, thresholds and magnitudes use the same format. Channel
``c`` has 64 sub-bands of 64 bins: sub-band ``s`` of the up-chirp is ``s`` (0 to 31) and of the
down-chirp ``32 + s``, covering bins ``64*s`` to ``64*s + 63`` of its chirp.

The detection word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``15:0``
     - magnitude
     - Q8.8
   * - ``27:16``
     - velocity
     - two's complement, down bin minus up bin
   * - ``39:28``
     - range
     - up bin plus down bin, 0 to 4094
   * - ``45:40``
     - channel
     - channel of the pixel
   * - ``46``
     - fallback
     - the word comes from the history median
   * - ``47``
     - empty
     - fallback with no valid history entry; range, velocity and magnitude are 0
   * - ``48``
     - last
     - last word of the pixel
   * - ``63:49``
     -
     - 0

Every finished pixel sends at least one word, and exactly one of its words has ``last`` set.

Noise floor
-----------

The block keeps a 16-bit floor for each channel and sub-band, and a seeded bit for each channel. Reset
clears every seeded bit but not the floors. The floors used by a pixel are those written by the latest
finished pixel of its channel.

For a finished pixel of channel ``c`` the sub-band mean is ``mean[s] = (sum of the 64 bins) >> 6``.
After the pixel:

- If the channel is not seeded, the pixel is a seeding pixel: ``floor[s] = mean[s]`` for all 64
  sub-bands, and the channel becomes seeded.
- Otherwise, for each sub-band that is not flagged, ``floor[s] = floor[s] + ((mean[s] - floor[s]) >>> k)``,
  computed in signed arithmetic with an arithmetic shift (truncation toward minus infinity) and then
  saturated to 0 to 0xFFFF. A flagged sub-band keeps its floor.

``k`` is ``FLOOR_SHIFT``. Sub-band flags are defined under the detector below.

Foreign-chirp detector
----------------------

Each chirp of a pixel is judged on its own. All quantities here are for one chirp of one pixel.

- A bin is hot when the pixel is not a seeding pixel and its value is greater than
  ``min(floor[s] + DET_THRESHOLD, 0xFFFF)``, where ``s`` is the bin's sub-band and ``floor[s]`` is the
  floor from before this pixel. In a seeding pixel no bin is hot.
- The window count of bin ``b`` is the number of hot bins among bins ``b - 8`` to ``b + 8`` that lie in
  0 to 2047. Bins outside the chirp count as not hot.
- A bin is in a plateau when its window count is at least ``WINDOW``. The useful values are 1 to 17.
  With ``WINDOW`` at 0 every bin is in a plateau, even in a seeding pixel, and above 17 none is. A plateau is a maximal run of
  consecutive bins in a plateau, with a start bin and an end bin. Plateaus close at bins 0 and 2047.
- The widest plateau of the chirp is the one with the largest width (``end - start + 1``). Between
  plateaus of equal width the one with the lower start wins.
- The chirp is wide when its widest plateau is wider than 1,024 bins.
- The chirp's learning bit (one for each channel and chirp, stored with its track) becomes 1 when the
  chirp is wide, 0 when the chirp has no plateau, and keeps its value otherwise. The new value is used
  for this pixel.
- A sub-band is flagged when any of its bins is in a plateau, unless the chirp's new learning bit is 1.
  With the learning bit set no sub-band of the chirp is flagged, so that a floor that has stepped up
  unevenly keeps learning until no plateau is left.
- The measurement of the chirp is its widest plateau, if it exists and the chirp's new learning bit is
  0. A wide chirp sets the bit, so it is never a measurement, and a narrower plateau is no measurement
  while the bit stays set. Such a plateau flags no sub-band and is a mask band of its own pixel, as
  any widest plateau is, but the chirp's track is updated as in a pixel without a measurement.

This is the behaviour of release 1.1. Releases 1.0 and 1.0.1 took the widest plateau as the
measurement whenever the chirp was not wide, whatever its learning bit.

Tracks
------

Each channel has two tracks: track 0 follows the up-chirp and track 1 the down-chirp. A track holds a
low edge ``lo`` and high edge ``hi`` (bins, 0 to 2047), a drift ``d`` (bins per pixel, signed, -128 to
127) and a confidence ``q`` (0 to 3). The clearing sweep sets every field to 0. After each finished
pixel the track of each chirp is updated from that chirp's measurement ``(ms, me)``:

.. list-table::
   :header-rows: 1

   * - Case
     - Update
   * - measurement, ``q = 0``
     - ``lo = ms``, ``hi = me``, ``d = 0``, ``q = 1``
   * - measurement, ``q > 0``
     - ``plo = lo + d``, ``phi = hi + d``, ``rlo = ms - plo``, ``rhi = me - phi``;
       ``lo = clamp(plo + (rlo >>> 1), 0, 2047)``, ``hi = clamp(phi + (rhi >>> 1), 0, 2047)``,
       ``d = clamp(d + ((rlo + rhi) >>> 3), -128, 127)``, ``q = min(q + 1, 3)``
   * - no measurement, ``q = 0``
     - unchanged
   * - no measurement, ``q > 0``
     - ``lo = clamp(lo + d, 0, 2047)``, ``hi = clamp(hi + d, 0, 2047)``, ``q = q - 1``

All sums are in signed arithmetic wide enough not to overflow, and ``>>>`` truncates toward minus
infinity. The gains are 1/2 on each edge and 1/4 on the mean residual, whose sum is taken once and
shifted by 3. The updated track is active when its new ``q`` is above 0.

Mask bands
----------

A chirp has up to two mask bands, each widened by ``GUARD`` bins on both sides and clamped to 0 to 2047:

- the updated track, if it is active,
- the chirp's widest plateau in this pixel, if the chirp has a plateau, wide or not.

A bin is masked when it lies in either band. The masked count of a chirp is its number of masked bins.

Peaks and ranking
-----------------

A bin is a peak when it is not masked, its value is greater than ``PEAK_THRESHOLD``, it is greater than
the bin below it and at least equal to the bin above it. Bin 0 has no bin below and bin 2047 none above,
so those comparisons are taken as true. The comparisons use the bins' values whether or not the
neighbours are masked, and never reach into the other chirp.

Peaks are ranked by value, the larger first, and between equal values the lower bin first. The first
``PEAKS`` of each chirp are kept (fewer if the chirp has fewer peaks). ``PEAKS`` is a parameter of the
design, read back in ``INFO``.

Pairing
-------

The up-chirp's kept peaks ``u0, u1, ...`` and the down-chirp's ``d0, d1, ...`` are in rank order. Each up
peak in turn, from ``u0``, takes the unused down peak whose bin lies within ``DOPPLER_WINDOW`` of its own
(``|down bin - up bin| <= DOPPLER_WINDOW``) and whose value is closest to its own, the lower index
winning a tie. An up peak with no such down peak is not paired. Each pair gives a word with range = up
bin + down bin, velocity = down bin - up bin and magnitude = ``(up value + down value) >> 1``. The words
leave in the order of their up peaks.

The pixel is a fallback pixel when either chirp's masked count is greater than 1,024 or no pair is
formed.

History and fallback
--------------------

The history holds four slots for each channel. A slot has a valid bit, an up bin (11 bits), a down bin
(11 bits) and a magnitude in Q8.1 (9 bits, the magnitude's bits 15:7). The clearing sweep makes every
slot invalid. Every finished pixel writes all four slots of its channel.

- A normal pixel writes slot ``i`` from its pair ``i`` for the first ``min(pairs, 4)`` pairs and makes the
  other slots invalid.
- A fallback pixel of channel ``c`` forms, for each slot ``i``, a result from three entries: its own
  channel's slot ``i`` (``S``), channel ``c - 1``'s (``L``) and channel ``c + 1``'s (``H``), as they stand
  before this pixel writes. Channels -1 and 64 do not exist, and their entries count as invalid. If no
  entry is valid, the result is invalid. Otherwise each invalid entry is replaced by the first valid one
  of ``S``, ``L`` and ``H``, and the result's up bin, down bin and magnitude are each the median of the
  three entries' values of that field, taken separately. The pixel writes slot ``i`` with its result.

A fallback pixel sends one word for each valid result, in slot order, with fallback = 1, range = up bin
\+ down bin, velocity = down bin - up bin and magnitude = the Q8.1 value shifted left by 7. If no result
is valid it sends one word with fallback = 1 and empty = 1, whose channel and last bits are set as in any other word
and whose range, velocity and magnitude are 0.

Order on shared memories
------------------------

Pixels are finished in the order in which they are accepted, and every write that a pixel makes to the
floor, track and history memories lands before the next pixel reads the same word. Two adjacent pixels of
one channel therefore behave as if they were processed one after the other, whatever their spacing and
whatever the back-pressure. A fallback pixel reads its neighbours' history as written by the latest
pixel of each neighbour channel that was accepted before it.

Register map
------------

Every register is 32 bits wide. Unused bits read 0, writes to them are ignored, and ``s_axil_wstrb``
selects the bytes that a write changes. An address that is not listed, including one that is not a multiple of 4, reads 0 and
ignores writes. Every
response is OKAY. A write to a configuration register takes effect from the next pixel whose beat 0 is
accepted on a later ``clk`` edge than the one on which the register changed. A pixel uses the values it
took at its beat 0 throughout, however long it waits for ``det_ready``. A reset of the register file counts as a
change of every configuration register under the same rule.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - INFO
     - RO
     - PEAKS
     - ``[3:0]`` PEAKS
   * - 0x04
     - DET_THRESHOLD
     - RW
     - 0x0300
     - ``[15:0]`` detection threshold above the floor, Q8.8
   * - 0x08
     - PEAK_THRESHOLD
     - RW
     - 0x0800
     - ``[15:0]`` peak threshold, Q8.8
   * - 0x0C
     - FLOOR_SHIFT
     - RW
     - 3
     - ``[2:0]`` floor gain shift ``k``
   * - 0x10
     - WINDOW
     - RW
     - 9
     - ``[4:0]`` window count for a plateau bin
   * - 0x14
     - GUARD
     - RW
     - 16
     - ``[7:0]`` guard bins on each side of a band
   * - 0x18
     - DOPPLER_WINDOW
     - RW
     - 128
     - ``[10:0]`` largest ``|down bin - up bin|`` of a pair
   * - 0x1C
     - IRQ_ENABLE
     - RW
     - 0
     - ``[0]`` frame error, ``[1]`` fallback
   * - 0x20
     - STATUS
     - W1C, RO
     - 0
     - ``[0]`` frame_error (sticky), ``[1]`` fallback (sticky), ``[2]`` sweep busy (RO)
   * - 0x24
     - PIXEL_COUNT
     - RO
     - 0
     - finished pixels, wrapping
   * - 0x28
     - DROP_COUNT
     - RO
     - 0
     - dropped pixels, wrapping
   * - 0x2C
     - FALLBACK_COUNT
     - RO
     - 0
     - fallback pixels, wrapping
   * - 0x30
     - DETECTION_COUNT
     - RO
     - 0
     - detection words accepted at ``det_``, wrapping

A pixel counts as finished on the ``clk`` edge at which its track update is written, and as a fallback
pixel once its words are formed. ``irq`` is ``|(STATUS[1:0] & IRQ_ENABLE[1:0])``, registered on ``clk_axil``. Writing 1 to a
sticky bit clears it. An event on the same ``clk`` edge as the clear sets the bit again, and an event on
any later edge is kept.

``STATUS[2]`` is 0 while the ``clk`` domain is in reset and 1 for exactly the 256 cycles of the clearing
sweep.

``DETECTION_COUNT`` rises within two cycles of a word's acceptance. ``FALLBACK_COUNT`` rises within the
pixel's back end, before its first word leaves. ``STATUS.fallback`` is set on the same ``clk`` edge. A
written register holds its new value by the ``clk`` edge at which ``bvalid`` is first presented.

The slave takes one write and one read at a time. When a read and a write of the same register are
accepted on the same ``clk_axil`` edge, the read returns the value from before the write. A read of a
counter or status bit returns the value that it held just before the ``clk`` edge at which the read
address is accepted, so a change made on that edge is not seen.

Resets
------

Both resets are active low and asynchronous at the pins. Each passes a two-flop synchronizer on ``clk``,
and all logic behind them is reset synchronously. At power-up both must be asserted together.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Resets
   * - ``rst_n``
     - 4 cycles of ``clk``
     - stream framing, detector, tracks in flight, both banks, back end, detection FIFO, counters,
       sticky status, seeded bits; then the clearing sweep
   * - ``s_axil_aresetn``
     - 4 cycles of ``clk``
     - configuration registers and ``IRQ_ENABLE`` to their reset values, AXI4-Lite handshakes, ``irq``

``rst_n`` alone: pixels in flight and words in the FIFO are lost, ``det_valid`` and ``s_axis_tready`` are
low no later than the third ``clk`` edge after ``rst_n`` falls until the reset ends. After the synchronized
reset ends the block clears every track and history entry in a sweep of 256 cycles, with
``s_axis_tready`` low and ``STATUS[2]`` high. Floors are kept, but every channel must be seeded again, so
the next pixel of each channel is a seeding pixel. The register file and ``clk_axil`` are not affected. A
stream that was cut mid-pixel realigns through the framing-error rule.

``s_axil_aresetn`` alone: the register file returns to its reset values, and a transfer in progress is
abandoned with no response. ``clk_axil`` and ``axil_clk`` keep running. The datapath, counters and sticky
status are not affected, and pixels already accepted keep the configuration they took.

Both together: the phase register of the clock divider is held, so ``clk_axil`` and ``axil_clk`` stop.
The register file's reset is stretched on ``clk`` until at least two ``clk_axil`` edges after the clock
restarts, so the register file is reset however the two resets are released.

No port accepts a transfer while the logic behind it is in reset. ``s_axis_tready`` and ``det_valid`` are
low while the ``clk`` domain is in reset and during the sweep. ``s_axil_awready``, ``s_axil_wready``,
``s_axil_arready``, ``s_axil_bvalid``, ``s_axil_rvalid`` and ``irq`` are forced low by a ``clk`` register
no later than the fourth ``clk`` edge after ``s_axil_aresetn`` falls until the register file is out of
reset, so the fabric never sees a handshake that the slave does not complete, even while ``axil_clk`` is
stopped. Fabric logic on ``axil_clk`` must take ``s_axil_aresetn`` asynchronously, because ``axil_clk``
may be stopped during a joint reset.

Scan
----

``scan_en`` is 0 in functional operation. While it is 1, every clock gate passes ``clk`` and every
register shifts on ``clk``. Eight chains run from ``scan_in[i]`` to ``scan_out[i]``. The chains and their
order are given in the hand-off netlist.
