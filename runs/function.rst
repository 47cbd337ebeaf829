Function runs
=============

These runs are ``signoff run signoff/ifg.toml --only ...`` on the RTL, with the eleven bench runs of the
verification plan, and twelve from release 1.1 on, when the run ``learning`` joined them. Bench figures
come from the workload run.

RTL as Yosys reads it (F2)
--------------------------

The first mutant run stopped before drawing a mutant, because the bench failed on the RTL as Yosys
writes it out, while it passed on the RTL in Verilator::

    error run: with no mutant on, run test=workload of ifg_tb does not pass on the RTL as Yosys reads it
    ERROR cycle 815: detection word 1: expected 0000082800280dc0 got 0000086e0fd81220

We swapped one unit at a time for its Yosys read-back in an otherwise plain RTL bench. Only
``ifg_pair_select`` failed. Its pair store wrote ``pair_up[pair_count*3 +: 3]``, which Yosys writes out as
a part-select at a partly negative offset, and a two-module test showed Verilator evaluating that
differently from Icarus, which agreed with the RTL. Each entry of the store now has its own decoded write
(59c1092), and all units pass read back. The synthesized netlist does not go through this path, so the
equivalence checks of the first full pass remain the test of the netlist itself.

Surviving mutants (F3, F4)
--------------------------

With the read-back fixed, 22 of 30 mutants over all modules were caught, against 26 needed, and 17 of 20
in control logic::

    fail all: 73.333 % (at least 85), 22 of 30 caught
    note: survivor 6 (all): rtl/ifg_sram_floor.v:28: u_noise_floor.u_floor.read_data[36] inverted
    note: survivor 17 (all): rtl/ifg_chirp_detector.v:109: u_chirp_detector.hot[10] stuck at 0
    note: survivor 25 (all): ... u_noise_floor.g_stage[29].u_gate.enable stuck at 0

The cases held too few decisions that turned on one floor bit, one lane's hot bit or one sub-band's
staged mean. We added probes to the floor run that seed every sub-band with an exact floor and put every
bin exactly at floor plus threshold, with one run of ``WINDOW`` bins one step above it and peaks just
inside and outside the masked band, so that a floor wrong by 1/256 in any sub-band changes a word.
Drifting tracks that reach both drift limits, stalls that fill the FIFO with either bank older, and a core
reset in each of the 48 cycles before a pixel's last word catch the others. The design was not changed.

.. list-table::
   :header-rows: 1

   * - Run
     - All modules
     - Control logic
   * - F3, 59c1092
     - 22 of 30
     - 17 of 20
   * - F4, daabaa0 (``PEAKS`` 6)
     - 30 of 30
     - 19 of 20

The one survivor in control logic is the load enable of a spectrum bank's output register stuck at 1.
The mask pass uses that register only two cycles after its own read of a bank that it owns, so the
extra loads change no output. A copy of the RTL with both enables forced passes all eleven runs.

``PEAKS``
---------

The first synthesis, at ``PEAKS`` 4, gave 44,160 standard cells and the seven SRAMs (8,340 flops, 113
clock gates). After the noise floor and back end were restaged, the placed design held 37,683 cells at
``PEAKS`` 4 (run P2). ``PEAKS`` 6, the largest accepted value,
gives 42,467 (run P4), nearest the planned 50,000, so the design uses 6. With it the bench gives a pixel
interval of 288 cycles and a latency of 296, and synthesis gives 43,413 cells with the SRAMs. We add no
logic to reach the planned size.

Release 1.1 in the mainline (F5, F6)
------------------------------------

The learning rule of release 1.1 moved from ``eco/track_measure.patch`` into the tree: the changed line
of ``rtl/ifg_track_update.v``, the model, the regenerated ``floor`` case, the new ``learning`` case and
its bench run in ``design.json``. The testbench is unchanged, and ``learning`` runs through its generic
case path. We ran the function checks on commit 1244421 with exactly that change, in a copy of the
tree, on four threads (run F5):

