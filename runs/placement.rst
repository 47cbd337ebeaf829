Placement runs
==============

These runs take the synthesized netlist through our own floorplan, scan swap, global placement, repair
and detailed placement stages (``make place``), with 4 threads. Timing is read at the slow corner (SS,
0.63 V, 100 C) in ``func`` with ideal clocks and placement parasitics, both corners loaded. The SRAM
views are typical only, so every figure that crosses an SRAM is an estimate. No clock tree, global route
or sign-off timing was run here.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Placed cells
     - WNS (ps)
     - TNS (ps)
     - Hold, ideal clocks (ps)
     - Design area (um2)
   * - first RTL, ``PEAKS`` 4
     - detailed placement
     - 42,843
     - -171.5
     - -1,065.7
     - -12.7
     - 15,753
   * - port hold multicycle, restaged noise floor
     - detailed placement
     - 37,683
     - +61.0
     - 0
     - -14.3
     - 15,305
   * - ``PEAKS`` 6
     - detailed placement
     - 42,015
     - +76.2
     - 0
     - -14.2
     - 15,948
   * - ``scan_en`` free at the func clock
     - detailed placement
     - 42,361
     - -9.7
     - -307.4
     - -10.4
     - 16,077
   * - ``scan_en`` bounded by the shift budget
     - detailed placement
     - 42,467
     - +87.0
     - 0
     - -9.6
     - 15,996

Overflow and DRC counts are not available before routing.

Worst paths of run P4
---------------------

The worst ``clk`` endpoints are all in the noise floor's update, at about 790 ps of arrival, above the
650 ps that the plan aims for after placement but with 87 ps of slack. The ``clk_axil`` group has 432 ps
of slack and the reset bounds about 900 ps::

    Endpoint                                                          Required  Actual   Slack
    u_noise_floor/candidate_step[8]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)    877.74  790.76   86.98 (MET)
    u_noise_floor/update_word[248]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)       868.95  781.01   87.94 (MET)

    Startpoint: u_noise_floor/stage3_floor[1]$_DFFE_PP_
    Endpoint: u_noise_floor/candidate_step[8]$_DFFE_PP_
       93.5   93.5 v u_noise_floor/stage3_floor[1]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
       ...          (eight AO21 stages of the floor step's carry, then three MAJ stages)
       12.0  790.7 ^ u_noise_floor/_10173_/Y (OAI21x1_ASAP7_75t_L)
      -35.3  877.7   library setup time
               87.0   slack (MET)

AXI4-Lite outputs
-----------------

The first run missed by 171.5 ps on every AXI4-Lite ready and valid and on ``irq``::

    Startpoint: u_clock_divider/axil_port_hold$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
    Endpoint: irq (output port clocked by clk_axil)
                     0.0  941.0  941.0   clock clk (rise edge)
                                1084.5   data arrival time
                     -941.0  913.0   output external delay
                            -171.5   slack (VIOLATED)

The port hold register is on ``clk``, so the timer launched it on the ``clk`` edge half a ``clk_axil``
period before the capture edge, which leaves nothing of the 941 ps budget. The register's enable is the
divider's phase, so it only changes on ``clk`` edges that are also ``clk_axil`` edges. We added a
multicycle path (``-setup -start 2``, ``-hold -start 1``) from it to those ports, with that reason in the
SDC. signoff's early run notes that this exception needs the project's proof or a testbench assertion.
The testbench now asserts in every run that no ``axil_clk`` edge follows a change of these outputs by
one ``clk`` cycle. With the hold register updated on every ``clk`` edge the assertion fails in the
reset_axil run (cycle 2484), and on the design as it is every run passes.

Scan enable
-----------

``scan_en`` is held at 0 by case analysis in the func SDC, and repair leaves a constant net alone. The
placed design had all of its 9,000 SE pins on one unbuffered net, with a slew of 96 ns against the 320 ps
limit. The flow now frees ``scan_en`` after reading the SDC. Left at the func clock with no input delay
its tree set 4,978 endpoints failing (-9.7 ps). Bounded by ``set_max_delay 7500``, the part of the 10 ns
shift period that the 2.5 ns port budget leaves, it is buffered and meets timing, and the placed design
has no slew, capacitance or fanout violation.

Power grid
----------

M8 straps over the rows stopped pdngen with PDN-0179. Each strap, with the pads of the M9 to M2 stacks
beside it, kept the stacks off the rails of the other net for about 0.7 um either side, so those rails
had no connection at all. M8 now ties the M9 straps only in a ring in the die margin, and the margin
grew from 2.16 to 2.7 um so that the ring stays clear of the outermost rails. ``check_power_grid`` finds
both nets connected.

Channels
--------

The legalizer ignores soft blockages, and the placed-design check found 29 cells inside the channels'
keep-outs that touched no SRAM pin. The channels are now hard while ``detailed_placement`` runs and soft
again after it. With them hard, 35 noise-floor cells that the floor SRAM's write pins had pulled deep
into its channel could not leave within the default displacement (DPL-0036). A displacement of 30 by
50 um clears them, and the check now finds no cell in a halo or a keep-out.

Open items
----------

- Hold at the fast corner is short by up to 9.6 ps on SRAM write-data pins and on AXI4-Lite input
  registers. It is for hold repair after the clock tree.
- The floor channel's mouth shows the highest estimated routing demand (``place_congestion.png``).

Scan outputs (P5)
-----------------

The scan shift check failed on the placed netlist of run P4, with about half the bits wrong on all eight
chains::

    chain 7: 1126 flops, 256 bits compared, 133 mismatches from cycle 1126
    SCAN FAIL: a pattern did not arrive intact

The stitch stage connected each ``scan_out`` port to its chain but left the buffer that synthesis had put
on the tied-low port driving a net of the port's name, so the written netlist drove each port twice. The
stage now removes that buffer and net, and the tie cell goes with the other unused ties. Run P5 places
42,458 cells (eight buffers and a tie fewer) with the same timing, and the check passes on all chains::

    chain 7: 1126 flops, 256 bits compared, no mismatch
    SCAN PASS
