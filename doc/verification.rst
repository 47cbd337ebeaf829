Verification plan of the spectral interference gate
===================================================

We verify the block against *Interface of the spectral interference gate* with a reference model, a
case generator and one self-checking testbench, and cover the physical targets with a few scripts of
our own. Everything else is judged by the ``signoff`` command. Results are kept with the runs, not in
this note, and what has not been run yet is listed under "Checks of our own" and "Sign-off".

Reference model and cases
-------------------------

The reference model (``model/ifg_model.py``) is written from the interface note alone. It processes
pixels one after the other in acceptance order, as the note's rule on shared memories allows, and gives
the detection words and the register values that a stimulus must produce. It has no notion of cycles,
because no expected word depends on timing.

The generator (``model/gen_cases.py``) builds each case from the model and writes
``tests/cases/NAME/stimulus.hex`` and ``tests/cases/NAME/expected.hex``. The first line of each file is a
``//`` comment that names its generator. A case holds only the pixels it needs (36 for workload, 6 to 16
for most others), so that all runs together stay under 40 s in Verilator. ``make model-test`` runs the
model's self-test (``model/test_model.py``) and then writes every case again into ``build/cases``, which
must equal ``tests/cases`` file for file.

Every line of ``stimulus.hex`` is one 272-bit word of 68 hex digits with no separators, and bits
``271:264`` give its kind.

.. list-table::
   :header-rows: 1

   * - Kind
     - Meaning
     - Fields
   * - 0x00
     - end of stimulus
     -
   * - 0x01
     - stream beat
     - ``[263]`` tlast, ``[262:256]`` tuser, ``[255:0]`` tdata
   * - 0x02
     - register write
     - ``[43:40]`` wstrb, ``[39:32]`` address, ``[31:0]`` data
   * - 0x03
     - register read and check
     - ``[39:32]`` address, ``[31:0]`` expected data. The bench first waits until every expected word so
       far has arrived and the block has been idle for at least 700 cycles.
   * - 0x04
     - wait until idle
     - the bench waits until every expected word so far has arrived, then 700 more cycles
   * - 0x05
     - core reset
     - ``[15:0]`` cycles of ``clk`` that ``rst_n`` is held low, applied once every earlier beat has been
       accepted
   * - 0x06
     - register file reset
     - ``[15:0]`` cycles of ``clk`` that ``s_axil_aresetn`` is held low
   * - 0x07
     - joint reset
     - ``[15:0]`` cycles of ``clk`` with both resets low together
   * - 0x08
     - mark
     - ``[31:0]`` a number that the bench may print, with no other effect

``expected.hex`` holds one 64-bit detection word a line (16 hex digits) in output order, ended by the
line ``FFFFFFFFFFFFFFFF``.

- Beats are sent in order. The bench may insert gaps and hold ``det_ready`` low as the run chooses.
- A register write completes (response received) before the next line is used, so a write between two
  beats of a pixel is a write in mid-pixel and takes effect from the next pixel.
- Every case starts from the bench's power-up, with both resets low together for at least 8 cycles and
  then the clearing sweep (the bench waits for ``s_axis_tready``).
- The generator puts a wait line before the pixel in which a core or joint reset falls, so only that
  partial pixel is lost. In the model a core reset clears the seeded bits, tracks, learning bits,
  history, counters, sticky status and framing state, and the rest of the cut pixel is dropped by the
  framing rule. A register file reset returns the configuration and ``IRQ_ENABLE`` to their reset values
  for pixels whose beat 0 follows it.

Bench runs
----------

The testbench (``ifg_tb``) is written from the interface note, not by the RTL's author. Each run is
chosen by ``+test=NAME``, reads its case with ``$readmemh`` and ends with ``BENCH PASS`` or
``BENCH FAIL``. A watchdog ends a run that stops making progress.

