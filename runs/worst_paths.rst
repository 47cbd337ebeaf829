Worst paths of run S4
=====================

``flow/worst_paths.sh`` times the final layout again, one OpenROAD session a mode and corner, and reads
it as sign-off's session script does. It writes the worst setup path at SS and the worst hold path at FF
of each mode, and the worst path from and to the ports of each interface, and fails unless the
constraints that the timer writes back equal sign-off's ``effective.sdc`` and the worst slack of each
mode agrees within 0.1 ps with sign-off's report. We ran it on the sign-off folder and final database
(``8_hold``) of run S4::

    flow/worst_paths.sh build/flow/signoff-whole build/flow/results/asap7/ifg/base/8_hold.odb excerpts.txt
    WORST PATHS PASS: 20 excerpts in excerpts.txt

Port paths are limited by their budgets, which count from the mean clock arrival at the registers, and
the next step for them lies at the parent, in a larger budget or a register nearer the pin. The
worst setup path is the same as in run S2, 5.7 ps better. The worst hold path of both modes is now an
SRAM write-data input, whose 50 ps hold comes from the typical-only SRAM view, so its slack is an
estimate.

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ps)
     - Limited by, and next step
   * - ``func`` SS setup, worst path of the mode
     - +32.2
     - buffer chain on the noise floor phase decode (three placement buffers, 300 ps); next, a buffer tree or a copy of the decode gate for each part of the word
   * - ``func`` SS setup, ``s_axis_ inputs``
     - +141.1
     - port budget
   * - ``func`` SS setup, ``s_axis_ outputs``
     - +314.9
     - port budget
   * - ``func`` SS setup, ``det_ inputs``
     - +251.0
     - port budget
   * - ``func`` SS setup, ``det_ outputs``
     - +335.9
     - port budget
   * - ``func`` SS setup, ``s_axil_ inputs``
     - +506.9
     - port budget
   * - ``func`` SS setup, ``s_axil_ outputs``
     - +572.7
     - port budget
   * - ``func`` SS setup, ``irq``
     - +634.6
     - port budget
   * - ``func`` FF hold, worst path of the mode
     - +6.1
     - 50 ps hold of the history SRAM, a typical-only view (estimate); the hold stage left it at its 6 ps margin
   * - ``func`` FF hold, ``s_axis_ inputs``
     - +7.8
     - port budget
   * - ``func`` FF hold, ``s_axis_ outputs``
     - +68.6
     - port budget
   * - ``func`` FF hold, ``det_ inputs``
     - +14.6
     - port budget
   * - ``func`` FF hold, ``det_ outputs``
     - +35.3
     - port budget
   * - ``func`` FF hold, ``s_axil_ inputs``
     - +14.6
     - port budget
   * - ``func`` FF hold, ``s_axil_ outputs``
     - +39.7
     - port budget
   * - ``func`` FF hold, ``irq``
     - +37.4
     - port budget
   * - ``shift`` SS setup, worst path of the mode
     - +2187.6
     - bound of the reset inputs
   * - ``shift`` SS setup, ``axil_clk``
     - +2413.8
     - port budget
   * - ``shift`` FF hold, worst path of the mode
     - +6.1
     - as in ``func``
   * - ``shift`` FF hold, ``axil_clk``
     - +12.9
     - forwarded edge against the reference register

Excerpts
--------

