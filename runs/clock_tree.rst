Clock tree and routing runs
===========================

These runs develop ``flow/cts.tcl`` and ``flow/route.tcl`` on copies of the placed database in the
development variants ``cts_dev`` to ``cts_dev4``. Until routing, latencies are the late arrival of the
rising edge at each register's clock pin with placement parasitics and M5 for clock wires, measured
with one corner loaded a session. Routed figures come from ``signoff run --only ...`` on the variant's
database and from ``make check-clock`` with sign-off's SPEF. Figures that cross an SRAM rest on its
typical-only view and are estimates.

Stock tree below a trunk (T1)
-----------------------------

The first tree put six LVT BUFx16f every 36 um from the pin to the centre of the registers and let
CTS build every net below it, gated nets included, with ``-clk_nets``::

    LAT clk slow n=8451 min 361.9 mean 415.2 max 461.0
    LAT clk_axil slow n=124 min 373.7 mean 423.1 max 434.1
      26.6  131.3 ^ clock_trunk_4/Y (BUFx16f_ASAP7_75t_L)
      33.6  417.0 ^ clkbuf_leaf_219_clock_registers/Y (BUFx8_ASAP7_75t_L)

The trunk took 160 ps, since a buffer costs 23 to 27 ps and a 36 um wire almost nothing, and CTS then
stacked eight levels, its H-tree branching in two at each. Every gated net got a tree of its own at
least two levels deep, below a gate that CTS balances as an ordinary sink. We spaced the trunk at
95 um (three stages), made the clock network SLVT and took the gated nets away from CTS.

Gated branches (T2 to T5)
-------------------------

With a 95 um SLVT trunk the ungated registers landed at 279 to 313 ps, but the gated ones did not.
The placer had left the gates beside their enable logic, up to 160 um from their registers
(``u_stream_in/u_config_gate`` at x 10.7 um, its registers around x 110.7 um), so a gate drove 34 fF of
wire with 71 ps of slew and its leaves took 105 ps. Moving each gate to the centre of its registers,
giving it leaf buffers for clusters of 24 registers, and feeding the gates from roots beside the
trunk end left the 256-register gates 50 ps late:

.. list-table::
   :header-rows: 1

   * - Group at SS
     - T3 (gates in place)
     - T5 (gates centred, leaf clusters)
   * - ungated registers
     - 279 to 313 ps
     - 279 to 313 ps
   * - gates driving their registers
     - 267 to 318 ps
     - 261 to 291 ps
   * - gates with leaf buffers
     - 291 to 431 ps
     - 266 to 359 ps

The balancing rounds at the end of ``flow/cts.tcl`` then pad early roots and gates with delay buffers,
move late gates up their tree, and give a gate that is late even at the top (the input gate at the
west edge) a tap of its own on the first trunk segment.

SRAM clocks and hold (T6, T7)
-----------------------------

Hung on the leaf net of its registers, the floor SRAM's clock pin, 80 um from the channel mouth,
arrived 92 ps after its leaf with 209 ps of slew, and hold repair stopped at its buffer limit::

    -119.9   slack (VIOLATED)  u_noise_floor/u_floor/u_ram/wd_in[76]
    [INFO RSZ-0032] Inserted 8610 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Each SRAM now has a buffer beside its pin on a root of its own, timed to arrive 20 ps ahead of the
registers. The input ports still could not be repaired, because hold repair leaves a port's net
alone and the placement stage buffers no port (``s_axis_tdata[219]`` stayed at -91.7 ps through 2,000
iterations), so ``flow/cts.tcl`` runs ``buffer_ports`` before repair. With both corners loaded,
OpenSTA gives ``clk_axil`` the other corner's latency up to its gate, so hold between the two clocks
looks up to 70 ps worse than a one-corner session shows. Repair fixes those paths too, which takes
buffers that sign-off will not need.

Run on the placed database of 22:53 (C1 in the table of runs)
--------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - TT
   * - clk latency (mean, max), skew
     - 303, 343, 54 ps
     - 224, 264, 54 ps
     - 250, 289, 52 ps
   * - clk_axil latency (mean, max), skew
     - 285, 295, 37 ps
     - 209, 214, 20 ps
     - 235, 242, 26 ps
   * - worst clock pin slew
     - 63 ps
     - 46 ps
     - 51 ps

The stage added 6,292 hold buffers and 412 port buffers, and reached +61.1 ps setup at SS and
-1.9 ps hold (both corners loaded, placement parasitics) at 50% utilization.

Global routing (G1)
-------------------