- ``make model-test`` gave ``19 passed, 0 failed``, and the cases written again equal ``tests/cases``.
- ``make function`` ended in ``SIGNOFF PARTIAL ifg (not signed off): 5 passed``, with no check failed.
- ``make four-state`` gave ``FOUR-STATE PASS``.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 36 s
   PASS  coverage     3 of 3 items passed, 37 s
   PASS  mutants      2 of 2 items passed, 190 s
           note: survivor 109 (control): rtl/ifg_sram_spectrum.v:40: u_spectrum_buffer.u_bank1.read_pending stuck at 1 ...

.. list-table::
   :header-rows: 1

   * - Figure
     - F4 (release 1.0.1)
     - F5 (release 1.1 in the mainline)
   * - bench runs passed
     - 11 of 11
     - 12 of 12
   * - lines covered
     - 99.81%
     - 99.814% (1,074 of 1,076)
   * - branches covered
     - 97.5%
     - 97.5% (429 of 440)
   * - mutants, all modules
     - 30 of 30
     - 30 of 30
   * - mutants, control logic
     - 19 of 20
     - 19 of 20
   * - pixel interval, latency
     - 288, 296 cycles
     - 288, 296 cycles

The survivor is of the kind that run F4 left, the load enable of a spectrum bank's output register
stuck at 1 (section "Surviving mutants (F3, F4)").

``make bench-1.0.1`` then ran the same bench and cases on release 1.0.1's RTL, taken from commit
c6d0793 (run F6). It ends in ``SIGNOFF FAIL`` as expected, with ``learning`` and ``floor`` failing and
the other ten runs passing. A second run gave the same lines.

.. code-block:: text

   FAIL  bench        13 of 15 items passed, 35 s
           fail run/test=floor: BENCH FAIL, after: run floor: 54811 stimulus lines, 234 expected words, clk period 0.941 ns
           fail run/test=learning: BENCH FAIL, after: run learning: 9477 stimulus lines, 38 expected words, clk period 0.941 ns
   SIGNOFF FAIL ifg_1_0_1 (not signed off): 1 passed; failed: bench

The first miss in each log:

.. code-block:: text

   run.test=floor.log:ERROR cycle 8278: detection word 34: expected 00000c27601e2800 got 00010cd16fce2600
   run.test=learning.log:ERROR cycle 2570: detection word 5: expected 0001035640140e00 got 000143d6601e0e00

Gate-level simulation and equivalence were not run on the mainline's RTL in these runs, because they
need a synthesis and a layout of it.


Survivors of run C2 (T1)
------------------------

Run C2 (f11a0f7), after the sub-band sums were split into four stages, left three mutants::

    3 (all): rtl/ifg_noise_floor.v:152: bit 0 of 'stage1_pair[2*quarter]' stuck at 1
    93 (control): rtl/ifg_chirp_detector.v:75: 'beat_number == 8'd0' inverted, in the logic of u_chirp_detector.threshold
    96 (control): rtl/ifg_noise_floor.v:180: u_noise_floor.difference_valid inverted

Mutant 3 moves a sub-band sum by at most 4 per beat, so the mean changes only when the sum lies
just below a multiple of 64. Every floor probe of the ``floor`` run seeds with flat bins, whose sums are
exact multiples of 64, so none of them could see it. Mutant 93 lets beat 0 of a pixel take the previous
pixel's detection threshold. The Icarus test ``make threshold`` catches it, but sign-off counts only
bench runs.

We added an ``[[extra_bench]]`` to ``signoff/ifg_shared.toml``. It is the main bench again, on two cases
that ``tests/gen_extra_cases.py`` writes with the model (``make model-test`` writes them again and
compares them with ``tests/cases``):

- ``subband_mean`` seeds 32 channels. In half of the sub-bands every bin pair has an even sum and the
  sub-band sum is 2 below a multiple of 64, and in the other half every pair sum is odd and the sum is
  a multiple of 64. A probe pixel then checks one up and one down sub-band of each channel against its
  exact floor, so that every one of the 64 sub-band positions is checked once. A pair sum one too high
  or one too low moves a probed floor by one step and changes a word.
