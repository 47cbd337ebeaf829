Design review of the spectral interference gate
===============================================

The plan of the block was reviewed twice before design work, by working concrete cases through it and
recomputing its budgets. Rows R1 to R12 come from the first review and C1 to C5 from the second. Every
row was fixed in the plan, and the rules for C1 to C5 are now stated in *Interface of the spectral
interference gate*. The last column names the bench run, check or flow run that must show the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The floor never learns. With floors at 0 after reset and noise at 20.0, every bin exceeds the
       threshold, one plateau covers each chirp, every sub-band is flagged, and every pixel falls back.
       A noise step above the threshold freezes a learned floor the same way.
     - high
     - Seeded bit per channel, cleared by reset. A channel's first pixel loads each floor with its
       sub-band mean and flags nothing. Floor plus threshold saturates at 0xFFFF. A wide chirp flags
       nothing and is no measurement (with C3).
     - bench run floor
   * - R2
     - A joint reset never resets the register file. The phase register is held, both synchronizers
       release on one edge, and the first ``clk_axil`` edge comes after the reset, so the register file
       and the slave's outputs start unknown.
     - high
     - The register-file reset is stretched on ``clk`` until two ``clk_axil`` edges after the phase
       register restarts. ``axil_clk`` is stated to stop during a joint reset.
     - bench run reset_joint, four-state check in Icarus
   * - R3
     - A waiting pixel takes the next one's context. With ``det_ready`` low, pixel N (channel 5) waits
       while N+1 (channel 9) writes its bands and the only configuration copy, so N is masked and paired
       with channel 9's bands and N+1's settings and leaves as channel 9. A register write at cycle 100
       reaches N's mask pass.
     - high
     - A context per bank (channel, configuration from beat 0, mask bands), released with the bank. A
       write takes effect from the next pixel whose beat 0 follows it.
     - bench runs registers and backpressure
   * - R4
     - A new interferer stays unmasked for about eight pixels, while the alpha-beta steps walk the band
       out from cleared tracks, and its ripple peaks leave as unflagged detections.
     - medium
     - A track with zero confidence is loaded from the measurement with zero drift. The mask is the
       union of the updated track and the pixel's own widest plateau, each plus the guard.
     - bench run interferer
   * - R5
     - A history word cannot hold a detection. Range, velocity, magnitude and a valid bit need 41 bits
       against 32, and slots left from an older pixel read as current.
     - medium
     - Up bin (11 bits), down bin (11), magnitude in Q8.1 (9) and a valid bit. All four slots are
       written for every pixel.
     - bench run fallback
   * - R6
     - A one-cycle framing-error strobe on an odd ``clk`` edge is gone before the next ``clk_axil``
       edge, so half the errors are not counted and ``irq`` stays low, while timing passes.
     - medium
     - Counters and sticky bits live on ``clk`` and are read over the synchronous path. ``irq`` is
       registered on ``clk_axil`` from ``clk``-domain state.
     - bench run framing
   * - R7
     - A target at up bins 2044 to 2047 and a foreign plateau at down bins 0 to 60 give window counts of
       9 to 12 at the target (``WINDOW`` 9), so a false plateau masks it. Local maxima at the boundary
       fail the same way.
     - medium
     - Bins outside 0 to 2047 of the current chirp count as not hot, plateaus close at 0 and 2047, and
       the local-maximum test stays within the chirp.
     - bench run edges
   * - R8
     - The grid misses most rows. The cell rails and M8 are both horizontal, so stacks from M8 land
       only where a strap lies over a rail, about one row in twenty. The SRAMs' M4 rails are horizontal
       too.
     - high
     - Via stacks from the vertical M9 straps to the M2 rails at every crossing, M8 ties between the M9
       straps, and stacks from M9 to each SRAM's M4 rails.
     - the CI flow's unconnected-supply check, and sign-off's grid and drop checks in run S1 (*Whole
       sign-off runs*): grid passes, static drop 0.92% on VDD and 0.84% on VSS
   * - R9
     - The trunk cannot run on M7 alone, because M7 is vertical and the east leg is horizontal, and
       0.064 um is not a legal width on M6 or M7.
     - medium
     - East leg on M6 and north leg on M7, with a legal width from the width table (0.16 um) or the
       default width at double spacing.
     - run G1 (*Clock tree and routing runs*): the east leg on M6 (91.8 um) and the north leg on M7
       (92.3 um); sign-off's DRC on the routed layout of run S1 finds no violation; ``make check-clock``
       on run R2 gives ``clk`` 267.7 ps at SS. The trunk was routed with the design, not alone
   * - R10
     - The stage budget overstated the logic time. With scan flops a stage leaves about 730 ps of logic,
       not 770, and a 700 ps placement target leaves 30 ps for routing.
     - medium
     - Budget 730 ps and aim at 650 ps after placement. Loop and port flops are LVT or SLVT within the
       SLVT cap.
     - placed timing at the slow corner with scan flops, clock gates, derates and uncertainty, run P4
       (*Placement runs*): WNS +87 ps with ideal clocks. Routed and extracted: +23.0 ps at SS in run S1,
       +26.5 ps after the ECO stage (run E1)
   * - R11
     - The drop target was taken at 0.7 V. At 0.63 V, 2% is 12.6 mV, so a grid sized for 13 mV would
       pass the plan and miss the requirement.
     - medium
     - The grid is sized for 12.6 mV with margin.
     - sign-off's static drop with the workload's activity, run S1: 6.44 mV (0.92%) on VDD. The SRAMs'
       power is what their Liberty states, so the figure is an estimate
   * - R12
     - ``clk_axil`` had no insertion budget. Balanced as an ordinary ``clk`` sink at 300 ps, the gate
       and two buffer levels land at 400 to 420 ps against 420 ps, or 455 to 470 ps with ``clk`` at
       350 ps, and the offset is skew on every path between the clocks.
     - medium
     - The gate is fed from an early tap of the trunk, and its subtree is balanced to land near the
       ``clk`` latency.
     - ``make check-clock`` on run R2 with sign-off's extraction: ``clk_axil`` 184.8 to 232.4 ps and
       ``clk`` up to 267.7 ps at SS. Hold at FF over all paths, those between the clocks included: -0.6 ps
       in run S1, +5.1 ps after the ECO stage (run E1)
   * - C1
     - A joint reset with ``awvalid`` and ``awready`` high just before the accepting edge stops
       ``clk_axil`` while the slave still drives ``awready``. After release the fabric counts the write
       as accepted while the slave, still in reset, drops it, and the fabric waits for a response that
       never comes. A stale ``bvalid`` or ``rvalid``, or random outputs at power-up, do the same.
     - high
     - The slave's ready and valid outputs are forced low by a ``clk`` register from the third or
       fourth ``clk`` edge after ``s_axil_aresetn`` falls until the register file is out of reset.
       Fabric logic on ``axil_clk`` takes ``s_axil_aresetn`` asynchronously.
     - bench runs reset_joint and reset_axil (``awvalid`` held across the reset, no handshake until the
       slave is out of reset, then exactly one response)
   * - C2
     - Interference wider than half a chirp is not masked. A foreign chirp over 1,000 bins masks 1,032
       bins and the pixel falls back. The next covers 1,100 bins, is taken as a floor change and adds
       no band, so its peaks leave as normal detections.
     - high
     - The widest plateau is a mask band whether the chirp is wide or not.
     - bench run interferer (a foreign chirp over 1,100 bins gives the flagged fallback)
   * - C3
     - An uneven rise of the noise floor (4.0 in bins 0 to 895, 3.0 above, threshold 2.0, k of 3)
       leaves a residue of 2.34 in the lower bins after four updates. Their 896-bin plateau flags 14
       sub-bands, whose floors then stop, and that part stays masked until reset.
     - high
     - A learning bit per channel and chirp is set by a wide chirp and cleared by a chirp with no
       plateau. While it is set, no sub-band of the chirp is flagged.
     - bench run floor (floors converge after the uneven rise, later targets are detected)
   * - C4
     - Recovery after a framing error was undefined. After ``rst_n`` in mid-pixel the stream resumes at
       up-chirp beat 100 and ``tlast`` comes at the framer's beat 27. One reading drops every later
       pixel, another counts 129 drops, and a dropped pixel's floor writes were not settled.
     - medium
     - After an error, beats are discarded through the first beat with ``tlast`` and direction down, one
       drop is counted, and a dropped pixel changes no floor, seeded bit, track, learning bit or history
       entry.
     - bench runs framing and reset_core (stream restarting at up-chirp beat 100)
   * - C5
     - The fallback median had no defined result with a missing neighbour (channels 0 and 63), with
       neighbours that had themselves fallen back, or between a median per field and one by range.
     - medium
     - Fallback results are written to the history. An invalid entry is replaced by the first valid one
       of own, lower and upper channel, the median is taken per field and per slot, and a pixel with no
       valid result sends one empty word.
     - bench run fallback (all channels masked for two frames, channels 0 and 63, entries (100, 120),
       (110, 90) and (130, 100) giving up bin 110 and down bin 100)

