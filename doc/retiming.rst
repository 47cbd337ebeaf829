Retiming for the 1.25 GHz grade
===============================

At 800 ps a stage has 800 - 28 - 30 = 742 ps, or 707 ps after the 1.05 derate, and the scan flop's
112 ps leaves about 595 ps of logic. We aim at 520 ps after placement. The ``s_axis_`` inputs keep
their 376 ps budget, so 800 - 376 - 28 = 396 ps remain from pin to register, 349 ps after the derate
and the flop's setup, and ``s_axis_tready`` has 396 / 1.05 - 84 = 293 ps from register to pin.

Release 1.2's final layout (run S11's database) was timed at 800 ps with
``signoff/ifg_1250mhz.toml``. At SS it misses setup by 22.7 ps (TNS -164.6 ps, 16 endpoints), while TT
and FF pass by 105.6 and 166.8 ps and hold at FF passes by 6.0 ps. Besides the worst path of each
class we read the endpoint lists of the noise floor, the input stage, the rank network, the detector,
the track update, the peak mask and the clock gate enables from the same database and SPEF, in an
OpenSTA session set up as ``flow/worst_paths.tcl`` sets up its own. The plan below takes every class
to at least +25 ps at the tree stage, changes no function, and keeps the interval at 288 cycles.

.. list-table::
   :header-rows: 1

   * - Class
     - Slack at 800 ps
     - Change
     - Cycles
     - Expected slack of the class
   * - registers of ``u_noise_floor``
     - -22.7 ps (``candidate_step``), -9.1 ps (``limit_high_carried``)
     - difference registered before the shift, and the floor compared with the bin's excess over the threshold
     - +1 on the floor staging only
     - about +140 ps on the changed paths, then +26.8 ps at ``stage1_partial``
   * - ``s_axis_`` inputs
     - -10.6 ps
     - framing check against registered expectations, hold-off loaded a cycle later
     - 0
     - about +85 ps
   * - registers of ``u_rank_network``
     - +6.0 ps (merge of halves), +12.8 and +20.5 ps (running list)
     - merge of halves split after its compares, and the running list takes compares made a cycle ahead
     - +2 in the back end
     - about +200 ps on the changed paths, then above +22 ps (not read further)
   * - registers of ``u_chirp_detector``
     - +8.5 ps
     - comes with the floor compare above
     - 0
     - about +150 ps, then above +59 ps (not read further)
   * - clock gate enables
     - +37.1 ps
     - local reset register in ``u_noise_floor``
     - 0 in traffic
     - about +150 ps at the gate, then +38.2 ps at the bank 0 gate

Where a change gains more than its class needs, the class is then held by its next unchanged endpoint,
which the last column names. Every expected figure is an estimate from the stage delays of the SS reports, before a new synthesis,
placement and tree. Paths that touch an SRAM rest on the kit's typical-only views.

Noise floor update
------------------

The worst path runs from ``stage3_sum[6]`` through ``mean - stage3_floor`` (a 17-bit subtract, 485 ps
from the flop's output to the last carry) and the arithmetic shift by ``pixel_floor_shift`` (six levels,
167 ps) into ``candidate_step``. With 118 ps from clock to output that is 770 ps in one stage. Seven
``candidate_step`` bits fail, the worst by 22.7 ps.

We considered carrying the difference in the accumulator, so that ``stage3_sum`` would start from
``-64 * floor`` and the shift would act on it directly. The floor of a sub-band is only in
``stage3_floor`` from the sub-band's second beat, so the term would enter as a third operand of the
accumulator's add. That add has +45.9 ps today (``stage2_number[1]`` to ``stage3_sum[21]``), and a
carry-save level costs 40 to 50 ps, so the accumulator would become the new limit. We pipeline instead.

- ``stage3_sum`` and ``stage3_floor`` give a registered difference (17 bits) with its floor, index and
  valid bit. The next stage shifts it into ``candidate_step``.
- A seeding pixel is handled as a shift of 0, because ``floor + (mean - floor)`` is ``mean`` and needs
  no clamp. A 3-bit shift register is loaded from ``pixel_seeding`` and ``pixel_floor_shift`` at beat 0,
  and ``candidate_mean`` and the seeding mux in front of ``staging_floor`` go away.

