Retiming for the 1.25 GHz grade
===============================

At 800 ps a stage has 800 - 28 - 30 = 742 ps, or 707 ps after the 1.05 derate, and the scan flop's
112 ps leaves about 595 ps of logic. We aim at 520 ps after placement. The ``s_axis_`` inputs keep
their 376 ps budget, so 800 - 376 - 28 = 396 ps remain from pin to register, 349 ps after the derate
and the flop's setup, and ``s_axis_tready`` has 396 / 1.05 - 84 = 293 ps from register to pin.

Two runs set the scope of this round. Run B1 timed release 1.2's final layout at 800 ps and missed setup
at SS by 22.7 ps in the noise floor's ``candidate_step`` and in the ``s_axis_`` inputs. Run A1 built
release 1.2's RTL at 800 ps, so its synthesis and repair saw the new period. At global route, with wires
estimated from placement at SS, A1 left only two classes near the limit:

.. list-table::
   :header-rows: 1

   * - Class
     - Run A1 at global route
     - Change in this round
     - Cycles
   * - ``s_axis_`` inputs
     - +7.0 ps (``s_axis_tuser`` to ``u_stream_in/count``)
     - framing check against registered expectations, hold-off loaded a cycle later
     - 0
   * - registers of ``u_noise_floor``
     - +24.2 ps (``u_floor/read_data`` to ``limit_high_carried[8]``, and ``candidate_step``)
     - difference registered before the shift, detector compares each bin's excess with the floor
     - +1 on the floor staging only
   * - registers of ``u_rank_network`` and ``u_chirp_detector``
     - above +60 ps
     - none
     - 0
   * - clock gate enables
     - above +37 ps
     - none
     - 0
   * - every other class
     - above +54 ps
     - none
     - 0

We therefore changed only the first two classes. The detector's compare changes with them, because the
limit path of the noise floor ends there. No new layout was built from this RTL, so the slack of the
changed paths is not yet measured.

Noise floor update
------------------

The failing path of B1 runs from ``stage3_sum`` through ``mean - floor`` (a 17-bit subtract, 485 ps
from the flop's output to the last carry) and the arithmetic shift by ``FLOOR_SHIFT`` (six levels,
167 ps) into ``candidate_step``, 770 ps in one stage with the flop.

- The difference of the sub-band's mean and its floor is registered at the fourth beat of the sub-band,
  with the floor, the sub-band index and the shift (``difference``, ``difference_floor``,
  ``difference_index``, ``difference_shift``). The next stage shifts it into ``candidate_step``.
- A seeding pixel takes the floor operand as 0 and the shift as 0. The floor plus the difference is
  then the mean, so the seeding mux in front of ``staging_floor`` and ``candidate_mean`` are removed,
  and the unknown floor of a channel that was never written does not enter the subtract.
- ``difference_valid`` is on ``clk`` and is reset by ``core_reset``. Only the payload is behind a clock
  gate (``u_difference_gate``), which opens once per sub-band.
- The shift and the seeding flag are taken with each difference from ``pixel_floor_shift`` and
  ``pixel_seeding``. Both are loaded with beat 0 and hold for the rest of the pixel, and the first
  difference is taken at the earliest at beat 3 plus three cycles.

Registers: 43 added, 16 removed (``candidate_mean``). The floors are staged one cycle later than in
release 1.2 and still ahead of the first floor write at cycle 272, whose sequence is unchanged.

Sub-band sums
-------------

The first layout of this RTL (run C1) missed setup by 23.1 ps at the tree stage, on the four-way add of
a beat's bins into ``stage1_partial``. The add takes about 650 ps of logic after synthesis at 800 ps,
and the input registers that launch it (``beat_data``) sit behind ``u_data_gate`` in the gated part of
the tree, whose path shares only the trunk with the capturing registers, so the on-chip variation of
about 40 ps is not removed as pessimism. The next two stages had +10.8 ps (``stage2_sum``) and +21.4 ps
(``stage3_sum``), so no shift of clock edges between them could help, and repair found no faster
cells.