The output of the script, unchanged::

    Sign-off run /var/cache/ifg-clean2-build/flow/signoff-whole (PASS), database /var/cache/ifg-clean2-build/flow/results/asap7/ifg/base/8_hold.odb

    == func SS setup: worst path
    Startpoint: u_noise_floor/update_phase[1]$_SDFFE_PP0P_ (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_noise_floor/update_word[248]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
       Cap   Slew  Delay   Time   Description
                     0.0    0.0   clock clk (rise edge)
                   249.6  249.6   clock network delay (propagated)
             32.9    0.0  249.6 ^ u_noise_floor/update_phase[1]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
       8.5   92.3  107.1  356.8 v u_noise_floor/update_phase[1]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
       4.4   77.3   60.8  417.5 ^ u_noise_floor/_06810_/Y (NAND2x1_ASAP7_75t_L)
                    71.4          (2 stages)
      33.9  115.0   62.0  550.9 v u_noise_floor/place3386/Y (BUFx3_ASAP7_75t_L)
      33.7  117.1  114.9  665.8 v u_noise_floor/place3385/Y (BUFx3_ASAP7_75t_L)
      40.9   94.4  122.1  787.9 v u_noise_floor/place3384/Y (BUFx5_ASAP7_75t_L)
                    72.8          (2 stages)
       4.1   37.8   58.0  918.8 v u_noise_floor/_08069_/Y (AO222x2_ASAP7_75t_L)
                    27.6          (1 stage)
       6.0   79.3   53.0  999.4 ^ u_noise_floor/_08071_/Y (AO21x1_ASAP7_75t_L)
      17.6  118.5   72.2 1071.6 ^ place3104/Y (BUFx2_ASAP7_75t_L)
            130.3   20.6 1092.2 ^ u_noise_floor/update_word[248]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                         1092.2   data arrival time
                   941.0  941.0   clock clk (rise edge)
                   247.2 1188.2   clock network delay (propagated)
                   -28.0 1160.2   clock uncertainty
                     6.9 1167.0   clock reconvergence pessimism
                         1167.0 ^ u_noise_floor/update_word[248]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                   -42.6 1124.4   library setup time
                         1124.4   data required time
                           32.2   slack (MET)

    == func SS setup: s_axis_ inputs
    Startpoint: s_axis_tvalid (input port clocked by clk)
    Endpoint: u_stream_in/u_config_gate/u_icg (rising clock gating-check end-point clocked by clk)
    Path Group: clk
       Cap   Slew  Delay   Time   Description
                     0.0    0.0   clock clk (rise edge)
                   247.8  247.8   clock network delay (propagated)
                   376.0  623.8 v input external delay
       0.8   13.0    1.3  625.1 v s_axis_tvalid (in)
       0.6    9.0   22.3  647.3 v hold6596/Y (BUFx2_ASAP7_75t_L)
       7.7   42.2   33.9  681.2 v input5394/Y (BUFx2_ASAP7_75t_L)
       5.8   29.3   47.1  728.3 v u_stream_in/_0849_/Y (AND2x2_ASAP7_75t_SL)
      16.0   68.0   53.0  781.4 v u_stream_in/_0922_/Y (AND2x2_ASAP7_75t_SL)
      24.1  121.6   71.1  852.4 v u_stream_in/u_config_gate/place3289/Y (BUFx2_ASAP7_75t_L)
            161.2   39.2  891.7 v u_stream_in/u_config_gate/u_icg/ENA (ICGx5_ASAP7_75t_SL)
                          891.7   data arrival time
                   941.0  941.0   clock clk (rise edge)
                   177.0 1118.0   clock network delay (propagated)
                   -28.0 1090.0   clock uncertainty
                     0.0 1090.0   clock reconvergence pessimism
                         1090.0 ^ u_stream_in/u_config_gate/u_icg/CLK (ICGx5_ASAP7_75t_SL)
                   -57.3 1032.7   library setup time
                         1032.7   data required time
                          141.1   slack (MET)

    == func SS setup: s_axis_ outputs
    Startpoint: u_core_reset_sync/reset$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
    Endpoint: s_axis_tready (output port clocked by clk)
    Path Group: clk
       Cap   Slew  Delay   Time   Description
                     0.0    0.0   clock clk (rise edge)
                   249.5  249.5   clock network delay (propagated)
             36.3    0.0  249.5 ^ u_core_reset_sync/reset$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       5.5   67.1   93.9  343.4 v u_core_reset_sync/reset$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      17.0   76.9   44.0  387.4 ^ u_core_reset_sync/_3_/Y (INVx3_ASAP7_75t_SL)
       7.3   52.4   33.5  421.0 v u_stream_in/_0848_/Y (NOR2x2_ASAP7_75t_SL)
       5.2   29.6   48.3  469.3 v output5492/Y (BUFx2_ASAP7_75t_L)
             29.6    0.6  469.9 v s_axis_tready (out)
                          469.9   data arrival time
                   941.0  941.0   clock clk (rise edge)
                   247.8 1188.8   clock network delay (propagated)
                   -28.0 1160.8   clock uncertainty
                     0.0 1160.8   clock reconvergence pessimism
                         1160.8 ^ u_rank_network/group_values[4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                  -376.0  784.8   output external delay
                          784.8   data required time
                          314.9   slack (MET)

    == func SS setup: det_ inputs
    Startpoint: det_ready (input port clocked by clk)
    Endpoint: u_detection_out/u_output_gate/u_icg (rising clock gating-check end-point clocked by clk)
    Path Group: clk
       Cap   Slew  Delay   Time   Description
                     0.0    0.0   clock clk (rise edge)
                   247.8  247.8   clock network delay (propagated)
                   423.0  670.8 v input external delay
       0.7   13.0    1.2  672.0 v det_ready (in)
       0.6    8.8   22.1  694.2 v hold6251/Y (BUFx2_ASAP7_75t_L)
       3.0   19.1   26.9  721.1 v input5089/Y (BUFx2_ASAP7_75t_L)
       1.5   12.5   27.5  748.6 v u_detection_out/hold6252/Y (BUFx2_ASAP7_75t_L)
       5.7   30.4   32.4  780.9 v u_detection_out/_1835_/Y (OR2x2_ASAP7_75t_SL)
             31.3    2.9  783.9 v u_detection_out/u_output_gate/u_icg/ENA (ICGx5_ASAP7_75t_SL)
                          783.9   data arrival time
                   941.0  941.0   clock clk (rise edge)
                   157.4 1098.4   clock network delay (propagated)
                   -28.0 1070.4   clock uncertainty
                     0.0 1070.4   clock reconvergence pessimism
                         1070.4 ^ u_detection_out/u_output_gate/u_icg/CLK (ICGx5_ASAP7_75t_SL)
                   -35.6 1034.8   library setup time
                         1034.8   data required time
                          251.0   slack (MET)

    == func SS setup: det_ outputs
    Startpoint: u_detection_out/det_valid$_SDFFE_PP0P_ (rising edge-triggered flip-flop clocked by clk)
    Endpoint: det_valid (output port clocked by clk)
    Path Group: clk
       Cap   Slew  Delay   Time   Description
                     0.0    0.0   clock clk (rise edge)
                   248.0  248.0   clock network delay (propagated)
             30.9    0.0  248.0 ^ u_detection_out/det_valid$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
       2.9   44.7   78.6  326.7 v u_detection_out/det_valid$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
       3.0   45.4   32.9  359.6 ^ u_detection_out/_1834_/Y (INVx1_ASAP7_75t_L)
       5.2   36.4   41.7  401.3 ^ output5453/Y (BUFx2_ASAP7_75t_L)
             36.4    0.6  401.9 ^ det_valid (out)
                          401.9   data arrival time
                   941.0  941.0   clock clk (rise edge)
                   247.8 1188.8   clock network delay (propagated)
                   -28.0 1160.8   clock uncertainty
                     0.0 1160.8   clock reconvergence pessimism
                         1160.8 ^ u_rank_network/group_values[4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                  -423.0  737.8   output external delay
                          737.8   data required time
                          335.9   slack (MET)

    == func SS setup: s_axil_ inputs
    Startpoint: s_axil_araddr[4] (input port clocked by clk_axil)
    Endpoint: u_axil_regs/s_axil_rdata[8]$_SDFF_PN0_ (rising edge-triggered flip-flop clocked by clk_axil)
    Path Group: clk_axil
       Cap   Slew  Delay   Time   Description
                     0.0    0.0   clock clk_axil (rise edge)
                   230.3  230.3   clock network delay (propagated)
                   941.0 1171.3 v input external delay
       0.8   13.1    1.4 1172.7 v s_axil_araddr[4] (in)
       8.9   47.8   37.4 1210.0 v input5094/Y (BUFx2_ASAP7_75t_L)
       4.0   52.9   41.0 1251.0 ^ u_axil_regs/_1056_/Y (INVx1_ASAP7_75t_SL)
       6.6   86.1   67.6 1318.6 ^ u_axil_regs/_1073_/Y (AND3x1_ASAP7_75t_L)
       6.2   62.7   40.9 1359.5 v u_axil_regs/_1083_/Y (NAND2x1_ASAP7_75t_L)
      26.0  127.6   78.2 1437.7 v u_axil_regs/place3424/Y (BUFx2_ASAP7_75t_L)
       1.6   23.3   73.3 1511.0 v u_axil_regs/_1211_/Y (OA211x2_ASAP7_75t_L)
       4.7   58.7   31.3 1542.3 ^ u_axil_regs/_1212_/Y (NAND2x1_ASAP7_75t_SL)
             59.2    3.1 1545.5 ^ u_axil_regs/s_axil_rdata[8]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
                         1545.5   data arrival time
                  1882.0 1882.0   clock clk_axil (rise edge)
                   203.3 2085.3   clock network delay (propagated)
                   -28.0 2057.3   clock uncertainty
                    22.7 2080.0   clock reconvergence pessimism
                         2080.0 ^ u_axil_regs/s_axil_rdata[8]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
                   -27.6 2052.3   library setup time
                         2052.3   data required time
                          506.9   slack (MET)

    == func SS setup: s_axil_ outputs
    Startpoint: u_clock_divider/axil_port_hold$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
    Endpoint: s_axil_awready (output port clocked by clk_axil)
    Path Group: clk_axil
       Cap   Slew  Delay   Time   Description
                   941.0  941.0   clock clk (rise edge)
                   254.8 1195.8   clock network delay (propagated)
             29.0    0.0 1195.8 ^ u_clock_divider/axil_port_hold$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
       2.6   41.9   75.8 1271.6 v u_clock_divider/axil_port_hold$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      12.5  156.0   82.1 1353.7 ^ u_clock_divider/_08_/Y (INVx1_ASAP7_75t_L)
       4.9   80.8   58.7 1412.4 v u_axil_regs/_0976_/Y (INVx1_ASAP7_75t_L)
       2.5   27.2   42.2 1454.6 v u_axil_regs/_0988_/Y (AND3x1_ASAP7_75t_L)
       6.0   32.2   39.5 1494.0 v output5456/Y (BUFx2_ASAP7_75t_L)
             32.5    1.7 1495.8 v s_axil_awready (out)
                         1495.8   data arrival time
                  2823.0 2823.0   clock clk_axil (rise edge)
                   207.6 3030.6   clock network delay (propagated)
                   -28.0 3002.6   clock uncertainty
                     6.9 3009.4   clock reconvergence pessimism
                         3009.4 ^ u_axil_regs/det_threshold_low[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                  -941.0 2068.4   output external delay
                         2068.4   data required time
                          572.7   slack (MET)

    == func SS setup: irq
    Startpoint: u_clock_divider/axil_port_hold$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
    Endpoint: irq (output port clocked by clk_axil)
    Path Group: clk_axil
       Cap   Slew  Delay   Time   Description
                   941.0  941.0   clock clk (rise edge)
                   254.8 1195.8   clock network delay (propagated)
             29.0    0.0 1195.8 ^ u_clock_divider/axil_port_hold$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
       2.6   41.9   75.8 1271.6 v u_clock_divider/axil_port_hold$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      12.5  156.0   82.1 1353.7 ^ u_clock_divider/_08_/Y (INVx1_ASAP7_75t_L)
       1.4   45.8   35.4 1389.1 v u_axil_regs/_1737_/Y (NOR2x1_ASAP7_75t_L)
       5.6   30.9   43.7 1432.7 v output5454/Y (BUFx2_ASAP7_75t_L)
             31.0    1.1 1433.8 v irq (out)
                         1433.8   data arrival time
                  2823.0 2823.0   clock clk_axil (rise edge)
                   207.6 3030.6   clock network delay (propagated)
                   -28.0 3002.6   clock uncertainty
                     6.9 3009.4   clock reconvergence pessimism
                         3009.4 ^ u_axil_regs/det_threshold_low[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                  -941.0 2068.4   output external delay
                         2068.4   data required time
                          634.6   slack (MET)

    == func FF hold: worst path
    Startpoint: u_pair_select/history_write_data[22]$_SDFF_PP0_ (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_pair_select/u_history/u_ram (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
       Cap   Slew  Delay   Time   Description
                     0.0    0.0   clock clk (rise edge)
                   151.2  151.2   clock network delay (propagated)
             17.6    0.0  151.2 ^ u_pair_select/history_write_data[22]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
       1.9   17.8   33.5  184.7 ^ u_pair_select/history_write_data[22]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
       0.6    5.2   11.9  196.7 ^ u_pair_select/hold6588/Y (BUFx2_ASAP7_75t_L)
       9.0   47.2   14.3  211.0 v u_pair_select/_05802_/Y (INVx1_ASAP7_75t_L)
             40.9    9.2  220.2 v u_pair_select/u_history/u_ram/wd_in[22] (fakeram7_256x32)
                          220.2   data arrival time
                     0.0    0.0   clock clk (rise edge)
                   160.9  160.9   clock network delay (propagated)
                     8.0  168.9   clock uncertainty
                    -4.8  164.1   clock reconvergence pessimism
                          164.1 ^ u_pair_select/u_history/u_ram/clk (fakeram7_256x32)
                    50.0  214.1   library hold time
                          214.1   data required time
                            6.1   slack (MET)

    == func FF hold: s_axis_ inputs
    Startpoint: s_axis_tdata[5] (input port clocked by clk)
    Endpoint: u_stream_in/beat_data[5]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
       Cap   Slew  Delay   Time   Description
                     0.0    0.0   clock clk (rise edge)
                   151.3  151.3   clock network delay (propagated)
                     0.0  151.3 v input external delay
       0.8    6.4    0.7  152.0 v s_axis_tdata[5] (in)
       0.5    4.4    9.9  161.9 v hold7456/Y (BUFx2_ASAP7_75t_L)
       0.6    4.5    9.5  171.4 v hold6063/Y (BUFx2_ASAP7_75t_L)
       2.9   10.3   12.0  183.5 v input5341/Y (BUFx2_ASAP7_75t_L)
       3.6   12.2   15.6  199.1 v hold6064/Y (BUFx2_ASAP7_75t_L)
             13.2    1.8  200.8 v u_stream_in/beat_data[5]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                          200.8   data arrival time
                     0.0    0.0   clock clk (rise edge)
                   180.0  180.0   clock network delay (propagated)
                     8.0  188.0   clock uncertainty
                     0.0  188.0   clock reconvergence pessimism
                          188.0 ^ u_stream_in/beat_data[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                     5.1  193.1   library hold time
                          193.1   data required time
                            7.8   slack (MET)

    == func FF hold: s_axis_ outputs
    Startpoint: u_stream_in/ready$_SDFF_PP0_ (rising edge-triggered flip-flop clocked by clk)
    Endpoint: s_axis_tready (output port clocked by clk)
    Path Group: clk
       Cap   Slew  Delay   Time   Description
                     0.0    0.0   clock clk (rise edge)
                   153.3  153.3   clock network delay (propagated)
             20.8    0.0  153.3 ^ u_stream_in/ready$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
       5.0   32.4   40.7  194.0 v u_stream_in/ready$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
       6.6   23.7   11.7  205.7 ^ u_stream_in/_0848_/Y (NOR2x2_ASAP7_75t_SL)
       5.2   17.6   21.7  227.4 ^ output5492/Y (BUFx2_ASAP7_75t_L)
             17.6    0.5  227.9 ^ s_axis_tready (out)
                          227.9   data arrival time
                     0.0    0.0   clock clk (rise edge)
                   151.3  151.3   clock network delay (propagated)
                     8.0  159.3   clock uncertainty
                     0.0  159.3   clock reconvergence pessimism
                          159.3 ^ u_chirp_detector/g_run[1].bits[9]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                     0.0  159.3   output external delay
                          159.3   data required time
                           68.6   slack (MET)

    == func FF hold: det_ inputs
    Startpoint: det_ready (input port clocked by clk)
    Endpoint: u_detection_out/det_valid$_SDFFE_PP0P_ (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
       Cap   Slew  Delay   Time   Description
                     0.0    0.0   clock clk (rise edge)
                   151.3  151.3   clock network delay (propagated)
                     0.0  151.3 ^ input external delay
       0.7    6.1    0.6  151.9 ^ det_ready (in)
       0.5    4.5    9.4  161.3 ^ hold6251/Y (BUFx2_ASAP7_75t_L)
       2.9   11.2   11.9  173.2 ^ input5089/Y (BUFx2_ASAP7_75t_L)
       1.3    6.6   12.4  185.5 ^ u_detection_out/hold6252/Y (BUFx2_ASAP7_75t_L)
       5.6   17.4   14.1  199.7 ^ u_detection_out/_1835_/Y (OR2x2_ASAP7_75t_SL)
       0.6    8.5    7.0  206.7 v u_detection_out/_2808_/Y (AOI21x1_ASAP7_75t_L)
              8.5    0.0  206.7 v u_detection_out/det_valid$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)
                          206.7   data arrival time
                     0.0    0.0   clock clk (rise edge)
                   177.6  177.6   clock network delay (propagated)
                     8.0  185.6   clock uncertainty
                     0.0  185.6   clock reconvergence pessimism
                          185.6 ^ u_detection_out/det_valid$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
                     6.5  192.1   library hold time
                          192.1   data required time
                           14.6   slack (MET)

    == func FF hold: det_ outputs
    Startpoint: u_detection_out/output_word[21]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
    Endpoint: det_data[21] (output port clocked by clk)
    Path Group: clk
       Cap   Slew  Delay   Time   Description
                     0.0    0.0   clock clk (rise edge)
                   145.9  145.9   clock network delay (propagated)
              7.4    0.0  145.9 ^ u_detection_out/output_word[21]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       1.2   13.7   27.7  173.7 v u_detection_out/output_word[21]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
       0.5    6.9    5.2  178.9 ^ u_detection_out/_1863_/Y (INVx1_ASAP7_75t_L)
       5.2   17.1   15.2  194.1 ^ output5417/Y (BUFx2_ASAP7_75t_L)
             17.2    0.6  194.6 ^ det_data[21] (out)
                          194.6   data arrival time
                     0.0    0.0   clock clk (rise edge)
                   151.3  151.3   clock network delay (propagated)
                     8.0  159.3   clock uncertainty
                     0.0  159.3   clock reconvergence pessimism
                          159.3 ^ u_chirp_detector/g_run[1].bits[9]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                     0.0  159.3   output external delay
                          159.3   data required time
                           35.3   slack (MET)

    == func FF hold: s_axil_ inputs
    Startpoint: s_axil_awaddr[1] (input port clocked by clk_axil)
    Endpoint: u_axil_regs/write_address[1]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_axil)
    Path Group: clk_axil
       Cap   Slew  Delay   Time   Description
                     0.0    0.0   clock clk_axil (rise edge)
                   140.9  140.9   clock network delay (propagated)
                     0.0  140.9 v input external delay
       1.4    7.1    1.2  142.1 v s_axil_awaddr[1] (in)
       0.8    4.9   10.4  152.5 v hold7713/Y (BUFx2_ASAP7_75t_L)
       0.5    4.3    9.6  162.1 v hold6431/Y (BUFx2_ASAP7_75t_L)
       1.2    6.0   10.3  172.4 v input5101/Y (BUFx2_ASAP7_75t_L)
              6.0    0.2  172.6 v u_axil_regs/write_address[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                          172.6   data arrival time
                     0.0    0.0   clock clk_axil (rise edge)
                   161.6  161.6   clock network delay (propagated)
                     8.0  169.6   clock uncertainty
                   -16.9  152.7   clock reconvergence pessimism
                          152.7 ^ u_axil_regs/write_address[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                     5.4  158.1   library hold time
                          158.1   data required time
                           14.6   slack (MET)

    == func FF hold: s_axil_ outputs
    Startpoint: u_axil_regs/write_response_valid$_SDFFE_PP0P_ (rising edge-triggered flip-flop clocked by clk_axil)
    Endpoint: s_axil_bvalid (output port clocked by clk_axil)
    Path Group: clk_axil
       Cap   Slew  Delay   Time   Description
                     0.0    0.0   clock clk_axil (rise edge)
                   128.8  128.8   clock network delay (propagated)
             16.5    0.0  128.8 ^ u_axil_regs/write_response_valid$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
       3.5   25.0   36.4  165.2 v u_axil_regs/write_response_valid$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
       0.6    9.3    6.8  172.1 ^ u_axil_regs/_1740_/Y (NOR2x1_ASAP7_75t_L)
       5.3   17.6   15.9  187.9 ^ output5457/Y (BUFx2_ASAP7_75t_L)
             17.7    0.7  188.6 ^ s_axil_bvalid (out)
                          188.6   data arrival time
                     0.0    0.0   clock clk_axil (rise edge)
                   157.7  157.7   clock network delay (propagated)
                     8.0  165.7   clock uncertainty
                   -16.9  148.9   clock reconvergence pessimism
                          148.9 ^ u_axil_regs/peak_threshold_high[1]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
                     0.0  148.9   output external delay
                          148.9   data required time
                           39.7   slack (MET)

    == func FF hold: irq
    Startpoint: u_axil_regs/irq_level$_SDFF_PP0_ (rising edge-triggered flip-flop clocked by clk_axil)
    Endpoint: irq (output port clocked by clk_axil)
    Path Group: clk_axil
       Cap   Slew  Delay   Time   Description
                     0.0    0.0   clock clk_axil (rise edge)
                   128.7  128.7   clock network delay (propagated)
             16.3    0.0  128.7 ^ u_axil_regs/irq_level$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
       1.8   17.2   31.5  160.2 v u_axil_regs/irq_level$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
       1.4   12.1    8.3  168.5 ^ u_axil_regs/_1737_/Y (NOR2x1_ASAP7_75t_L)
       5.6   18.5   16.7  185.3 ^ output5454/Y (BUFx2_ASAP7_75t_L)
             18.6    1.0  186.2 ^ irq (out)
                          186.2   data arrival time
                     0.0    0.0   clock clk_axil (rise edge)
                   157.7  157.7   clock network delay (propagated)
                     8.0  165.7   clock uncertainty
                   -16.9  148.9   clock reconvergence pessimism
                          148.9 ^ u_axil_regs/peak_threshold_high[1]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
                     0.0  148.9   output external delay
                          148.9   data required time
                           37.4   slack (MET)

    == shift SS setup: worst path
    Startpoint: rst_n (input port clocked by clk)
    Endpoint: u_core_reset_sync/first_stage$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
    Path Group: path delay
       Cap   Slew  Delay   Time   Description
                     0.0  249.7 v input external delay
       0.7   13.0    1.2  250.9 v rst_n (in)
       3.9   23.9   29.9  280.8 v input5090/Y (BUFx2_ASAP7_75t_L)
       0.6   10.6    9.5  290.3 ^ u_core_reset_sync/_4_/Y (INVx3_ASAP7_75t_SL)
             10.6    0.0  290.4 ^ u_core_reset_sync/first_stage$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                          290.4   data arrival time
                  2500.0 2500.0   max_delay
                   -22.1 2477.9   library setup time
                         2477.9   data required time
                         2187.6   slack (MET)

    == shift SS setup: axil_clk
    Startpoint: clk (clock source 'clk')
    Endpoint: axil_clk (output port clocked by clk)
    Path Group: clk
       Cap   Slew  Delay   Time   Description
                  5000.0 5000.0   clock clk (fall edge)
                     0.0 5000.0   clock source latency
       2.6   13.8    2.5 5002.5 v clk (in)
       8.9   11.9   20.8 5023.2 v clock_trunk_0/Y (BUFx16f_ASAP7_75t_SL)
      27.5   16.2   33.4 5056.6 v clock_trunk_1/Y (BUFx16f_ASAP7_75t_SL)
      10.1   19.4   65.8 5122.4 v clock_axil_1/Y (BUFx16f_ASAP7_75t_SL)
       2.3   10.6   28.6 5151.1 v clock_axil_2/Y (BUFx16f_ASAP7_75t_SL)
                    38.0          (2 stages)
      15.5   18.7   26.4 5215.4 v clock_axil_leaf_0/Y (BUFx12f_ASAP7_75t_SL)
       0.6   12.9   32.1 5247.5 v clock_delay_20/Y (BUFx4_ASAP7_75t_SL)
       0.7   12.8   25.3 5272.8 v clock_delay_21/Y (BUFx4_ASAP7_75t_SL)
       5.6   30.0   34.2 5307.0 v output5403/Y (BUFx2_ASAP7_75t_L)
             30.1    1.0 5307.9 v axil_clk (out)
                         5307.9   data arrival time
                  10000.0 10000.0   clock clk (rise edge)
                     0.0 10000.0   clock source latency
       2.6   12.9    2.7 10002.7 ^ clk (in)
                   246.4          (8 stages)
             16.5    0.6 10249.7 ^ u_stream_in/beat_data[26]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                   -28.0 10221.7   clock uncertainty
                     0.0 10221.7   clock reconvergence pessimism
                  -2500.0 7721.7   output external delay
                         7721.7   data required time
                         2413.8   slack (MET)

    == shift FF hold: worst path
    Startpoint: u_pair_select/history_write_data[22]$_SDFF_PP0_ (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_pair_select/u_history/u_ram (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
       Cap   Slew  Delay   Time   Description
                     0.0    0.0   clock clk (rise edge)
                   151.2  151.2   clock network delay (propagated)
             17.6    0.0  151.2 ^ u_pair_select/history_write_data[22]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
       1.9   17.8   33.5  184.7 ^ u_pair_select/history_write_data[22]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
       0.6    5.2   11.9  196.7 ^ u_pair_select/hold6588/Y (BUFx2_ASAP7_75t_L)
       9.0   47.2   14.3  211.0 v u_pair_select/_05802_/Y (INVx1_ASAP7_75t_L)
             40.9    9.2  220.2 v u_pair_select/u_history/u_ram/wd_in[22] (fakeram7_256x32)
                          220.2   data arrival time
                     0.0    0.0   clock clk (rise edge)
                   160.9  160.9   clock network delay (propagated)
                     8.0  168.9   clock uncertainty
                    -4.8  164.1   clock reconvergence pessimism
                          164.1 ^ u_pair_select/u_history/u_ram/clk (fakeram7_256x32)
                    50.0  214.1   library hold time
                          214.1   data required time
                            6.1   slack (MET)

    == shift FF hold: axil_clk
    Startpoint: clk (clock source 'clk')
    Endpoint: axil_clk (output port clocked by clk)
    Path Group: clk
       Cap   Slew  Delay   Time   Description
                     0.0    0.0   clock clk (rise edge)
                     0.0    0.0   clock source latency
       2.5    6.9    1.3    1.3 ^ clk (in)
       8.8    6.8   10.4   11.7 ^ clock_trunk_0/Y (BUFx16f_ASAP7_75t_SL)
      27.4    8.8   20.0   31.7 ^ clock_trunk_1/Y (BUFx16f_ASAP7_75t_SL)
      10.0   13.0   42.5   74.2 ^ clock_axil_1/Y (BUFx16f_ASAP7_75t_SL)
       1.9    6.3   16.9   91.1 ^ clock_axil_2/Y (BUFx16f_ASAP7_75t_SL)
                    19.5          (2 stages)
      15.1   12.1   14.5  125.2 ^ clock_axil_leaf_0/Y (BUFx12f_ASAP7_75t_SL)
       0.5    6.9   17.9  143.1 ^ clock_delay_20/Y (BUFx4_ASAP7_75t_SL)
       0.7    6.7   12.6  155.8 ^ clock_delay_21/Y (BUFx4_ASAP7_75t_SL)
       5.6   18.3   15.5  171.3 ^ output5403/Y (BUFx2_ASAP7_75t_L)
             18.5    0.9  172.1 ^ axil_clk (out)
                          172.1   data arrival time
                     0.0    0.0   clock clk (rise edge)
                     0.0    0.0   clock source latency
       2.5    6.9    1.3    1.3 ^ clk (in)
                   148.8          (8 stages)
             16.5    1.0  151.2 ^ u_pair_select/down_reach[28]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                     8.0  159.2   clock uncertainty
                     0.0  159.2   clock reconvergence pessimism
                     0.0  159.2   output external delay
                          159.2   data required time
                           12.9   slack (MET)

Run S5
------

The same script on the sign-off folder and final database of run S5, the layout of release 1.0.1, in its
clean checkout::

    flow/worst_paths.sh build/flow/signoff-whole build/flow/results/asap7/ifg/base/8_hold.odb build/worst_paths/excerpts.txt
    WORST PATHS PASS: 20 excerpts in /var/cache/ifg-clean3-build/worst_paths/excerpts.txt

The worst setup path is the one of run S4 (``update_phase[1]`` to ``update_word[248]``), 22.6 ps worse,
because its capture register lost the late clock of the merge gate's far branch. The worst hold path in
``shift`` is an AXI4-Lite input (``s_axil_wdata[3]``), whose capture register is now later against the
reference register of ``clk`` (*Closure at the frozen outline*, section "Run S5").

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ps)
   * - func SS setup: worst path
     - 9.6
   * - func SS setup: s_axis_ inputs
     - 141.2
   * - func SS setup: s_axis_ outputs
     - 307.2
   * - func SS setup: det_ inputs
     - 250.2
   * - func SS setup: det_ outputs
     - 336.9
   * - func SS setup: s_axil_ inputs
     - 509.2
   * - func SS setup: s_axil_ outputs
     - 580.4
   * - func SS setup: irq
     - 634.1
   * - func FF hold: worst path
     - 5.8
   * - func FF hold: s_axis_ inputs
     - 9.5
   * - func FF hold: s_axis_ outputs
     - 70.4
   * - func FF hold: det_ inputs
     - 15.0
   * - func FF hold: det_ outputs
     - 34.4
   * - func FF hold: s_axil_ inputs
     - 9.2
   * - func FF hold: s_axil_ outputs
     - 46.3
   * - func FF hold: irq
     - 48.9
   * - shift SS setup: worst path
     - 2187.6
   * - shift SS setup: axil_clk
     - 2412.6
   * - shift FF hold: worst path
     - 1.4
   * - shift FF hold: axil_clk
     - 13.2