.. list-table::
   :header-rows: 1
   :widths: 12 34 34 20

   * - Run
     - Stimulus
     - Checks
     - Findings
   * - workload
     - 36 back-to-back pixels over several channels with noise, targets and interferers, ``tvalid`` and
       ``det_ready`` always high
     - words against the model, ``FIGURE pixel_interval_cycles`` and ``FIGURE latency_cycles``,
       activity for power
     -
   * - backpressure
     - ``det_ready`` low at random and in long stalls that each fill the detection FIFO, the next
       counted from the end of the last, so that the older pending context lies in either bank,
       ``tvalid`` gaps, adjacent pixels of different channels with interferers
     - words and order against the model, no word lost, ``s_axis_tready`` falls when both banks are
       held
     - R3
   * - framing
     - each kind of framing error, on even and odd cycles and back to back, with ``IRQ_ENABLE`` set
     - ``DROP_COUNT`` equals the errors, ``STATUS.frame_error``, ``irq`` rises, later pixels framed
       correctly
     - R6, C4
   * - registers
     - writes in mid-pixel during back-to-back traffic, byte strobes, every register and unlisted
       addresses, W1C of sticky bits
     - each pixel uses the values from its beat 0, read values against the model
     - R3
   * - fallback
     - all 64 channels masked over half a chirp for two frames, channels 0 and 63, neighbours that
       differ only in fractional magnitude, fewer than four detections, the entries (100, 120),
       (110, 90) and (130, 100)
     - fallback and empty words, per-field median (up 110, down 100 in the example), history written
       for every pixel
     - R5, C5
   * - edges
     - a target at up bins 2044 to 2047 with a foreign plateau at down bins 0 to 60, its mirror, peaks
       at bins 0 and 2047, peaks in every lane, ties, one-half candidates
     - no plateau across the chirp boundary, the target is paired
     - R7
   * - floor
     - reset, noise-only pixels, an interferer with targets, a +6.0 noise step, an uneven rise of 4.0 in
       bins 0 to 895 and 3.0 above with threshold 2.0 and ``FLOOR_SHIFT`` 3, exact-floor probes in all
       64 sub-bands (every bin at floor plus threshold, one run of ``WINDOW`` bins one step above,
       peaks just inside and just outside the masked band)
     - floor equals the mean after the seeding pixel, detections from the second pixel, floors converge
       after both steps
     - R1, C3
   * - interferer
     - an interferer that appears at a random pixel and drifts, a foreign chirp over 1,100 bins,
       tracks driven to both drift limits
     - no unflagged detection inside the band from its first pixel, the wide chirp gives the flagged
       fallback
     - R4, C2
   * - reset_core
     - ``rst_n`` alone in mid-traffic at its minimum length, the stream resuming at up-chirp beat 100, a
       beat in the first cycle after the sweep, a core reset in each of the 48 cycles before a pixel's
       last word, then a zero pixel that gives exactly one empty word
     - pixel in flight lost, one drop, register file untouched, seeding pixels after the reset
     - C4
   * - reset_axil
     - ``s_axil_aresetn`` alone at its minimum length, in each cycle of a register transfer,
       ``awvalid`` held across the reset, an access in the first cycle after
     - no handshake until the slave is out of reset, then exactly one response, reset values read,
       datapath untouched
     - C1
   * - reset_joint
     - both resets together at minimum length, from power-up and from mid-traffic, released on even and
       odd ``clk`` edges
     - register defaults in the first access, exactly one response per write, ``axil_clk`` restarts
     - R2, C1
   * - learning (from release 1.1)
     - on channels 3, 20 and 40, a foreign chirp over 1,200 bins, then a narrow plateau for three pixels
       that keeps the learning bit set, in the up chirp, in the down chirp, and in the up chirp while
       the down chirp tracks; then pixels with one target inside the narrow plateau's band; on channel 56
       a wide chirp over a band tracked with the bit at 0
     - no track from a plateau seen while learning, each target detected from the first pixel after
       it, the same plateau forms a track once the bit clears
     - L16

From release 1.1 on, a chirp's widest plateau is its track measurement only while the chirp's new learning
bit is 0 (*Interface of the spectral interference gate*, "Foreign-chirp detector"). The runs ``learning``
and ``floor`` hold the block to that rule. ``make bench-1.0.1`` runs the bench and cases on the RTL of
release 1.0.1, taken from its release commit, where both runs must fail and the other ten pass, so the
target is expected to end in ``SIGNOFF FAIL``.

The bench prints ``FIGURE pixel_interval_cycles N`` and ``FIGURE latency_cycles N`` from the workload
run. Sign-off takes them as the goals ``bench_pixel_interval_cycles`` (at most 288) and
``bench_latency_cycles`` (at most 320).

Protocol assertions
-------------------

These hold in every run and end it with ``BENCH FAIL``.

- ``det_data`` and ``det_valid`` hold while ``det_valid`` is high and ``det_ready`` low, except when
  ``rst_n`` cuts them.