The subtract stage ends near 860 ps against a required time near 1,004 ps, so about +140 ps. The
shift stage has about 300 ps of logic. ``staging_floor`` (+27.5 ps today) loses the seeding mux and
should gain about 30 ps.

The second failing path of the class, ``read_data[233]`` to ``limit_high_carried[8]`` at -9.1 ps, is
the 16:1 sub-band select (265 ps) followed by the upper half of floor plus threshold with its carry out
(387 ps). It is removed together with the detector's path below.

Registers: 40 added (difference, floor, index, valid), 16 removed (``candidate_mean``), 3 added for the
shift. The staged floors are one cycle later. The last one is staged at about cycle 263 of the
schedule instead of 262, and the first floor write is at cycle 272, so the write-back sequence is
unchanged.

Detection limit and hot bits
----------------------------

``floor_limit`` is joined from the carry-select halves in front of the lane compares. The worst path of
``u_chirp_detector`` (+8.5 ps) runs from ``limit_carry`` through the join and the saturation (225 ps),
the broadcast to 16 lanes (197 ps, one OR2 alone takes 151 ps on the broadcast net) and a 16-bit
compare into ``hot_bits[14]``. The limit half sums feed the failing ``limit_high_carried[8]`` path of
the stage before.

A bin is hot when ``value > min(floor + DET_THRESHOLD, 0xFFFF)``. This equals
``value - DET_THRESHOLD > floor`` in 17-bit signed arithmetic: a negative excess is never above a floor,
and where ``floor + DET_THRESHOLD`` exceeds 0xFFFF no 16-bit value exceeds it either way. We therefore
move the threshold to the data side.

- The plain copy from ``delay2_data`` to ``delay3_data`` becomes 16 lane subtracts. ``delay3_data``
  holds each lane's excess over ``pixel_det_threshold``, 17 bits with the sign, so it grows by 16 flops.
- ``floor_limit`` becomes ``stage3_floor``, which already holds the selected floor of the beat three
  cycles behind ``beat_data``. The limit halves (``limit_low``, ``limit_carry``, ``limit_high``,
  ``limit_high_carried``, 27 flops) are removed.
- Each lane compares its signed excess with the floor. ``pixel_seeding`` still forces every bin cold.

The select stage ends at about 604 ps, so ``stage3_floor`` should have about +370 ps. The hot bits lose
the join and the saturation and gain one compare bit, for about +150 ps after the broadcast is
rebuffered. The subtract stage has about 520 ps of logic with the threshold's fanout to 16 lanes.
No cycle is added, and the model is unchanged because the result is the same bit for bit.

``s_axis_`` inputs
------------------

The port registers are fine. ``beat_data`` is loaded straight from the pins and ``s_axis_tready`` is
``ready & ~core_reset`` (+84.6 ps). The failing endpoints are ``count[7,6,4]``, ``holdoff[3:1]``,
``discard`` and ``beat_valid``, and ``ready`` passes by 2.1 ps. All of them take the framing check of
the beat on the pins: an XNOR against ``pixel_channel``, an OR3 and a NOR3 that join the channel,
direction and ``tlast`` terms, an AO32 that picks the start or body check by ``expect_start``, and the
register's own select. That is 290 ps of logic after an input buffer (34.7 ps) and a hold buffer
(22.5 ps) in a window of 336 ps, and the capture flops get their clock 42 ps ahead of the mean arrival
that the budget counts from, because they sit near the clock pin.

The unit has no skid buffer, although the specification's unit table names one. A skid buffer would
make ``tready`` independent of the pins, but it would raise ``tready`` for one cycle after a
well-formed beat 255 and take one more beat. The interface requires ``tready`` low for exactly 32
cycles after such a beat, and discarded beats at full rate, so ``ready`` must see the check of the beat
on the pins. We keep that and shorten the check.

