Clock tree for release 2.0
==========================

The ``clk`` tree of ``flow/cts.tcl`` runs from the pin at the southwest corner through a trunk of two
BUFx16f to the centre of the registers, where the register root and the roots of the direct, leaf
and deep gates, of the SRAM gates and of the ``clk_axil`` chain stand side by side. CTS builds a tree
below each root, and the balancing rounds then pad early gates with BUFx4 delay buffers, move late
ones up their tree and bring the SRAM gates 20 ps ahead of the registers' mean at SS. Release 1.2
signed off with ``clk`` skew of 62.9 ps over the registers and 71.5 ps with the SRAMs at SS, where
run S7 had 54.0 ps for both, and with insertion grown from 257.2 to 282.7 ps. The 1.25 GHz grade
wants both skews well under 80 ps and less insertion. This record finds the cause and tests a fix at
the tree stage.

Runs
----

Every run below stops at ``5_1_cts.odb`` (``make cts``, four threads). Skew and insertion are read at
SS in two ways. ``make check-clock`` estimates the wires from placement with every clock wire as M5.
The global-route estimate is our own script, kept out of the repository: it routes the tree-stage
database globally in memory with the route stage's settings (signals on M2 to M7, the clock on M6 and
M7, the same adjustment and macro extension), reads the wires from that route and reports each sink's
arrival, its path of drivers and their places. Arrivals are the mean of early and late arrival, as in
the clock check. On S11's ``5_1_cts.odb`` the global-route estimate gives 67.3 and 73.9 ps against
sign-off's 62.9 and 71.5 ps on ``8_hold.odb``, and it picks the same latest sink and the same two
bank 0 SRAMs as the earliest, while ``make check-clock`` gives 47.8 and 48.4 ps there. On K1 it gives
57.9 ps against the 54.0 ps that sign-off recorded for S7. Routed and extracted layouts of the runs
below do not exist. K1, K8 and K9 build at 941 ps and the others at 800 ps, which changes the repairs
but not the way that arrivals are read.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit and placement
     - Tree
   * - K1
     - 8bd0fb6, clean clone, empty build folder
     - S7's tree rebuilt
   * - K2
     - df331b3 (1.25 GHz build), clean clone
     - as committed
   * - K3
     - K2's placement
     - leaves split at the SRAMs
   * - K4
     - K2's placement
     - K3, clock wires estimated as M6
   * - K5
     - K2's placement
     - K3, pads at 22 ps, a late padded unit loses a pad
   * - K6
     - K2's placement
     - K5, a pad stays where its removal would leave the unit early (the fix)
   * - K7
     - K2's placement
     - K6, clock wires estimated as M6
   * - K8
     - S11's placed database (1ab03a1), copied
     - K6's ``flow/cts.tcl`` on 1ab03a1
   * - K9
     - K1's placed database (8bd0fb6)
     - K6's ``flow/cts.tcl`` on 8bd0fb6

K1 reproduces S7 wherever the records give a figure before routing: the die of 215.352 x 161.460 um
(34,770.7 um2), 46.02% utilization at the floorplan, 9,039 scan flops, and the leaves that the own
checks record names from S7's databases (``clock_leaf_15925_3`` with 32 sinks on
``clock_branch_15925_0``, and the busiest leaf ``clock_leaf_39013_2`` on a gate). The records give no
skew or insertion of S7 before routing, so K1's clock figures could not be compared.

S7 against S11
--------------