The SRAM pin pitches were corrected at the same time without a finding: 0.144 um on the 256x256 and
128x64 macros, 0.288 um on the 256x128 and 0.528 um on the 256x32.

The bench runs are made in every function run (*Function runs*) and in every whole sign-off run. In
run S2 (*Whole sign-off runs*) all eleven pass on the RTL, and on the synthesized and the final netlist
from three random starts and from all ones, and the four-state check passes. The figures of rows R8 to
R12 come from the runs named in them; run S2 gives the same ones on the final layout, whose DEF equals
that of run E1.

Closure at the frozen outline
-----------------------------

The sign-off of run S2 was read once more as a hand-off, and each finding was fixed in the flow. The
record is *Closure at the frozen outline* in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The outline was frozen in the README only. A flow change could move the die and still sign off.
     - medium
     - The limits hold the die area as a goal (35,213 to 35,215 um2).
     - goal ``die_area_um2`` in run S4
   * - L2
     - Scan chains stitched before the tree joined two leaves in most hops, and 4,922 of run S2's 6,718
       hold buffers served them, half of them for hops with no miss at FF alone.
     - medium
     - After the tree, each chain is ordered so that the registers of one leaf follow each other.
     - hold classes and scan shift check in run S4
   * - L3
     - Sessions with both corners give ``clk_axil`` the slow corner's latency up to its gate at FF, so
       hold between the clocks was repaired against figures that sign-off does not see (80 of 100
       endpoints had 5 ps before repair).
     - low
     - Sessions with both corners repair hold within each clock; hold between the clocks is repaired at
       FF alone, and the final stage repairs hold at FF alone as sign-off times it.
     - hold at FF in run S4
   * - L4
     - Five ``ICGx8DC`` gates were moved up to one CTS buffer 47 to 72 um away, and their clock pins saw
       up to 85.2 ps of slew at TT against the registers' 60 ps.
     - medium
     - A gate moves up only to a parent within 25 um, else gets a buffer beside it, and a gate of more
       than 12 leaves drives them through branch buffers.
     - ``make check-clock`` (gates apart) in run S4
   * - L5
     - K-means leaf clusters had no bound. Three reached 52 to 56 um, one gave 68 ps of clock slew at TT,
       and the ECO stage mended it by splitting the leaf.
     - medium
     - Clusters above 32 registers or 40 um are cut again. The ECO stage no longer touches the tree.
     - ``make check-clock`` (registers) in run S4
   * - L6
     - ``make check-clock`` judged register clock pins only, and the ECO stage had to keep its own
       clock repair.
     - low
     - The check reports registers, gates and SRAMs apart and fails above 60 ps at TT. Its self-test
       damages the driver of a gate.
     - ``make check-selftest`` in run S4
   * - L7
     - The table of runs gave area with the SRAMs for P1 to P5 and without them later.
     - low
     - One measure, the cell area without SRAMs.
     - ``runs/README.rst``
   * - L8
     - ``make check-clock`` took the latest late arrival less the earliest early arrival over the
       registers of ``clk`` in ``func`` and the SRAMs, while sign-off's ``clock_skew_ns`` takes the mean
       of each pin's early and late arrival over every register that ``clk`` reaches. On run S4 the two
       read 77.5 and 81.3 ps, and the register file behind the ``clk_axil`` gate was judged by neither
       of ours as part of ``clk``.
     - medium
     - The specification defines skew once. The check takes sign-off's per-pin measure and judges
       ``clk`` over every register, and again with the SRAMs.
     - ``make check-clock`` in run S5
   * - L9
     - The merge gate stood at the centre of its 256 registers and drove a branch buffer 104 um away,
       whose registers arrived last at SS (``update_word[235]``, 270.1 ps), 38 ps after the nearest
       branch's.
     - medium
     - A gate with a branch level stands in the middle of its branch buffers.
     - ``make check-clock`` in run S5
   * - L10
     - The register file's ungated registers had no balancing unit and arrived 20 ps ahead of its gated
       ones, first of all registers (188.8 ps at SS in run S4).
     - medium
     - Each of their leaves is a unit, padded like a gate.
     - ``make check-clock`` in run S5
   * - L11
     - The ``s_axil_`` inputs and the outputs launched by ``clk_axil`` had no arc in the Liberty
       views, and ``axil_clk`` had arcs related to itself, because ``clk_axil`` is defined on the
       clock gate's output, which is no pin of the model. A parent could not time the AXI4-Lite
       interface.
     - high
     - Both generated clocks are deleted before ``write_timing_model``, since their edges are
       ``clk`` edges of the same direction, so ``clk`` reaches their registers with the same
       latency. Port delays are skipped in that session, since deleting a clock that they name
       crashes OpenSTA.
     - Liberty check, ``s_axil_`` lines, at SS and FF
   * - L12
     - ``write_timing_model`` wrote a falling ``axil_clk`` after a rising ``clk`` edge and a rising
       one after a falling edge, which no path has (-89.4 and -468.0 ps at 1.44 fF).
     - medium
     - ``flow/timing_model_edit.tcl`` removes every table for which the session has no path.
     - Liberty check, ``axil_clk`` lines, self-test case ``liberty-clock-edge``
   * - L13
     - Setup and hold arcs left out the SDC's 5% derates, up to 23.1 ps optimistic at SS and 14.7 ps
       at FF (``s_axis_tuser[4]`` setup). A parent does not derate the constraints of a model.
     - high
     - Each constraint gets the difference that the derates make on its own paths, in the same
       session. Delay arcs keep no derate.
     - Liberty check, setup and hold lines, self-test cases ``liberty-arc``, ``liberty-reset``,
       ``liberty-output-derate``
   * - L14
     - Clock-to-output was 12.5 to 13.7 ps (SS) and 5.8 to 6.4 ps (FF) above flat timing, because
       the SDC's 5 fF, set before the SPEF was read, stayed in the reduced parasitics and was
       counted again. Without it, long output nets read up to 4.0 ps fast, because the load is taken
       at the driver.
     - medium
     - ``set_load`` is skipped in the model's session, and every clock-to-output table is filled
       from flat timing at each load, with the SPEF read again so that the load sits on the port's
       node.
     - Liberty check, clock-to-output lines, self-test cases ``liberty-scan``, ``liberty-forwarded``
   * - L15
     - The model holds the figures of an ideal edge at ``clk``. With the SDC's ``BUFx8_ASAP7_75t_L``
       at the pin every clock arrival inside the block is 5.0 ps later at SS, 3.3 at TT and 2.5 at
       FF, so input hold and output setup read that much better through the model.
     - low
     - None in the model, which has no ``clk`` transition index. The integration notes give the
       figures as a margin for the parent, 5.1, 3.4 and 2.5 ps on run C4's layout.
     - views run V1 (a probe of the driver), not the check
   * - L16
     - Plateaus measured while a chirp's learning bit was set formed tracks, which could mask targets for
       up to three pixels after the floor had converged. In the run ``floor`` the uneven rise leaves an
       896-bin plateau, and its track masked channel 12's target at up bin 300. This was the fourth
       known weakness of releases 1.0 and 1.0.1.
     - medium
     - Release 1.1: a chirp's measurement needs its new learning bit at 0 (*Interface of the spectral
       interference gate*, "Foreign-chirp detector"). The change is made on the layout of release 1.0.1
       by the layout ECO, which moves one input pin (*Release 1.1* in ``runs/``).
     - bench runs ``learning`` and ``floor``, which fail on release 1.0.1's RTL (``make bench-1.0.1``);
       sign-off of release 1.1
   * - L17
     - The AXI4-Lite budgets counted from the mean ``clk_axil`` arrival at the register file, while the
       fabric launches and samples them on ``axil_clk``. ``shift`` timed the ``axil_clk`` port as data,
       so the tree delayed the forwarded edge after the ``clk`` registers' mean, by 30 ps in releases
       1.0.1 and 1.1 and by 45 ps from release 1.2. At FF that edge left 40 to 48 ps after the budgets'
       reference in release 1.2 and 38 to 47 ps in release 2.0, and the ``s_axil_`` outputs kept about
       -2.9 and -0.3 ps of hold against it (from the releases' tables, not timed; *Releases of the
       spectral interference gate*, "Release 2.0" and "Release 1.2"). Releases 1.0.1 and 1.1 keep about
       +12.8 ps. Timed against ``axil_clk``, the routed layout of the flow after release 2.0 missed
       output hold by 6.2 ps on ``s_axil_rdata[19]``.
     - high
     - In ``func`` the budgets count from ``axil_clk`` at its pin, in ``shift`` ``axil_clk`` is a
       generated clock, and the tree stage keeps the forwarded edge within 12 ps of the ``clk_axil``
       registers' mean at SS (*Forwarded AXI4-Lite clock* in ``runs/``).
     - sign-off of run C4 (``output_hold/func/FF``)