- The expectations for the next beat are registered a cycle ahead: the direction and ``tlast`` that it
  must carry, whether the channel is checked (not at beat 0), and whether it would be beat 255. The
  error is then an XNOR of each pin with its expectation and a two-level OR, with no start or body
  select behind it.
- ``count``, ``discard``, ``beat_valid``, ``beat_drop`` and ``ready`` take the error as the last select.
- ``holdoff`` is loaded with 30 from a registered flag of the accepted beat 255, a cycle later than
  today. ``ready`` is held low by that flag in the cycle between, so the port still shows 32 low cycles.
- ``pixel_channel`` is still captured from the pins at beat 0.

The check drops from five levels (290 ps) to about three and a select (about 190 ps), so we expect
about +85 ps at ``count[7]``. Six flops are added. No cycle is added, and the port behaviour, the drop
count within four cycles and the model are unchanged. The hold buffer stays, because the pins also
drive ``beat_data`` and ``pixel_channel`` directly. The 42 ps of early clock at these flops belongs to
the tree, and this plan does not count on it.

Rank network
------------

The worst path (+6.0 ps) runs from ``half_values`` through the 16-bit compares of the merge of halves
(258 ps with the fanout inverter), the decode of the select (152 ps, on a net that drives 20 bits of
every place) and the 12-input AND-OR into ``best_lanes``. The running list, a loop that closes every
cycle, has +20.5 ps from ``list_values`` back to ``list_values``, and its branch into the chirp results
has +12.8 ps (``up_values``, ``down_values``). The loop's compares of ``best_values`` with the list take
287 ps of its 583.

The merge of halves is not a loop, so we split it.

- A new stage registers the 21 compare bits of the two halves with a copy of the half entries (192 value
  bits, 48 lane bits, the beat and the valid bit, behind one clock gate on ``half_valid``). The decode
  and the select follow in the next cycle.

The compare stage ends near 640 ps against about 975 ps, and the select stage has about 330 ps of
logic, so both should have +250 ps or more.

The running list keeps one merge a cycle. We take the compares out of the loop instead of splitting it.

- A stage between ``best`` and the loop holds the candidates of the next beat (``candidate``, a copy of
  ``best``). In the cycle before a candidate set enters the loop, it is compared with the current list
  and with the set that is entering now, and the 42 compare bits are registered.
- The list of the next cycle is a selection of those two sets by the loop's own select, which is
  registered (42 bits). Each compare bit that the loop needs is then picked from the registered bits
  by that select in two levels, instead of being computed by a 16-bit compare.
- After a clear the list is empty, and a candidate is ahead of an empty entry exactly when its value is
  nonzero. A registered clear flag and a nonzero bit per candidate give that case.
- Ties stay as they are. Every list entry comes from an earlier beat or a lower lane, so a candidate is
  ahead only when its value is strictly greater.

The loop then holds the registered select and compare bits, about 80 ps of picking, the decode and the
select, about 200 ps less than now. Both ``list_values`` and the chirp results should reach about
+200 ps. No multicycle or false path is used.

Registers: about 270 for the split, about 220 for the loop (candidates, compare bits, select, clear
and nonzero flags). Each stage adds one cycle between the last bank read and the pair compares.

Clock gate enables and others
-----------------------------

The worst gate enable (+37.1 ps) is ``u_noise_floor/u_seeded_gate``. Its enable, ``core_reset |
seeded_load``, takes ``core_reset`` from the synchronizer through five placement buffers (444 ps of
buffered wire). A register of ``core_reset`` inside ``u_noise_floor`` drives that enable and the unit's
other resets, so the gate sees a local flop and an OR. The far path now ends at that register, which has a
smaller setup and a later clock than the gate, for about +150 ps. The spectrum bank 0 gate (+38.2 ps) was not read in detail. It must be
checked after the new synthesis.

We leave the peak mask (+40.7 ps, a bin index against the band edges into ``land_mask``) and the track
update (+50.1 ps) as they are. ``stage1_partial`` (+26.8 ps, four lanes added from ``beat_data``) is
close to the goal. If it falls short after the new synthesis, the four-lane add becomes two 2-lane adds
with a register between them, one more cycle on the sub-band sums, which the floor staging absorbs.