- ``threshold_switch`` alternates the detection threshold between 0x0100 and 0x0155 from pixel to pixel,
  with guard 0. The first 16 or 41 up bins lie between the two limits, and a peak at bin 8 is hidden
  only by a plateau over beat 0.

Each case was first seen failing on the mutant alone. In copies of the tree with the mutant written in
by hand and only the two new runs in the bench, ``signoff run --only design,bench`` gave:

.. list-table::
   :header-rows: 1

   * - Copy
     - ``subband_mean``
     - ``threshold_switch``
   * - unchanged RTL
     - pass
     - pass
   * - mutant 3 by hand
     - fail, 20 errors
     - pass
   * - mutant 93 by hand
     - pass
     - fail, 11 errors

The first misses were::

    mutant 3:  ERROR cycle 1215: detection word 1: expected 00010042f3d91d00 got 00000042f42b2140
    mutant 93: ERROR cycle 1581: detection word 2: expected 0001287e40140e00 got 0000287e40140e00

``make function FUNCTION_OUT=build/flow/signoff-function-T`` on 590c334 (run T1, four threads) then
caught both, in the same runs and with the same first misses:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 57 s
   PASS  coverage     3 of 3 items passed, 58 s
   PASS  mutants      2 of 2 items passed, 208 s
           note: all: 96.7% by the design's own bench alone, which is what binds at a release
           note: control: 90.0% by the design's own bench alone, which is what binds at a release
           note: survivor 96 (control): rtl/ifg_noise_floor.v:180: u_noise_floor.difference_valid inverted

.. list-table::
   :header-rows: 1

   * - Figure
     - C2, f11a0f7
     - T1, 590c334
   * - mutants, all modules
     - 29 of 30
     - 30 of 30
   * - mutants, control logic
     - 18 of 20
     - 19 of 20
   * - lines, branches covered
     - 99.82%, 97.47%
     - 99.82%, 97.47%
   * - pixel interval, latency
     - 288, 296 cycles
     - 288, 296 cycles

An extra bench does not count at a release. There the bars are judged on the main bench alone, which
still misses mutants 3 and 93 (29 of 30 and 18 of 20). The main bench already has twelve runs, the most
that sign-off allows, so the two cases can join it only in place of a run or inside one.

Mutant 96 survives. The register only times the candidate stage, and the candidate, step and floor it
loads come from the difference registers, which change only with a finished sub-band, at least four
cycles apart. Inverted, it loads the same values one cycle later and keeps the staging registers loading
the same value in the cycles between. Right after a core reset it also stages the difference of the
interrupted pixel. That value never reaches the floor memory, because a write-back follows only a
finished pixel, which stages all 64 sub-bands again first. In Icarus traces of six pixels the mutant
staged the last sub-band of each pixel one cycle after the design did, and 13 cycles before the
write-back merged its group (*Verification plan of the spectral interference gate*, section "Mutant 96").

We also ran the design and a copy with mutant 96 written in by hand side by side in Icarus, on one
random stream: pixels on four channels with plateaus that set sub-band flags and learning bits, framing
errors, writes of the floor shift and the detection threshold, and core resets at random points of a
pixel and just after its last beat. Every output port and every write to the floor memory was compared
in every cycle. The same comparison with mutant 3 written in instead was seen to fail.

.. list-table::
   :header-rows: 1

   * - Copy
     - Pixels
     - Core resets
     - Floor writes
     - Differing writes
     - Differing port cycles
   * - mutant 96, seed 96
     - 200
     - 34
     - 610
     - 0
     - 0
   * - mutant 96, seed 7
     - 300
     - 46
     - 968
     - 0
     - 0
   * - mutant 96, seed 8
     - 300
     - 53
     - 946
     - 0
     - 0
   * - mutant 3, seed 96
     - 40
     - 7
     - 124
     - 109
     - 0

The comparison reaches into both copies and is not part of the repository. We found no port-visible
effect of mutant 96, and no test was added for it. Neither the reasoning nor the random runs are a
proof, and sign-off's own proof did not finish within its limit. Note that mutant 3 changed no port in
40 random pixels, which is why it needed the exact probes of ``subband_mean``.