Global routing on M2 to M7, with the clock's upper levels on M6 and M7, ended without overflow in 31 s::

    Total          4200391        669859           15.95%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 476758 um
    ROUTE clock_trunk_0 layer lengths ... 2 91770 2 570 ...
    ROUTE clock_trunk_1 layer lengths ... 7 56430 9 92340 ...

The east leg lies on M6 (91.8 um) and the north leg on M7 (92.3 um). With global-route parasitics the
latency fell to 264 to 324 ps at SS, as M6 and M7 have 12 ohm/um against the 19 of M5 assumed in the
tree. The clock pin slew rose to 118 ps at TT on 32 of 9,007 pins, all behind gates that drove their
registers directly across two channels (``u_noise_floor/g_stage[28]``, 115 um of M2 and M3). Gates
now drive their registers directly only within 25 um, and leaf clusters are at most 25 um across;
with that (run T8, placement parasitics) the worst clock pin slew is 35 ps at TT and the groups'
means lie within 1 ps of 300 ps at SS.

First routed database (R1)
--------------------------

Detailed routing of C1 ended clean after an hour on four threads::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 03:52:50, elapsed time = 01:00:15, memory = 22063.57 (MB), peak = 23691.45 (MB)

``write_verilog`` then stopped on an ORFS procedure that the stage does not load, and make deleted
the database as the target of a failed recipe. The stage now writes its database last. Sign-off's
timing on that layout found three faults:

- 287 nets without parasitics, each a clock net named like its buffer, whose SPEF nodes the reader
  took for pins of the buffer. The nets are now ``clknet_`` and the buffer's name.
- ``axil_clk`` missed output hold in ``shift`` by 57 ps at SS, since the forwarded edge left the
  gate 50 ps ahead of the registers. Its port buffer now hangs on the register file's leaf.
- 28 clock pins above 60 ps of slew at TT (worst 110.7 ps), the spread gates of G1.

Routed with every fix (R2, cts_dev3)
------------------------------------

On the placed database of 23:25 the whole chain ran from ``make gds``: tree 16 minutes, global route
31 s with no overflow, 1,506 hold buffers at a 10 ps margin, detailed route 0 violations in 53 minutes
(396 mm, 565,024 vias, 23.7 GB peak). ``make check-congestion`` on its global route passes with 85 of
24,304 GCells in the ranking region above 90% use (0.35%), measured again on this database for run S2;
a figure of 148 (0.61%) written here earlier did not come from it. Sign-off (placement, macros, grid, routing,
antenna, parasitics, clocks, slack, electrical)::

    PASS  placement, grid, macros, parasitics, routing; antenna N/A
    fail hold/func/FF: -0.000571 ns (at least 0), ...update_word[196]$_DFF_P_/QN to ...read_data[222]$_DFFE_PP_/SI
    fail slew/func/TT: 68.149 ps (at most 60), u_noise_floor/update_word[154]$_DFF_P_/CLK; 4 of 9007 pins over
    fail slew/func/SS: 1 pins over; worst u_noise_floor/_07775_/Y 0.3246 ns (at most 0.32)
    figures: setup_slack_ns=0.022963 hold_slack_ns=-0.000571 wire_length_um=3.9602e+05

.. list-table::
   :header-rows: 1

   * - ``make check-clock``, sign-off SPEF
     - SS
     - FF
   * - clk insertion, skew (SRAM pins included)
     - 267.7 ps, 70.4 ps
     - 196.4 ps, 56.0 ps
   * - clk_axil insertion, skew
     - 232.4 ps, 47.6 ps
     - 164.3 ps, 28.4 ps

Routed latency is about 60 ps below the placement estimate, because the trunk and the tree's upper
levels run on M6 and M7 at 12 ohm/um, while the estimate takes M5's 19. The earliest sink at each
corner is an SRAM clock pin, which leads its registers by design.

Smaller leaf clusters (R3, cts_dev4), dropped
---------------------------------------------

Leaf clusters of at most 20 um across (leaf limit unchanged at 24) gave 297 leaf buffers in place of
212, and the balancing rounds no longer converged: the gates with leaf buffers ended at 344 ps against a
target of 300 ps, and the tree's repair left hold at -138.4 ps and setup at +3.6 ps::

    CTS round 5 clock_gates_leaves     344.4 ps against   299.7
    worst slack max 3.6
    worst slack min -138.4

Global-route hold repair then started from 3,369 endpoints at -81 ps. The run was stopped and the change
dropped. The four pins over the slew limit in R2 all hang on one leaf, ``clock_leaf_15623_8``, whose 24
registers span x 67 to 97 um; the ECO stage gives its far four a buffer of their own instead (run E1).

