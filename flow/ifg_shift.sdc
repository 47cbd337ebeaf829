# SHIFT CLOCK
create_clock -name clk -period 10000 [get_ports clk]

# FORWARDED CLOCK
# Every clock gate is open in shift, so axil_clk carries each clk edge to the fabric.
create_generated_clock -name axil_clk -source [get_ports clk] -divide_by 1 [get_ports axil_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Every register shifts on clk and every clock gate passes it.
set_case_analysis 1 [get_ports scan_en]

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

set reset_inputs [get_ports {rst_n s_axil_aresetn}]
set clocked_inputs [all_inputs -no_clocks]
foreach port $reset_inputs {
    set clocked_inputs [lsearch -all -inline -not -exact $clocked_inputs $port]
}
set_input_delay {*}$core -max 2500 $clocked_inputs
set_input_delay {*}$core -min 0 $clocked_inputs

set data_outputs [lsearch -all -inline -not -exact [all_outputs] [get_ports axil_clk]]
set_output_delay {*}$core -max 2500 $data_outputs
set_output_delay {*}$core -min 0 $data_outputs

# RESETS
# Both reset pins are asynchronous and enter two-flop synchronizers on clk, so only their
# delay to the first stage is bounded and hold is not checked. The zero input delay only
# makes the pins startpoints for the bound.
set_input_delay {*}$core 0 $reset_inputs
set_max_delay -ignore_clock_latency -from $reset_inputs 2500
set_false_path -hold -from $reset_inputs