- ``s_axis_tready`` stays low for at least 32 cycles after beat 255 of a well formed pixel, and exactly
  32 when a bank is free and the FIFO has room.
- The last word of each pixel appears within 320 cycles of its beat 255 when ``det_ready`` has been
  high since before that beat, and every pixel sends exactly one word with ``last`` set. The interface
  promises the 320 cycles only with ``det_ready`` always high, because after a stall a pixel can still
  wait for the mask passes of earlier pixels. The check can then fail on a correct design. This is a
  weakness of the bench, and the random stalls of ``backpressure`` have not met that case.
- ``bvalid`` and ``rvalid`` hold with their data until taken, at most one write and one read are
  outstanding, and every response is OKAY.
- No ``s_axil_`` ready or valid output is high from the fourth ``clk`` edge after ``s_axil_aresetn``
  falls until the register file is out of reset, and ``s_axis_tready`` and ``det_valid`` are low from
  the third ``clk`` edge after ``rst_n`` falls until the sweep ends. ``irq`` is not among the outputs
  that this assertion holds low, so no bench run checks that ``axil_port_hold`` forces it low, and
  the four-state run only checks that it is known. This is a weakness of the bench.
- No port is unknown after the power-up reset.
- No ``axil_clk`` edge follows a change of the slave's ready or valid outputs or of ``irq`` by one
  ``clk`` cycle. This is the condition of the port-hold multicycle in ``flow/ifg_func.sdc``.

Checks of our own
-----------------

These cover what the ``signoff`` command does not measure. Each is made to fail once on a bad input
before it is trusted, and a miss stands in ``signoff/pending`` with its figure, under a key without a
colon.

.. list-table::
   :header-rows: 1
   :widths: 22 14 44 20

   * - Check
     - Tool
     - Fails when
     - Status
   * - four-state check (``tb/four_state.sh``)
     - Icarus
     - any of ``s_axis_tready``, ``det_valid``, the ``s_axil_`` ready and valid outputs, ``irq`` or
       ``axil_clk`` is unknown after a joint reset of minimum length from an unknown state
     - in CI on the RTL
   * - floorplan and scan targets (``flow/check_placed.tcl``)
     - OpenROAD
     - utilization, keep-outs, pin sides, macro orientation, routing layers or scan chains differ from
       the specification
     - in CI on the placed database
   * - utilization (``signoff/checks/utilization.tcl``)
     - OpenROAD
     - starting utilization at the floorplan is not 46% within 0.25 points
     - in CI and in ``make signoff`` on the floorplan database: 45.91%
   * - SLVT share (``signoff/checks/slvt_share.tcl``)
     - OpenROAD
     - SLVT cells exceed 32% of cells
     - in CI on the placed database (15.47%); in ``make signoff`` on the final database: 14.08% in run
       E1
   * - global-route overflow and ranking-region congestion (``signoff/checks/congestion.tcl``)
     - OpenROAD
     - any overflow after global routing, or more than 2% of global-route cells in the ranking region
       above 90% use
     - in ``make signoff`` on the global-route database: no overflow, 85 of 24,304 cells in the
       region (0.35%) in run S2
   * - clock insertion and skew (``signoff/checks/clock_tree.tcl``)
     - OpenROAD
     - insertion exceeds 350 ps on ``clk`` or 420 ps on ``clk_axil``, or skew exceeds 80 ps
     - in ``make signoff`` on the final database with sign-off's extraction: ``clk`` 267.7 ps, skew
       70.4 ps; ``clk_axil`` 232.4 ps, skew 47.6 ps at SS in run R2
   * - scan shift simulation (``signoff/checks/scan_shift.sh`` with ``scan_chains.tcl`` and
       ``scan_shift_tb.v``)
     - OpenROAD, Icarus
     - a pattern shifted through any of the eight chains of the scan-inserted netlist does not arrive
       after the chain length
     - in ``make signoff`` on the final database: all eight chains pass in run E1

The figures above are those of the runs named; ``make signoff`` gives the current ones (README).
``make check-selftest`` (``signoff/checks/selftest.sh``) runs each check on a damaged copy of its input
and requires its own miss line; in its run all six failed as they should (*Self-test of the checks of
our own*). That run also showed these weaknesses of the checks:

- The clock check reads any SPEF that annotates every clock driver and does not compare it with the
  database, so a stale SPEF with the same net names would pass unnoticed.