- The bins are added in pairs into ``stage1_pair`` (eight 17-bit sums), the pairs into
  ``stage2_partial``, the four partial sums into ``stage3_sum`` and the sub-band's beats into
  ``stage4_sum``. Each stage holds one 16-bit add, or the four-way add of the partial sums.
- The sums end one cycle after the floor of their beat. ``subband_floor`` still loads with
  ``stage2_valid`` and goes to the detector unchanged, and a copy (``stage3_floor``) loads with
  ``stage3_valid`` for the difference, which is taken when ``stage4_valid`` marks the fourth beat of a
  sub-band. The copy holds the floor of the beat whose sum ends in that cycle, with or without gaps,
  because all the valid bits advance every cycle from ``beat_valid``.

Registers: 136 added (``stage1_pair``, ``stage3_floor``, the fourth valid bit and number). The floors are
staged one more cycle later, the last at about cycle 265, still ahead of the first floor write at 272.
The latency and the interval do not change.

Detection limit and hot bits
----------------------------

A bin is hot when ``value > min(floor + DET_THRESHOLD, 0xFFFF)``. This equals ``value - DET_THRESHOLD >
floor`` with a 17-bit excess: a negative excess is never above a floor, and where ``floor +
DET_THRESHOLD`` exceeds 0xFFFF no 16-bit value exceeds it either way. We moved the threshold to the
data side, which removes the limit halves (``limit_low``, ``limit_carry``, ``limit_high``,
``limit_high_carried``, 27 flops) and the path from ``u_floor/read_data`` into them.

- ``u_noise_floor`` sends the registered floor of the sub-band (``subband_floor``) in place of the
  limit. It is the same register as before, loaded by ``stage2_valid``.
- The detector takes ``DET_THRESHOLD`` into its own register (``threshold``) with beat 0, and forms each
  lane's excess on the way through the data delay. The low byte is subtracted from ``delay1_data``
  into ``delay2_data`` with a borrow bit, and the high byte with the borrow from ``delay2_data`` into
  ``delay3_data`` with a sign bit (``delay3_negative``). Neither stage holds a 17-bit subtract behind
  the threshold's fanout to 16 lanes.
- Each lane's hot bit is ``~pixel_seeding & ~delay3_negative & (excess > subband_floor)``.
  ``DET_THRESHOLD`` is 16 bits.

The floor and the data stay aligned with gaps in ``s_axis_tvalid``. Both delay chains advance every
cycle: ``stage1_valid`` to ``stage3_valid`` in ``u_noise_floor`` and ``delay1_valid`` to
``delay3_valid`` in the detector are each loaded from ``beat_valid`` of the cycle before and reset by
``core_reset``, so ``stage2_valid`` equals ``delay2_valid`` in every cycle. ``subband_floor`` loads
when ``stage2_valid`` is set and ``delay3_data`` when ``delay2_valid`` is set, so both hold the same
beat when ``delay3_valid`` is set, whatever the gaps. This is the alignment that release 1.2's limit
registers had, with the same load.

Registers: 32 added (16 borrow, 16 sign), 16 added for ``threshold``, 27 removed. No cycle is added, and
every beat of a pixel that is not dropped gets the same hot bits as before. The one difference is the
last beat before a framing error that is followed at once by a new beat 0. Release 1.2 compared it
with the new pixel's threshold, and it now takes its own pixel's. The pixel is dropped either way.

``s_axis_`` inputs
------------------