Review of SRAM clock gating
---------------------------

The plan for release 1.2's SRAM clock gating (*SRAM clock gating*) was reviewed before its RTL by a
reviewer who had no part in it and read only the requirements, the specification and the plan, with
the kit's Liberty files for cell figures. The reviewer worked a read after a write, back-to-back reads,
the first request after each reset, capture and shift, each macro's clock pin against its registers
at SS and FF, and the gate enable's setup and hold. No case broke function. Rows G1 to G10 are the
findings, each fixed in the plan or the flow.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The plan sized each SRAM gate to ``ICGx4``. In the TT Liberty its output reaches the 60 ps clock
       pin slew limit at about 30 fF, which the macro's 25 fF pin and a short wire already make.
     - medium
     - ``ICGx5`` in SLVT, and the tree stops if a gate drives more than its one pin.
     - sign-off's clock pin slew at TT on the final layout
   * - G2
     - The plan called the enable both the request beside the macro and an OR of unit requests. A
       gate enabled one register stage ahead of ``ce_in`` would lose an isolated access.
     - medium
     - The plan states that the gate's enable is the wrapper's ``enable``, the net of ``ce_in``.
     - bench runs (isolated floor reads at beat 0), equivalence
   * - G3
     - A gate whose enable is stuck at 1 gives back the old design, which no port shows, so such a
       mutant survives. A read gate stuck at 1 only reloads held data.
     - low
     - Survivors of this kind are listed. The testbench is fixed for the release and cannot watch the
       macro clock pins.
     - mutants in sign-off, survivors listed in the verification record
   * - G4
     - The two gates of a spectrum bank take the same enable, and synthesis could merge them into one,
       which could not stand beside both clock pins.
     - low
     - ``ifg_clock_gate`` instantiates the kit's ICG cell, which synthesis keeps. ``flow/cts.tcl``
       counts one gate for each macro.
     - tree log (seven SRAM gates held back)
   * - G5
     - The saving counts only if the power run gives the gated clock nets the workload's activity.
       With the clock's own activity there, no saving would show.
     - medium
     - The power record reads the toggle rate at each macro clock pin from the workload's activity,
       which must be twice the request rate.
     - power recovery record in ``runs/``
   * - G6
     - The plan did not state the gate's own power or the workload behind the shares. At the
       workload's rate the spectrum banks are busy in 79% of cycles, not 89%.
     - low
     - The plan gives about 3 uW a gate and the shares of the workload run.
     - power recovery record
   * - G7
     - The plan gave the macro clock lead of 20 ps at SS, but hold is checked at FF, where the lead is
       about 12 ps.
     - low
     - The plan gives the FF lead, and the gate changes it by 1 or 2 ps.
     - sign-off hold at FF on the SRAM inputs
   * - G8
     - The plan gave no figure for what the request path loses to the gate.
     - low
     - About 43 ps at SS in SLVT and 11 ps at FF, from the Liberty tables, against about 740 ps left.
     - sign-off setup at SS
   * - G9
     - Static IR drop could be read with the gated power figure instead of the fixed macro powers.
     - low
     - The plan states that IR drop keeps the specification's fixed macro powers.
     - sign-off IR drop
   * - G10
     - The specification still placed the macro clock pins on the register tree and listed no gate in
       the wrappers.
     - low
     - Units, clock tree and power sections updated.
     - this document set