- A weak leaf buffer was caught at SS only (skew 95.6 ps), while TT (72.1 ps) and FF (60.5 ps) stayed
  under the same 80 ps limit.
- Given a database without global-route data, the congestion check routes it afresh with the router's
  defaults instead of failing, and it counts withheld tracks as used.
- The self-test does not exercise the clock check's structural misses (unclocked pins, sink count), the
  scan trace's errors or the congestion check's region override.

Sign-off
--------

The ``signoff`` command judges the rest, configured for the single level ``ifg``.

- CI (``make ci``) runs ``signoff run signoff/ifg.toml --only lock,design,bench,coverage,mutants``.
  Mutants and coverage passed in run F4 (*Function runs*, section "Surviving mutants (F3, F4)"), and
  with the run ``learning`` in run F5 (section "Release 1.1 in the mainline (F5, F6)").
  Surviving mutants get better tests.
- CI runs the directed tests ``make seeding``, ``make threshold`` and ``make framing``.
- CI also runs the flow through global placement, which fails on an unconstrained endpoint, a constraint
  that matches nothing, an illegal macro or an unconnected supply, and runs ``signoff run --early`` on
  the placed database.
- ``make signoff`` rebuilds the block from a clean checkout to GDS and runs the whole command and the
  scripts above. It runs outside CI, and its failures are the next work.

Gate-level simulation, equivalence, crossings, timing in both modes at both corners, the layout checks,
the grid, static drop, DRC and LVS are the command's, and we write no check of our own for them.

Mutant 96
---------

One control mutant, ``u_noise_floor.difference_valid`` inverted (mutant 96 of run C2), survives every
bench run. We hold it to be equivalent at the ports for every legal input with ``scan_en`` low,
including a reset of either domain in any cycle, so no test is claimed to catch it and it stays a
survivor in the count. The argument follows the floor update of ``ifg_noise_floor``.

- ``difference_valid`` only times the candidate stage. It drives ``candidate_valid`` and the load of
  ``candidate_index``, ``candidate_step`` and ``candidate_floor``, and through them ``staging_index``,
  ``staging_floor`` and the 64 staged floors (``g_stage``). The staged floors reach nothing but
  ``update_word``, which loads only at the four merges of a write-back and is the floor memory's write
  data.
- The candidate is a function of the difference registers alone (``difference_index``, ``difference``,
  ``difference_floor`` and ``difference_shift``). They load only when ``subband_done`` marks the fourth
  beat of a sub-band, so two loads are at least four cycles apart. Inverted, the candidate loads in
  every cycle but the one after a difference load. Each floor it stages is still computed from one
  difference and written into that difference's own sub-band. With the difference loaded at edge D, the
  design loads the staged floor at D+3 and the mutant at D+4, and after that the mutant writes the same
  value into the same sub-band again until the next difference.
- After a core reset the mutant also stages the difference that was held when the reset came, which
  belongs to the interrupted pixel, or is unknown after power-up. The design skips it when the reset
  cut its staging short.
- A write-back starts only from ``learning_valid``, which follows beat 255 of a pixel whose 256 beats
  were all accepted after the last core reset, because that reset clears the framing count and every
  valid bit of the noise floor, the detector and the track update. Each of the pixel's 64 sub-bands
  loads the difference registers once, in order, so both designs overwrite every staged floor with this
  pixel's value before the write-back. The last is sub-band 63. Its difference loads at edge D,
  ``learning_valid`` is high in the cycle before D+8, and the merge of group 3 loads ``update_word`` at
  D+17, 13 cycles after the mutant's late load. The sub-bands of groups 0 to 2 are staged at least 64
  beats earlier.
- A core reset during a write-back stops it at the same edge in both designs. ``s_axil_aresetn`` alone
  changes only the configuration that the next pixel takes at its beat 0. The floor, the shift and the
  sub-band index are taken with each difference, so a change of ``FLOOR_SHIFT`` or of channel between
  pixels makes no difference either.

Every floor write therefore carries the same word to the same address in the same cycle, and no other
output depends on these registers. This is an argument from the RTL, not a proof. Sign-off's own proof
of the mutant, from a start of zeros with the macros cut out, reported a difference in its first
frame, and its analysis of the floor macro's pins did not finish within its limit. The side-by-side
random runs in *Function runs*, section "Survivors of run C2 (T1)", found no differing floor write or
port cycle.
