Release 1.1: no track from a plateau seen while learning
========================================================

Releases 1.0 and 1.0.1 took the widest plateau of a chirp as the track measurement whenever the
chirp was not wide. While the learning bit was set after a wide chirp, the narrower plateaus of a
floor that was still learning therefore formed tracks, and those tracks could mask real targets
after the floor had converged. This was the fourth known weakness in the design review (row L16). In
release 1.1 the measurement is the widest plateau only if the chirp's new learning bit is 0
(*Interface of the spectral interference gate*, "Foreign-chirp detector"). The change is made on the
layout of release 1.0.1 by an ECO, so that the frozen tree still builds release 1.0.1.

The frozen tree is not touched. The change is ``eco/track_measure.patch``, which ``make eco-src``
(``eco/eco.mk``) applies with ``patch -p1 --fuzz=0`` to a copy of ``rtl/``, ``tb/``, ``model/``,
``tests/`` and ``design.json`` in ``build/eco/src``. Sign-off runs on that copy through
``signoff/ifg_eco.toml``, which includes the locked limits.

Change of function
------------------

.. list-table::
   :header-rows: 1

   * - File
     - Change
   * - ``rtl/ifg_track_update.v``
     - ``stage1_measured <= chirp_any & ~chirp_learning`` in place of ``chirp_any & ~chirp_wide``.
       No other line of the RTL changes.
   * - ``model/ifg_model.py``
     - the measurement tests the new learning bit in place of the wide flag
   * - ``model/test_model.py``
     - ``test_narrow_plateau_while_learning_forms_no_track``, in either chirp
   * - ``model/gen_cases.py``, ``tests/cases/learning/``
     - the new case ``learning`` (37 pixels, 38 words)
   * - ``tests/cases/floor/``
     - written again by the patched generator: two more words, and ``DETECTION_COUNT`` 0x2A in place
       of 0x28 in one read. No beat changes.
   * - ``design.json``
     - the run ``+test=learning``, the bench's twelfth
   * - ``tb/ifg_tb.sv``
     - the cases are read from ``CASE_FOLDER``, default ``tests/cases``

The bench needs the define because ``signoff`` builds and runs every bench from the project's root,
where ``tests/cases`` is the frozen tree's. ``eco/copy_design.py`` writes the design files that
``signoff/ifg_eco.toml`` reads, with paths into the copy and ``CASE_FOLDER`` set to
``build/eco/src/tests/cases``: ``design-patched.json`` with the patched RTL, and
``design-frozen.json`` with the frozen RTL (``-D rtl=frozen``).

``chirp_learning`` already fed ``stage1_learning``, so the new term adds no register. The layout ECO
below finds that the netlist already holds the new term on a net, and needs no cell.

New cases
---------

The run ``learning`` holds four scenes on channels 3, 20, 40 and 56, whose neighbours are unused. In
the first three a foreign chirp over 1,200 bins sets the learning bit, a narrow plateau keeps it set
for three pixels, and the next pixels hold only a target inside that plateau's band. Under the old
rule the coasting track masks the target, the pixel falls back to the history word, and the number
of words stays the same, so each scene fails on its own words. The fourth scene holds a wide chirp
over a band that is tracked with the bit at 0. It behaves alike under both rules and is there for the
mutant ``m4`` below.

.. list-table::
   :header-rows: 1

   * - Scene
     - Frozen RTL, patched bench (``make eco-bench-frozen``)
     - Patched RTL (``make eco-bench``)
   * - up chirp learns, channel 3
     - ``ERROR cycle 2570: detection word 5: expected 0001035640140e00 got 000143d6601e0e00``, and
       word 6 alike
     - pass
   * - down chirp learns, channel 20
     - ``ERROR cycle 6486: detection word 16: expected 0001149ce01e0e00 got 000154d6601e0e00``, and
       word 17 alike
     - pass
   * - up chirp learns while the down chirp tracks, channel 40
     - ``ERROR cycle 10334: detection word 27: expected 0001283c00280e00 got 000168d6601e0e00``, and
       word 28 alike
     - pass
   * - wide chirp over a tracked band, channel 56
     - pass (no word differs)
     - pass
   * - counters at the end
     - ``ERROR cycle 14203: register read at 2c (stimulus line 9477): expected 00000006 got 0000000c``
     - pass

On the frozen RTL the run ``floor`` fails too, first at ``ERROR cycle 8278: detection word 34:
expected 00000c27601e2800 got 00010cd16fce2600``. That is channel 12's target at up bin 300 after the
uneven rise, which the old rule masked with the track of the 896-bin plateau. The other ten runs pass:
``FAIL bench 13 of 15 items passed`` with ``fail run/test=floor`` and ``fail run/test=learning``. On
the patched RTL both runs pass (``run learning finished at cycle 14304 with 0 errors``, ``BENCH
PASS``).

The model's new test fails on the model of release 1.0.1 (``18 passed, 1 failed``) and passes on the
patched one (``19 passed, 0 failed``). ``make eco-model-test`` also writes every case again with the
patched generator and finds them equal to the patch's.

Bench, coverage and mutants
---------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0
     - Patched copy (``make eco-function``)
   * - bench
     - 11 of 11 runs pass (S4)
     - ``PASS bench 15 of 15 items passed`` (12 of 12 runs, 3.3 s of simulation)
   * - pixel interval, latency
     - 288, 296 cycles (S4)
     - 288, 296 cycles
   * - coverage
     - 99.81% of lines, 97.5% of branches (S4)
     - ``99.814 % (at least 90), 1074 of 1076`` lines, ``97.5 % (at least 90), 429 of 440`` branches
   * - mutants
     - 30 of 30 and 19 of 20 (F4)
     - ``30 of 30 caught``, ``19 of 20 caught``
   * - four-state check
     - pass (S4)
     - ``FOUR-STATE PASS`` (``make eco-four-state``)

The survivor in control logic is ``u_spectrum_buffer.u_bank1.read_pending stuck at 1``. It is the
survivor of run F4, the load enable of a spectrum bank's output register (*Function runs*, section
"Surviving mutants (F3, F4)"). The frozen tree's
own bench still passes unchanged (``signoff run signoff/ifg.toml --only lock,design,bench``: ``PASS
bench 14 of 14 items passed``).

The draw of 50 mutants did not reach the new term. The term was therefore changed in copies of
``ifg_track_update.v``, one change a copy, and the bench of ``signoff/ifg_eco.toml`` ran on each. This
is a probe and not the ``mutants`` check. Its copies were kept in the build folder only, which has
since been replaced, so it can't be run again from the repository.

.. list-table::
   :header-rows: 1

   * - Mutant
     - ``stage1_measured <=``
     - Runs that fail
   * - m1
     - ``chirp_any``
     - registers, floor, learning
   * - m2
     - ``~chirp_learning``
     - eight runs
   * - m3
     - ``chirp_any & chirp_learning``
     - seven runs
   * - m4
     - ``chirp_any & ~chirp_old_learning``
     - learning (words 36 and 37), after the fourth scene was added
   * - m5
     - the other chirp's old learning bit
     - learning
   * - m6, m7
     - the up or the down chirp's old learning bit for both
     - learning
   * - m8
     - ``chirp_any & ~chirp_wide`` (the frozen term)
     - floor, learning

``m4`` measures a wide chirp when the learning bit was 0 before it, and passed every run until the
fourth scene was written. A wide chirp that arrives with the bit at 0 and no track loads a track of
confidence 1 that never masks anything, so the scene puts a tracked band ahead of the wide chirp and
a target beyond that band after it.