Schedule, latency and interval
------------------------------

Only the back end gains cycles. The stream pass, the 32-cycle track window and the mask pass keep their
lengths, so a pixel is still accepted every 288 cycles.

.. list-table::
   :header-rows: 1

   * - Cycles (pixel N, beat 0 at 0)
     - Today
     - Planned
   * - up to 263
     - floor candidates staged every four beats, the last at 262
     - the last at 263
   * - 270 and 271
     - two track writes
     - unchanged
   * - 272 to 278
     - four floor writes
     - unchanged
   * - 548 to 557
     - lane sort of the last beat
     - 548 to 558, with the split merge of halves
   * - 558
     - merge into the strongest list
     - 559 for the compares ahead, 560 for the merge
   * - 559 to 575
     - pair compares to the last word on ``det_data`` (559 to 572), three spare
     - 561 to 574, one spare

The bench measures a latency of 296 cycles today, so 298 are expected against at most 320. The
budget of the back end in the specification goes from 29 to 31 of its 32 cycles.

- Track update in the gap. The track writes (270 and 271) and the bank context (from 271) do not move.
  The floor staging moves by one cycle and still ends nine cycles before the first floor write.
- Bank swap. A bank is still freed by the last read of its mask pass. The added cycles lie after that
  read. The back end reads the peak mask's copy of the context, and the next mask pass starts only
  after the previous back end has written its history, so the start conditions carry the two cycles
  without a new interlock.
- FIFO. The room check at the start of a mask pass is unchanged.

Resets, first access and scan
-----------------------------

- ``rst_n`` in mid-traffic. Every new valid bit (difference stage, split merge, candidate stage) and
  the loop's clear flag are reset by ``core_reset``. The data registers beside them have no reset, as
  today. The expectation registers of ``ifg_stream_in`` reset to the beat 0 state with ``count`` and
  ``discard``. ``s_axis_tready`` and ``det_valid`` still fall by the third edge.
- Local reset in ``u_noise_floor``. It is asserted and released one cycle after ``core_reset``. A floor
  write may then complete in the first reset cycle, which is harmless because every seeded bit is
  cleared and each channel's next pixel seeds all its floors. The release falls inside the 256-cycle
  sweep, so the minimum reset length of 4 cycles still holds.
- First access after each reset. The first beat after the sweep meets the reset expectations (beat 0),
  and the first mask pass meets an empty list through the clear flag. ``s_axil_aresetn`` alone touches
  none of the changed registers.
- Scan. About 520 flops are added, all scan flops on ``clk`` or on gates with ``scan_en`` as test
  enable, stitched by location into the eight chains (about 65 more a chain). No clock, gate type or
  exception is added, and capture sees ordinary flop paths. The new short flop-to-flop paths need the
  shift hold repair at FF like the existing ones.

Model, interface and specification
----------------------------------

``model/ifg_model.py`` models no cycles, and every change keeps the results bit for bit, so the model
is unchanged. The bench (``tb/``) is unchanged and should report ``FIGURE latency_cycles 298`` and
``FIGURE pixel_interval_cycles 288``.

*Interface of the spectral interference gate* is unchanged, because nothing seen at the ports moves
beyond the latency, which keeps its bound of 320.

The specification changes in these places:

- Units: ``ifg_stream_in`` has an input register and framing, not a skid buffer. ``ifg_chirp_detector``
  compares each bin's excess over the threshold with the floor.
- Data flow: the staging and back-end rows of the tables above.
- Timing budgets: the stage and port budgets at 800 ps. The floor is registered once per sub-band in
  place of the floor plus threshold. The running list merges with compares made a cycle ahead.
- Derived sizes and margins: the latency paragraph (31 of 32 back-end cycles) and the stage budget.

What was not checked
--------------------

No RTL was written and nothing was synthesized. The expected slacks add and remove stage delays read
from the report of one layout and take no account of placement changes, new buffering or the tree.
The spectrum bank 0 gate enable, hold after the change, and the power of the added flops (about 520,
mostly on clocks gated by a valid bit) were not estimated.
