# CORE CLOCK
# A speed grade's file (flow/grade_1250mhz.sdc or flow/grade_1062mhz.sdc) is read first and sets the
# period. The port budgets below stay in ps at both grades.
if {![info exists clk_period]} {
    error "flow/ifg_func.sdc: clk_period is not set; read a speed grade's file (flow/grade_*.sdc) first"
}
create_clock -name clk -period $clk_period [get_ports clk]

# AXI4-LITE CLOCK
# The clock gate passes every second rising edge of clk, so clk_axil is high for half a clk period.
create_generated_clock -name clk_axil -source [get_ports clk] -edges {1 2 5} \
    [get_pins u_clock_divider/u_axil_gate/u_icg/GCLK]

# Forwarded copy for the fabric, timed from the port.
create_generated_clock -name axil_clk -source [get_pins u_clock_divider/u_axil_gate/u_icg/GCLK] \
    -master_clock clk_axil -divide_by 1 [get_ports axil_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Scan shift is off in functional operation.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# spectrum input
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$core -max 376 $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max 376 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_tready]

# detections
set_input_delay {*}$core -max 423 [get_ports det_ready]
set_input_delay {*}$core -min 0 [get_ports det_ready]
set_output_delay {*}$core -max 423 [get_ports {det_data[*] det_valid}]
set_output_delay {*}$core -min 0 [get_ports {det_data[*] det_valid}]

# AXI4-Lite and interrupt
# The fabric clocks its master from axil_clk, so these budgets count from the axil_clk port.
set axil_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
    s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
    s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid irq}]
set_input_delay -clock axil_clk -max 941 $axil_inputs
set_input_delay -clock axil_clk -min 0 $axil_inputs
set_output_delay -clock axil_clk -max 941 $axil_outputs
set_output_delay -clock axil_clk -min 0 $axil_outputs

# The port hold register forces the slave's ready, valid and irq low from clk. Its enable is the
# divider's phase, so it changes only on clk edges that are also clk_axil edges, and no clk_axil
# edge comes while the phase is held in a joint reset. Its paths to these ports therefore have a
# whole axil_clk period, as if launched by clk_axil. The testbench asserts at the ports, in every
# run, that no axil_clk edge follows a change of these outputs by one clk cycle.
set port_hold [get_cells u_clock_divider/axil_port_hold*]
set_multicycle_path -setup -start 2 -from $port_hold -to $axil_outputs
set_multicycle_path -hold -start 1 -from $port_hold -to $axil_outputs

# RESETS
# Both reset pins are asynchronous and enter two-flop synchronizers on clk, so only their
# delay to the first stage is bounded and hold is not checked. The zero input delay only
# makes the pins startpoints for the bound.
set reset_inputs [get_ports {rst_n s_axil_aresetn}]
set_input_delay {*}$core 0 $reset_inputs
set_max_delay -ignore_clock_latency -from $reset_inputs $clk_period
set_false_path -hold -from $reset_inputs

# SCAN PORTS
# The chains are read only in shift. Here the ports keep 235 ps, a quarter of the 1.0625 GHz grade's
# period, at both grades, so that no port is left unconstrained.
set_input_delay {*}$core -max 235 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 235 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