``s_axis_tready`` must see the check of the beat on the pins. The interface requires it low for
exactly 32 cycles after a well-formed beat 255 and takes discarded beats at full rate, so a skid buffer
is not an option. Release 1.2 checked the pins with five levels (XNOR, OR3, NOR3, an AO32 that picks
the start or body check, and the register's select).

- ``expect_start``, ``expect_last`` and ``expect_final`` describe the next beat and are registered with
  ``count`` and ``discard``. They take the same selects: on a well-formed beat they advance with
  ``count``, on an error or a discarded beat they load the state of beat 0 or of the discard that
  ``count`` and ``discard`` load, without a beat they hold, and ``core_reset`` loads the beat 0 state.
- Beat 0 must carry direction and ``tlast`` low, as a body beat of the up chirp does, so the start check
  is the body check without the channel. The error is a compare of each pin with a register and an OR,
  with no select behind it.
- ``final_accepted`` is set in the cycle after a beat 255 that was accepted, not discarded and without
  error. It is reset by ``core_reset`` and loads ``holdoff`` with 30, and it holds ``ready`` low in the
  cycle between. The port therefore still shows 32 low cycles, and an error on beat 255 starts no
  hold-off.

Four flops are added. No cycle is added, and the port behaviour and the model are unchanged.

Left as they are
----------------

Run A1 shows the rank network above +60 ps and the clock gate enables above +37 ps after a synthesis
at 800 ps, so we did not split the merge of halves, did not feed the running list with compares made a
cycle ahead, and did not add a local reset register in ``u_noise_floor``. The back end keeps its cycles,
and the four-lane add into ``stage1_partial`` is not split.

Review findings
---------------

The plan was reviewed against the requirements and the specification. Each finding is listed with what
was built and the test that covers it.

.. list-table::
   :header-rows: 1

   * - Finding
     - As built
     - Test
   * - H1, a seeding pixel passes an unknown floor into the arithmetic
     - the floor operand and the shift are 0 in a seeding pixel
     - ``make seeding`` (Icarus, two pixels of one channel from power-up with the floor memory unknown).
       It fails with 8 unknown events when the floor operand is not forced to 0.
   * - H2, a valid bit behind its own clock gate
     - ``difference_valid``, ``final_accepted`` and the expectations are on ``clk`` with reset, and only
       payload is gated. The split merge was not built.
     - bench runs ``reset_core`` and ``reset_joint`` (``rst_n`` in traffic). No directed test for
       ``rst_n`` in the cycle after a mask pass's last beat.
   * - M1, running list after a clear
     - not applicable, the running list is unchanged
     -
   * - M2, floor and data alignment with ``s_axis_tvalid`` gaps
     - same per-cycle valid chains, shown above
     - every bench run but ``workload`` has random gaps in ``s_axis_tvalid`` and compares the detection
       words with the model. ``make threshold`` has gaps after beats 63, 127, 191 and 255 and checks that
       the floor beside each compare is the sub-band's word in the floor memory. It fails on a copy that
       loads ``subband_floor`` one stage early (8 mismatches).
   * - M3, signedness of the compare
     - ``~delay3_negative & (excess > subband_floor)``
     - bench run ``registers`` (a faint skirt below an interferer at several ``DET_THRESHOLD`` values)
       and ``make threshold`` (every hot bit of five pixels at thresholds from 0x0003 to 0xFC40). Both
       fail on a copy without the sign term.
   * - M4, subtract and broadcast in one stage
     - subtract split by bytes over two stages, threshold registered in the detector
     - as M3. ``make threshold`` changes the low byte of the threshold between pixels and has gaps
       in ``s_axis_tvalid``.
   * - M5, loading of the shift
     - taken with each difference from the pixel's registers, which hold from beat 0 on
     - bench run ``registers`` (``FLOOR_SHIFT`` written during a pixel), runs ``floor`` and ``learning``
   * - M6, framing expectations on errors, discards and gaps
     - same selects as ``count``, flag of a well-formed beat 255 with reset
     - bench run ``framing`` (errors at beats 37, 60, 64, 127 and 255, three single-beat drops on
       consecutive cycles followed by a pixel, a down beat 127 with ``tlast``), and the bench's check of
       32 low cycles after every beat 255 in every run. ``make framing`` runs ``ifg_stream_in`` beside
       release 1.2's copy for 400,000 cycles of random traffic and compares every output in every cycle.
       It counts 885 well-formed and 41 broken beats 255, 126 beats 0 in the cycle after a drop and 977
       gaps at beats 254 to 256, with no mismatch. It fails on a copy whose expectations take the next
       beat's tlast on an error (154 mismatches) and on one that loads the hold-off with 31.
   * - M7, margin after the plan
     - open. The next endpoints were not read, because no layout was built from this RTL
     -
   * - M8, power and IR drop at 1.25 GHz
     - open, not assessed
     -
   * - L1, contingency split of ``stage1_partial``
     - not applicable, the split was not made
     -
   * - L2, local reset register
     - not added
     -
   * - L3, chirp-end marker through the back end
     - not applicable, the back end is unchanged
     -
   * - L4, missing documents
     - throughput at 1.25 GHz, the stage budget and the port budgets at 800 ps are in the specification.
       The clock and mode tables still give 941 ps only.
     -

Schedule, latency and interval
------------------------------

The stream pass, the track window, the mask pass and the back end keep their lengths, so a pixel is
still accepted every 288 cycles. Only the floor staging takes one more cycle. The track writes (270 and
271), the bank context (from 271) and the floor writes (272 to 278) do not move. The bench measures a
latency of 296 cycles and an interval of 288.

Resets, first access and scan
-----------------------------

- ``rst_n`` in mid-traffic. Every new valid bit and flag is reset by ``core_reset``, and the expectation
  registers reset to the beat 0 state with ``count`` and ``discard``. The data registers beside them
  have no reset, as before.
- First access after each reset. The first beat after the sweep meets the beat 0 expectations.
  ``s_axil_aresetn`` alone touches none of the changed registers.
- Scan. The added flops are on ``clk`` or on a gate with ``scan_en`` as test enable. No clock, gate
  type or exception is added.

What was checked
----------------

Each change was checked with ``make model-test``, ``make four-state`` and ``make function`` (bench,
coverage and mutants on ``signoff/ifg.toml``), then synthesized at 800 ps with ``make synth``. The
model's self-test and the regenerated cases passed, and ``make four-state`` passed, after every change.
``make seeding`` was written after the second change and passed on the second and the third.
``make threshold`` and ``make framing`` were written after the third and pass on it.

.. list-table::
   :header-rows: 1

   * - After the change of
     - Latency, interval (cycles)
     - Lines, branches covered
     - Mutants caught, all and control
   * - noise floor update
     - 296, 288
     - 1094 of 1096, 423 of 435
     - 30 of 30, 19 of 20
   * - ``s_axis_`` inputs
     - 296, 288
     - 1107 of 1109, 423 of 435
     - 30 of 30, 19 of 20
   * - detection limit
     - 296, 288
     - 1107 of 1109, 422 of 433
     - 30 of 30, 18 of 20

Two control mutants survive in ``make function``.

- ``difference_valid`` inverted. The candidate stage then loads in every cycle without a new difference
  and stages the held difference again, so every floor is still staged, some one cycle later, before
  the first floor write. No bench run can see it, and we found no test that would.
- The detector's threshold loaded at every beat but beat 0. Beat 0 of a pixel then takes the low byte of
  the previous pixel's threshold. It can reach the outputs only through a pixel whose
  ``DET_THRESHOLD`` differs from the previous pixel's in the low byte, and no case has such a pixel.
  ``make threshold`` (Icarus) has one and checks every hot bit against the floor plus the threshold
  beside the compare. It fails on this mutant with 2 mismatches, both on beat 0. It is not a bench
  run, so the mutant still counts as a survivor there.

A copy of the design without the sign term in the hot bit (the compare that M3 warns of) fails bench run
``registers`` and ``make threshold`` (648 mismatches). ``make seeding`` fails with 8 unknown events on
a copy whose seeding pixel does not force the floor operand to 0.

The equivalence check of ``signoff/ifg_1250mhz.toml`` reads the final layout, which does not exist for
this RTL, and failed for that reason when run as written after the first change. Run with
``-D stage=1_synth`` it passed after every change (6 of 6 items, with ``scan_en`` at 0), but it then
compares the synthesis database with the synthesized netlist, which says little about the RTL.
Placement, the tree, routing, timing, power and IR drop were not run, so no slack of the changed paths
is known.
