Power recovery for release 1.2
==============================

Release 1.1 draws 49.53 mW at TT on the workload run (run S6, sign-off of the release 1.1 layout).
Release 1.2 must come to at most 42.0 mW on the same run, 15% less. Leakage is 1.07 mW (2.2%), so
we look for the saving in clock power and leave the threshold voltages alone. Every figure below
comes from run S6's power table, activity file and macro Liberty views, summed by
``flow/power_breakdown.py``::

    python3 flow/power_breakdown.py --signoff /var/cache/ifg-clean4-build/flow/signoff-eco \
        --netlist /var/cache/ifg-clean4-build/flow/results/asap7/ifg/base/9_eco.v --limits signoff/ifg.limits.toml

The table and activity are measured (gate-level simulation of the workload, 11,708 cycles). The
savings are estimates made from them, not measured on a gated layout. SRAM power rests on the kit's
typical-only SRAM views, so every SRAM figure is an estimate as well.

Breakdown before the change
---------------------------

The instance table with the fixed macro power of the limits (11.6 mW) adds up to sign-off's total
exactly, and the script stops if it does not.

.. list-table:: Sign-off figures of release 1.1 (run S6)
   :header-rows: 1

   * - Figure
     - mW
   * - ``power_mw``
     - 49.526
   * - ``macro_power_mw`` (11.6 fixed)
     - 32.686
   * - ``sequential_power_mw``
     - 8.394
   * - ``clock_power_mw``
     - 4.905
   * - ``combinational_power_mw``
     - 3.542
   * - ``internal_power_mw``
     - 31.279
   * - ``switching_power_mw``
     - 5.572
   * - ``leakage_power_mw``
     - 1.075

By unit the table gives ``u_spectrum_buffer`` 14.31 mW (four macros), the top level 5.20 mW (clock
tree and port buffers), ``u_noise_floor`` 4.68, ``u_pair_select`` 4.00, ``u_track_update`` 3.25,
``u_chirp_detector`` 2.26, ``u_peak_mask`` 2.04, ``u_rank_network`` 1.21 and the rest below 1 mW.
The clock tree buffers of ``flow/cts.tcl`` (517 cells) take 4.706 mW and the 116 ICGs 0.179 mW,
together 4.885 of the 4.905 mW clock figure. We did not trace the remaining 0.02 mW. The 9,007
registers take 8.394 mW, led by ``u_chirp_detector`` (1.96), ``u_peak_mask`` (1.63) and
``u_rank_network`` (1.14). A register whose D and Q never move burns 1.333 uW of internal power at
the clock pin (median of 1,498 such registers), and we use that figure for the clock pin below.

Each of the seven macros draws 2.859 mW of internal power, and all of it comes from the clock pin.
The Liberty view of every macro charges 1.345 pJ on each rise and each fall of ``clk`` at both
slews, whatever ``ce_in`` does, and 2 x 1.345 pJ x 1.063 GHz is 2.859 mW. The selected share is the
duty of ``ce_in``. Its toggle count fits the duty (the spectrum banks are selected in 36 bursts of
256 cycles, 9,216 cycles in all).

.. list-table:: SRAMs in run S6 (mW), selected share and saving of gating their clocks
   :header-rows: 1

   * - Macro
     - Cell
     - Internal
     - Table total
     - ``ce_in`` duty
     - ``we_in`` duty
     - Saving
   * - ``u_noise_floor/u_floor/u_ram``
     - ``fakeram7_256x256``
     - 2.859
     - 2.996
     - 0.0369
     - 0.0123
     - 2.771
   * - ``u_pair_select/u_history/u_ram``
     - ``fakeram7_256x32``
     - 2.859
     - 2.989
     - 0.0711
     - 0.0342
     - 2.672
   * - ``u_track_update/u_track/u_ram``
     - ``fakeram7_128x64``
     - 2.859
     - 2.988
     - 0.0232
     - 0.0171
     - 2.809
   * - ``u_spectrum_buffer/u_bank0/u_ram_low``, ``_high``
     - ``fakeram_256x128``
     - 2.859 each
     - 3.063, 3.039
     - 0.7872
     - 0.3936
     - 0.612 each
   * - ``u_spectrum_buffer/u_bank1/u_ram_low``, ``_high``
     - ``fakeram_256x128``
     - 2.859 each
     - 3.012, 2.999
     - 0.7872
     - 0.3936
     - 0.612 each

Of the 9,007 registers, 4,601 sit behind an ICG (the ``clk_axil`` registers behind the divider's
gate among them) and 4,406 are clocked straight from the register tree. Grouped by RTL name, 2,769
bits of the groups of 8 or more have no enable and load every cycle. Where an RTL enable is exactly
one register, its load share is that register's duty. Where the enable is a compound condition, the
Q toggles give a lower bound and the duties of registers that the condition needs give an upper
bound, and we use the upper bound. These groups load in fewer than a quarter of cycles:

.. list-table:: Register groups worth gating (uW)
   :header-rows: 1

   * - Group
     - Bits
     - Table power
     - Load share
     - From
     - Saving
   * - ``u_noise_floor/u_floor/read_data``
     - 256
     - 327.4
     - 0.0246
     - ``read_pending``
     - 491.5
   * - ``u_track_update/u_track/read_data``
     - 64
     - 84.6
     - 0.0061
     - ``read_pending``
     - 120.9
   * - ``u_noise_floor/seeded``
     - 64
     - 85.2
     - at most 0.0307
     - ``update_active`` bound
     - 116.7
   * - ``u_pair_select/u_history/read_data``
     - 32
     - 42.7
     - 0.0369
     - ``read_pending``
     - 58.5
   * - ``u_track_update/stage1_*`` (plateau band, residuals)
     - 49
     - 63.1
     - 0.0061
     - ``chirp_valid``
     - 93.3
   * - ``u_track_update/stage2_*`` (plateau band, fits, residual sum)
     - 56
     - 72.1
     - 0.0061
     - ``stage1_valid``
     - 105.6
   * - ``u_pair_select/pair_up``, ``pair_down``
     - 36
     - 47.6
     - at most 0.0184
     - ``picking`` bound
     - 66.3
   * - ``u_detection_out/read_select``
     - 16
     - 21.4
     - 0 (reset only)
     - ``fill`` bound
     - 30.1
   * - ``u_noise_floor/staging_floor``
     - 16
     - 23.0
     - 0.1968
     - ``candidate_valid``
     - 24.1
   * - ``u_chirp_detector/chirp_start``, ``chirp_end``
     - 22
     - 28.4
     - 0.0061
     - ``chirp_valid``
     - 40.8
   * - ``u_stream_in/sweep_address``
     - 8
     - 10.8
     - 0.0219
     - ``sweep_active``
     - 14.5

The rows with several groups add the script's group figures, and every group gets a gate of its
own. The saving of a group is its clock pins and its share of the leaf buffer that drives them,
times the share of cycles gated, less one ICG (0.648 uW for ``u_noise_floor/g_stage[0]``, an
``ICGx5``, or 1.884 uW for ``u_spectrum_buffer/u_context0_gate``, an ``ICGx8DC``, from 64 bits up).
The chirp registers load on ``choice_valid & choice_last``, and ``chirp_valid`` is loaded with the
same condition one cycle later. The FIFO ``fill`` never leaves zero in the workload, because every
word takes the skid register, so ``read_select`` loads only at reset. ``up_masked`` and
``down_masked`` change in only 2.3% of cycles, but their enable contains
``flag_valid & ~flag_beat[7]`` and we have no bound above for it, so they are left out. The enables
were read from the committed RTL of release 1.1.

Expected saving of release 1.2
------------------------------

.. list-table:: Expected power at TT on the workload run (mW)
   :header-rows: 1

   * - Item
     - mW
   * - Release 1.1, run S6
     - 49.526
   * - (a) SRAM clocks gated in their wrappers
     - -10.698
   * - (b) the 18 register groups above
     - -1.162
   * - (c) read data of the spectrum banks
     - -0.598
   * - Expected
     - 37.068
   * - Limit of release 1.2
     - 42.000

For (a), the saving of each macro is its internal power and its own buffer beside the clock pin
(``clock_sram_0`` to ``clock_sram_6``, 18 uW each) times the unselected share, less one ``ICGx5``.
The gain comes mainly from the three small SRAMs, which are selected in less than 8% of cycles. The
spectrum banks are selected in 78.7% and give 0.61 mW each. For (c), the two 256-bit ``read_data``
groups of the spectrum banks load on ``read_pending`` in 39.4% of cycles, more than a quarter, but
they are large and still save 0.299 mW each. The fixed macro power of 11.6 mW does not change.

Gating (a) alone is expected to bring the block to 38.8 mW, within the limit.

We did not count the next candidate. The pipeline groups with no enable (2,769 bits, mostly the
value registers of ``u_peak_mask``, ``u_rank_network`` and ``u_pair_select``) spend 5.300 mW on
clock pins and leaf buffers. Their stage valid (``flag_valid``) is high in 78.7% of cycles, so gating
them on it would save at most 1.128 mW, and it needs new enables in the RTL.

Limits of these figures
-----------------------

- The SRAM saving exists only in sign-off's model. The views charge every clock edge whether or
  not the macro is selected, and a real macro would likely spend less on an unselected edge.
- Savings are linear estimates from run S6's table. New gates move leaf buffers and change
  wire loads, and none of this was checked on a layout. The release 1.2 sign-off run is what
  measures the result.
- Every share is from the one workload run. A run with more detections or more floor updates
  selects the small SRAMs more often.
- A compound enable's share is an upper bound from register duties, so those savings are
  conservative. The clock-pin figure is a median over still registers.

Outcome
-------

Run S7, the first whole layout of release 1.2, drew 37.31 mW at TT on the workload run against the
37.07 mW expected above, and its macro power fell from 32.69 to 22.03 mW, 10.66 mW against the 10.70
expected for the SRAM gates. The register and clock parts came out 0.24 mW above the estimate, which
took the gated groups' leaf buffers as saved in full (*Release 1.2* in ``runs/``).