The trunk, the roots and the levels are the same in both trees: the trunk ends at (131.3, 55.0) um in
S7 and (132.2, 56.7) um in S11, and every sink sits 7 to 10 cells below the pin. The macros keep their
x positions but for the history and track column, which moves 1.3 um east with the wider core, and
the band sits 2.16 um higher in S11 because of the fixed outline. Between 8bd0fb6 and
1ab03a1 the tree script changed only the target of the ``axil_clk`` port buffer (30 to 45 ps after
the registers' mean), which moves no sink of ``clk``.

.. list-table:: Earliest and latest ``clk`` sinks at SS (ps, location in um, cells from the pin)
   :header-rows: 1

   * - Tree and wires
     - Earliest register
     - Earliest SRAM clock pin
     - Latest sink
   * - S7 (K1), placement
     - 258.8 ``u_axil_regs/write_address[6]`` (97.3, 157.5), 8
     - 262.8 ``u_noise_floor/u_floor`` (36.3, 157.2), 7
     - 311.9 ``u_detection_out/read_select[0]`` (202.7, 35.5), 8
   * - S7 (K1), global route
     - 221.0 ``u_axil_regs/doppler_window_high[1]`` (100.9, 135.7), 8
     - 228.6 ``u_noise_floor/u_floor`` (36.3, 157.2), 7
     - 278.9 ``u_peak_mask/land_values[103]`` (137.0, 101.7), 9
   * - S11, placement
     - 252.2 ``u_axil_regs/write_address[6]`` (97.3, 157.8), 9
     - 251.6 ``u_spectrum_buffer/u_bank0/u_ram_high`` (77.3, 159.2), 7
     - 300.1 ``u_rank_network/down_bins[34]`` (149.7, 44.1), 10
   * - S11, global route
     - 236.0 ``u_axil_regs/doppler_window_high[0]`` (100.4, 136.2), 9
     - 229.4 ``u_spectrum_buffer/u_bank0/u_ram_high`` (77.3, 159.2), 7
     - 303.3 ``u_noise_floor/g_stage[12].value[15]`` (73.6, 97.3), 10
   * - S11 ``8_hold``, sign-off SPEF
     - 219.8 ``u_axil_regs/doppler_window_high[0]`` (100.4, 136.2), 9
     - 211.2 ``u_spectrum_buffer/u_bank0/u_ram_low`` (65.1, 159.2), 7
     - 282.7 ``u_noise_floor/g_stage[12].value[15]`` (73.6, 97.3), 10

.. list-table:: Groups and branches at SS
   :header-rows: 1

   * - Figure
     - S7 (K1)
     - S11
   * - gates driving their registers, gates with leaves (leaf buffers)
     - 66, 52 (233)
     - 62, 56 (244)
   * - registers behind two delay buffers, a root's included
     - 605
     - 1,001
   * - sinks across an SRAM from their leaf buffer, worst extra delay (global route)
     - 15 on 6 nets, 11.5 ps
     - 17 on 9 nets, 18.0 ps
   * - SRAM pins ahead of the registers' mean, placement and global route
     - 11.2, 19.0 ps
     - 16.6, 26.0 ps
   * - ``clk_axil`` registers, earliest against the registers' mean (global route)
     - -40.6 ps
     - -27.4 ps
   * - skew over the registers, with SRAMs, insertion: placement
     - 53.1, 53.1, 311.9
     - 47.8, 48.4, 300.1
   * - the same, global route
     - 57.9, 57.9, 278.9
     - 67.3, 73.9, 303.3
   * - the same, sign-off
     - 54.0, 54.0, 257.2 (recorded)
     - 62.9, 71.5, 282.7

Cause
-----

No change to the tree's flow caused the growth. The fixed outline moved the macros and the placement a
little, and the tree then landed differently within what its balancing allows, in three ways that the
placement estimate does not see.

- ``u_noise_floor/g_stage[12].value[15]`` was placed in the channel west of the bank 0 high SRAM,
  23.5 um west of its leaf buffer on the east side. Leaf nets route on M2 to M5, which the macro blocks,
  and the sink arrived 15.8 ps after its leaf at sign-off, against 2.9 ps in the tree. It alone set the
  insertion of S11 (the next sink is at 270.3 ps) and the late end of both skews. S7 had such sinks
  too, but none at the late end.
- The balancing rounds time the tree with every clock wire as M5, while the route stage puts the trunk
  and the upper levels on M6 and M7 and the leaves on M2 to M5. Branches with long upper wires gain the
  most from routing. The SRAM root runs 117 um from the trunk end to the tops of the banks, and its pins
  led the registers' mean by 16.6 ps in S11's tree and 24.8 ps at sign-off, so the bank 0 SRAMs became
  the early end. In S7 the ``clk_axil`` registers were earlier still and hid them, which is why S7's
  skew was the same with and without the SRAMs.
- Pads assumed 18 ps, but a BUFx4 pad gives 22 to 23 ps at SS, and a padded gate that came out late
  kept its pads, since neither a move nor a feed applies behind a pad. S11 had 1,001 registers behind
  two delay buffers against 605 in S7, and its padded ``g_stage`` and counter gates were 18 to 27 ps
  after the registers' mean at sign-off, the largest group of late sinks.

Fix
---

``flow/cts.tcl`` now does three things.

- After CTS, every load of a clock buffer whose straight path to the buffer crosses an SRAM is moved to
  a leaf buffer of its own at the centre of the loads on its side, fed from the net that feeds the
  buffer. On K2's placement this moves 14 loads to 8 buffers::

      CTS 14 loads across an SRAM from their leaf moved to 8 leaf buffers of their own

- Pads are counted at 22 ps.
- A padded unit that is late by more than half a step loses one pad, unless the pad's own delay would
  then leave it early by more than half a step. Without that guard one gate of the deep root swung
  between two states in each of the last four rounds of K5. In K6::

      CTS u_spectrum_buffer/u_bank1/u_low_gate/u_icg is 17.5 ps late behind clock_delay_30: pad removed
      CTS u_spectrum_buffer/u_bank1/u_high_gate/u_icg is 16.9 ps late behind clock_delay_31: pad removed
      CTS round 4 moved 0 roots and pins

We also tried the M6 wire estimate in the tree, which brought the model's gate offsets closer to
sign-off on S11 (a standard deviation of 5.3 ps against 7.0 ps for M5). On K2's placement it gained
0.4 ps in K4 and lost 6.2 ps in K7, so the tree keeps M5.

Results
-------

.. list-table:: ``clk`` at SS on ``5_1_cts.odb``: skew over the registers, with the SRAMs, and insertion (ps)
   :header-rows: 1

   * - Run
     - ``make check-clock``
     - Global route
   * - K2, before
     - 53.1, 53.1, 305.4
     - 46.7, 47.3, 284.0
   * - K3
     - 53.1, 53.1, 305.4
     - 44.5, 44.5, 281.8
   * - K4
     - 53.1, 53.1, 305.4
     - 44.1, 44.1, 281.4
   * - K5
     - 53.1, 53.1, 305.4
     - 39.6, 39.6, 276.9
   * - K6, after
     - 53.1, 53.1, 305.4
     - 39.6, 39.6, 276.9
   * - K7
     - 53.1, 53.1, 305.4
     - 45.8, 45.8, 283.1
   * - S11's own tree
     - 47.8, 48.4, 300.1
     - 67.3, 73.9, 303.3
   * - K8, fix on S11's placement
     - 44.9, 44.9, 297.1
     - 42.8, 48.0, 278.8
   * - K1, S7's tree
     - 53.1, 53.1, 311.9
     - 57.9, 57.9, 278.9
   * - K9, fix on S7's placement
     - 53.1, 53.1, 311.9
     - 56.7, 56.7, 277.7

On the 1.25 GHz placement the fix takes 7.1 ps off the skew over the registers, 7.7 ps off the skew
with the SRAMs and 7.1 ps off the insertion in the global-route estimate. On S11's placement it removes
the growth: 42.8 and 48.0 ps against 67.3 and 73.9 ps, and 24.5 ps less insertion. No sink is left
across an SRAM from its leaf in K6, K8 or K9, but for one read gate in K6 that the balancing moved
onto a new leaf (5.4 ps). ``make check-clock`` does not change on K2's placement, because its ends are
sinks that the fix leaves alone: the latest is ``u_noise_floor/update_word[244]`` behind
``u_merge_gate``, whose 114 um wire from the gate to a leaf the M5 estimate puts 29 ps after the mean,
while the global route puts it 12 ps after. TT and FF do not change either (skew 50.4 and 50.9 ps,
insertion 253.9 and 228.7 ps). The worst clock pin slew at TT is 34.4 ps at the registers, 33.9 ps at
the gates and 32.3 ps at the SRAMs, against K2's 34.4, 40.8 and 32.3 ps. K6 was built from the
committed ``flow/cts.tcl``, and gives the same arrivals as its first build. At the end of the tree stage K6 has +8.0 ps of setup and +20.8 ps of
hold at SS against K2's +6.5 and +20.5 ps, and the repair in ``flow/cts.tcl`` inserted 2,294 hold
buffers against 2,258.

Not done
--------

- None of the runs was routed or signed off, so every after figure is an estimate. The first routed
  run at 1.25 GHz must confirm it with ``make check-clock`` on sign-off's SPEF.
- The ``clk_axil`` registers are the early end of K6 and K9 (-22 and -40 ps against the mean). The
  balancing rounds leave that branch on target (K1: ``clock_axil_1 311.8 ps against 310.7``), yet on
  K1's ``5_0_tree.odb``, in the same two-corner timing, its registers arrive 18 ps ahead of the ungated
  registers (291.1 against 309.5 ps). A step after the rounds (port buffering, the ``axil_clk`` port
  moved onto the register file's leaf, or the repairs) takes that time off, and we did not find which.
- The SRAM pins still lead by about 31 ps in the global-route estimate of K8, against the 20 ps aimed
  at, because the SRAM root's long wire is still timed as M5.
- ``flow/hold.tcl`` and the clock check keep their M5 estimate, and the fix does not touch them.

Gate feeds (K10 to K12)
-----------------------

Run C2 missed the clock pin slew limit at two gates, ``u_track_update/u_down_gate`` (65.4 ps at TT on
sign-off's SPEF) and ``u_up_gate`` (64.8 ps). The balancing rounds found both late at the top of their
tree and gave each a feed, a ``BUFx12f`` meant to tap the first trunk segment. The feed's net was taken
from the variable ``root`` after an earlier loop over the roots had left it at the SRAMs' root, and
the buffer was placed on the trunk's south leg. Each feed therefore hung on ``clknet_clock_srams``
86 um from that root and drove 181 um of wire alone to its gate. The extra load also made the SRAMs'
root 20 ps late against its target in the last balancing round (``clock_srams 297.0 ps against
277.0``), where the SRAMs are meant to lead the registers by 20 ps.

The fix in ``flow/cts.tcl`` gives a late gate a root of its own beside the others on the trunk's end,
with a chain of ``BUFx12f`` to the gate at most a trunk span (95 um) apart, the last beside the gate.
Gates within a leaf's span of a feed's end share it. Each run below ran the tree stage alone
(``flow/cts.tcl``, four threads) on C2's ``4_place.odb``, and the clock check was run on its
``5_0_tree.odb`` with the placement estimate.

- K10 started the chain on the roots' net without a root buffer, so the net carried the wire to the
  gates. The registers' mean arrival rose from 297.0 to 329.5 ps in the second round, and the run was
  stopped.
- K11 gave each gate its own root and chain. Both gates took one delay buffer after it.
- K12 is K11 with the shared feed, committed as the fix. The two gates share one root and one chain
  buffer.

.. list-table::
   :header-rows: 1

   * - Tree stage on C2's placement
     - Insertion, skew at TT (ps)
     - Insertion, skew at SS (ps)
     - Worst gate clock pin slew at TT (ps)
     - Setup, hold at SS after the stage (ps)
   * - C2
     - 275.4, 68.3
     - 328.1, 77.8
     - 149.2 (``u_up_gate``), 149.1 (``u_down_gate``)
     - +3.1, +1.7
   * - K11
     - 282.3, 68.4
     - 335.0, 77.8
     - 32.8 (``u_rank_network/u_up_gate``)
     - +1.3, +1.4
   * - K12
     - 278.9, 68.3
     - 331.6, 77.8
     - 32.8 (``u_rank_network/u_up_gate``)
     - +2.4, +0.8

The placement estimate puts the two gates' slew at 149 ps where sign-off's extraction gave 65 ps, so
the estimate only ranks the pins. Each root on the trunk's end delays every register, about 3.5 ps in
K12. The SRAMs' root ends 13.0 ps late in K12 (``clock_srams 293.9 ps against 280.9``) against 20.0 ps
in C2, and the skew does not change.

Gate feeds at sign-off (run C3)
-------------------------------

Run C3 built the fix (commit cb5f272, equal in its stages to 2f74eef) in a checkout of its own on eight
threads. The stages through placement were taken by content from C2's build folder, so C3 is C2 from
the tree stage on. Routing waited for the release run S14 to leave its last routing stage. The first ECO
stage was killed for memory while S14's release runs ran beside it, and it ran again alone. ``make
signoff`` then gave::

    SIGNOFF PASS ifg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ifg_1250mhz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    CLOCK slew gates PASS at typical: worst 33.3 ps at u_noise_floor/g_stage[54].u_gate/u_icg/CLK against at most 60 at TT, 0 of 137 pins above
    FAILED: check-clock passed, but its miss stands listed (signoff/pending row 'clock_gate_slew'): the listing is stale

With the row and its listing in ``flow/ci.sh`` removed, the same step of our own checks on C3's database
and sign-off's extraction gave::

    LISTED MISS: check-utilization (signoff/pending row 'utilization')
    7 of 7 checks fail on their damaged input
    6 passed, 1 listed misses, 0 failed

.. list-table:: Release 2.0 (run C2, equal to S14) against run C3
   :header-rows: 1

   * - Figure
     - C2
     - C3
   * - setup at SS at 800 ps and 941 ps (ps)
     - +12.4, +153.4
     - +26.5, +167.5
   * - setup at TT and FF at 800 ps (ps)
     - +140.9, +179.1
     - +136.2, +173.6
   * - hold at FF, ``func`` and ``shift`` (ps)
     - +5.6, +6.0
     - +6.2, +5.2
   * - ``clk`` skew at SS, registers and with SRAMs (ps)
     - 66.2, 69.1
     - 67.0, 67.0
   * - insertion at SS, ``clk`` and ``clk_axil`` (ps)
     - 276.0, 226.6
     - 280.7, 230.9
   * - clock pin slew at TT, registers, gates, SRAMs (ps)
     - 40.4, 65.4, 33.8
     - 41.4, 33.3, 33.8
   * - power at TT, workload at 941 ps and 800 ps (mW)
     - 38.12, 44.67
     - 38.15, 44.71
   * - static IR drop at 800 ps, VDD and VSS
     - 0.94%, 1.06%
     - 0.95%, 1.07%
   * - cells placed, cell area without SRAMs (um2)
     - 45,963, 7,244.8
     - 45,613, 7,218.9
   * - SLVT share, ranking region
     - 12.80%, 0.67%
     - 12.92%, 0.61%

The worst setup path at 800 ps moved from the noise floor's write-back merge to
``u_stream_in/beat_valid`` to the address of bank 0's low SRAM (+18.7 ps in C2). The write-back merge,
C2's worst path at +12.4 ps, has more than +26.5 ps in C3, and we did not trace why.
Hold in ``shift`` at FF is +5.2 ps on ``s_axil_wdata[9]``, above the 5 ps kept for the parent. C3 is
not a release. Its stages through placement came from C2's build folder, and ``make views`` wrote its
views, on which no view check ran.

The CI script from a fresh clone of f3f9c7f, which removes the listing and runs the directed tests,
ended in ``11 passed, 1 listed misses, 0 failed`` and exit 0 in 827 s.