Review of the retiming for 1.25 GHz
-----------------------------------

The retiming plan of release 2.0 (*Retiming for the 1.25 GHz grade*) was reviewed before its RTL by a
reviewer who had no part in it and read only the requirements, the specification and the plan. The
reviewer worked the track update against the pixel gap, the bank swap, latency and interval, a reset of
each domain in traffic, the first access after each reset, capture and shift, the arithmetic of each
change and back-pressure. Rows T1 to T14 are the findings. The track window, the bank swap, latency,
interval, ``det_ready`` back-pressure and scan were found sound.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - A seeding pixel is handled as a shift of 0, so the difference uses the floor word. The floors
       are never reset, and in four-state simulation mean less an unknown floor stays unknown, so
       the seeding pixel writes unknown floors that reach the hot bits, tracks, fallback and
       ``det_valid``.
     - high
     - The floor operand and the shift are forced to 0 in a seeding pixel.
     - ``make seeding`` (Icarus from power-up with the floor memory unknown; fails with 8 unknown
       events without the fix)
   * - T2
     - A valid bit behind its own data clock gate can only load 1, and its synchronous reset never
       acts once the gate is closed, so a stale set could re-enter the back end after ``rst_n`` in
       traffic.
     - high
     - Every new valid bit and flag is on ``clk`` with reset, and only payload is gated.
     - bench runs reset_core and reset_joint. No directed test of ``rst_n`` in the cycle after a
       mask pass's last beat
   * - T3
     - After a clear of the running list, compares made a cycle ahead are picked against the old
       chirp's list, so a small candidate is lost.
     - medium
     - Not applicable in this release. The running list is unchanged, because run A1 shows the rank
       network above +60 ps after a synthesis at 800 ps.
     - none needed
   * - T4
     - The detector's floor and data could drift apart with gaps in ``s_axis_tvalid`` if one
       pipeline advanced per cycle and the other per beat.
     - medium
     - Both delay chains advance every cycle from ``beat_valid``, so ``stage2_valid`` equals
       ``delay2_valid``.
     - bench runs with random gaps, ``make threshold`` (gaps after beats 63, 127, 191 and 255; fails
       when the floor is loaded one stage early)
   * - T5
     - The compare of the signed excess with an unsigned floor turns unsigned in Verilog, so a bin
       below the threshold reads hot.
     - medium
     - ``~delay3_negative & (excess > subband_floor)``.
     - bench run registers, ``make threshold`` (both fail without the sign term)
   * - T6
     - A 17-bit subtract and the threshold's broadcast to 16 lanes in one stage exceed the 595 ps of
       logic at 800 ps.
     - medium
     - The subtract is split by bytes over two existing delay stages, from a threshold register
       taken with beat 0.
     - ``make threshold``, and the timing of the 2.0 layout
   * - T7
     - The shift register loaded at beat 0 from registers that are themselves loaded at beat 0 takes
       the previous pixel's seeding and shift.
     - medium
     - The shift is taken with each difference from the pixel's registers, which hold from beat 0.
     - bench runs registers, floor and learning
   * - T8
     - The framing expectations were not defined on an error, a discard or a gap, so the beat after
       an error could be checked against the wrong expectations.
     - medium
     - The expectations take the same selects as ``count``, and the flag of beat 255 is qualified by
       a well-formed, kept beat and reset.
     - bench run framing and the 32 low cycles check in every run, ``make framing`` (400,000 cycles
       beside release 1.2's ``ifg_stream_in``)
   * - T9
     - The plan's own goal of +25 ps for every class is not shown on paper.
     - medium
     - Judged on the layout of release 2.0 at the tree stage and at sign-off.
     - runs of release 2.0 in ``runs/``
   * - T10
     - Power and IR drop at 1.25 GHz were not assessed.
     - medium
     - The 1.25 GHz configuration has its own power goal (*Power* in the specification), and sign-
       off measures power and drop at that grade.
     - sign-off of ``signoff/ifg_1250mhz.toml``
   * - T11
     - A contingency split of ``stage1_partial`` would leave the floor a cycle ahead of the late
       sum.
     - low
     - Not applicable, the split was not made.
     - none needed
   * - T12
     - A local reset register in ``u_noise_floor`` buys no needed slack and changes the reset order.
     - low
     - Not added.
     - none needed
   * - T13
     - The chirp-end marker must travel through any new back-end stage.
     - low
     - Not applicable, the back end is unchanged.
     - none needed
   * - T14
     - Documents missing from the plan: throughput at 1.25 GHz, clock and mode tables, AXI4-Lite
       budget, the interface's clock figures.
     - low
     - Throughput and the budgets at 800 ps are in the specification. The clock and mode tables are
       brought to both grades with the release notes.
     - reading of the specification

Known weaknesses
----------------

Working cases through the reference model showed four weaknesses. The first three are not fixed and
stay as limits of the specification. The fourth is fixed in release 1.1 (row L16) and remains in
releases 1.0 and 1.0.1.

- The learning bit can stay set while a foreign chirp persists through a noise step. That chirp's
  sub-bands are then not flagged, and the floor learns it.
- Only the widest plateau of a chirp is masked. A second, narrower foreign chirp in the same chirp is
  flagged but not masked.
- A seeding pixel that holds a foreign chirp loads it into the floor, because no bin of a seeding pixel
  is hot.
- Releases 1.0 and 1.0.1 only: plateaus measured while the learning bit is set still form tracks.
  These can mask targets for up to three pixels after the floor has converged.

These weaknesses of the layout remain, and no sign-off check fails them:

- Release 2.0 candidate (run C2) only: two clock gates of ``u_track_update`` see 65.4 and 64.8 ps of
  clock slew at TT against 60 ps, behind trunk taps 180 um away. Our clock check fails it, and it is
  listed as ``clock_gate_slew``.
- Release 2.0 candidate only: setup at 1.25 GHz keeps 12.4 ps at SS, on the noise floor's write-back
  merge, with the bank 0 SRAM gate enable and address at +16.5 and +18.7 ps.
- Release 2.0 candidate only: the ``s_axis_`` capturing registers get the clock about 40 ps before the
  registers' mean arrival, from which the port budget counts, and the ``clk_axil`` registers are the
  earliest sinks of ``clk`` at every corner.
- Releases 1.2 and 2.0: the ``s_axil_`` outputs keep about -2.9 and -0.3 ps of hold at FF at the fabric
  against the ``axil_clk`` edge at the pin, derived from the releases' tables and not timed (row L17).
- Release 2.0 candidate only: one control mutant (``difference_valid`` inverted) survives every bench,
  and two more are caught only by the extra bench, which sign-off does not count at a release.
- Releases 1.0.1 and 1.1 only: hold at FF keeps 5.8 ps of margin in ``func`` and 1.4 ps in ``shift``
  (run S5; 1.9 ps in release 1.1, run E1), under the 5 ps kept for flat timing at the parent, on the
  AXI4-Lite inputs, because the hold stage timed ``func`` alone; and setup at SS keeps 9.6 ps (run S5),
  on the noise floor's phase decode into ``update_word[248]``. Release 1.2 repairs hold for both modes'
  port budgets at FF and registers the merge group from the next phase: hold at FF is +6.0 ps in both
  modes and setup at SS +118.3 ps (run S11), so hold keeps 1 ps above the 5 ps.
- Release 1.2 only: ``clk`` skew with the SRAMs is 71.5 ps at SS against the 80 ps target (run S11),
  since the gated SRAM clock pins are balanced behind their gates, and utilization at the floorplan is
  45.42% against the 46% starting figure, since the outline of release 1.1 is kept
  (``signoff/pending``).
- The SRAM power rests partly on the kit's typical-only views, which charge the clock pin on each edge.
  Of run C2's 22.03 mW for the macros at 1.0625 GHz, those views give 10.43 mW, and the rest is the
  macro powers of the specification's limits, which sign-off adds to the SRAM instances. The saving of the SRAM clock gates exists in that model; a
  real macro may spend less on an unselected edge, and the saving would then be smaller.
- The pins stand closer than first planned, since ``flow/floorplan.tcl`` rounds each edge's pitch down
  to the 0.048 um track, and on the north edge a floating-point quotient just below four tracks gave
  three. The specification now gives the built pitch (0.240, 0.144 and 1.056 um). The pins route
  without violation.
- The timing models hold the figures of an ideal ``clk`` edge, 5.1 ps early at SS against the SDC's
  driver on run C4's layout (row L15).
- Paths through the SRAMs use their typical-only views at every corner, so their slack is an estimate.
- Sign-off's DRC deck runs on a sample of the die's windows (75 of 374 in run S1), not on the whole die.
