source flow/common.tcl
source flow/checks.tcl
source flow/clock_pairs.tcl
read_stage 5_1_cts.odb
set block [ord::get_db_block]
set reports $results/reports
file mkdir $reports
set threads $::env(NUM_CORES)
set_thread_count $threads

set ::clock_tree_built 1
read_constraints $func_sdc
free_scan_enable
set_propagated_clock [all_clocks]
set_parasitics
set_flow_dont_use

# ROUTING LAYERS
# Signals use M2 to M7. The clock's upper levels, the trunk among them, keep to M6 and M7, where
# the trunk runs east on M6 and north on M7. M8 and M9 carry the supplies only.
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_macro_extension 2

# GLOBAL ROUTE
# Overflow is allowed here only so that the congested database and its report can be read;
# the stage stops below if any is left.
global_route -congestion_iterations 100 -allow_congestion -verbose \
    -congestion_report_file $reports/congestion.rpt

# REPAIR
# Hold is repaired within each clock only; hold between clk and clk_axil was repaired at the fast
# corner alone after the tree, with a margin for this step and routing (flow/clock_pairs.tcl).
hold_within_clocks
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0 -max_utilization 75
repair_timing -hold -hold_margin 10 -max_utilization 75 -max_buffer_percent 30
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt

# The hold buffers and the legalization move wires, so hold is repaired once more on the new
# routes. The first pass left six misses of up to 12 ps at the fast corner. The margin is 10 ps,
# because a margin of 5 left -0.7 ps at FF after extraction.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -hold -hold_margin 10 -max_utilization 75 -max_buffer_percent 30
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt

# CONGESTION
# The report lists each overflowing global-route cell, so an empty one means zero overflow.
set overflow 0
if {[file exists $reports/congestion_repaired.rpt]} {
    set file [open $reports/congestion_repaired.rpt]
    set overflow [llength [regexp -all -inline {violation type} [read $file]]]
    close $file
}
puts "ROUTE global route overflow markers: $overflow"

# TRUNK LAYERS
# The trunk should run on M6 and M7 only, apart from the stacks down to its buffers.
foreach net [$block getNets] {
    if {![regexp {^(clk|clknet_clock_trunk_\d+|clknet_clock_axil_\d+)$} [$net getName]]} continue
    puts "ROUTE [$net getName] layer lengths [grt::route_layer_lengths $net]"
}

# PICTURE
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {{Heat Maps/Routing Congestion} true} $reports/route_congestion.png
if {$overflow} {
    write_stage 5_2_grt_failed.odb
    error "ROUTE global route left $overflow overflowing cells"
}

# TIMING AFTER GLOBAL ROUTE
estimate_parasitics -global_routing
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 10 -format end > $reports/grt_setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 10 -format end > $reports/grt_hold_$corner.rpt
}
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_stage 5_2_grt.odb

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules, so both steps are expected to find nothing.
repair_antennas -iterations 5 -ratio_margin 10
check_antennas -report_file $reports/grt_antennas.rpt

# FILL
# Filler and decap cells go in before detailed routing, which then routes around them: decaps
# added after routing can break spacing to the wires.
set fill_cells {}
foreach flavor {L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavor
    }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt -output_maze $results/maze.log -droute_end_iter 64 \
    -verbose 1 -drc_report_iter_step 10
check_antennas -report_file $reports/route_antennas.rpt
global_connect
check_supplies

# FINAL DATABASE
# The database goes last, since it is the stage's target.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} { lappend physical_only [$master getName] }
    }
}
write_verilog $results/6_final.v -remove_cells $physical_only
write_def $results/6_final.def
write_stage 6_final.odb
