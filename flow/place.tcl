source flow/common.tcl
source flow/checks.tcl
read_stage 4_1_global.odb
set block [ord::get_db_block]
set reports $results/reports
file mkdir $reports

read_constraints $func_sdc
free_scan_enable
set_parasitics
set_flow_dont_use

source flow/stitch.tcl

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0 -max_utilization 70
repair_design

# DETAILED PLACEMENT
# The legalizer ignores soft blockages and pushes cells into the channels, so they are hard
# while it runs and soft again afterwards. Cells that the SRAM pins pulled deep into a channel
# need up to its depth, about 46 um, to leave it.
proc set_channel_blockages {soft} {
    set block [ord::get_db_block]
    set boxes {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbBlockage_destroy $blockage
    }
    foreach box $boxes {
        set blockage [odb::dbBlockage_create $block {*}$box]
        if {$soft} { $blockage setSoft }
    }
}
set_channel_blockages 0
detailed_placement -max_displacement {30 50}
set_channel_blockages 1
optimize_mirroring
check_placement -verbose
check_macros
check_supplies

# REPORTS
estimate_parasitics -placement
check_constrained
report_design_area
set chip_cells 0
set fast_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    incr chip_cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr fast_cells }
}
puts "PLACED cells $chip_cells"
puts [format "PLACED SLVT share %.1f%%" [expr {100.0 * $fast_cells / $chip_cells}]]
report_checks -corner slow -path_delay max -group_path_count 10 -format end > $reports/place_worst_ends.rpt
report_checks -corner slow -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/place_worst_paths.rpt
report_checks -corner slow -path_delay max -group_path_count 10 -format end
foreach clock {clk clk_axil} {
    report_checks -corner slow -path_delay max -to [all_registers -clock $clock -data_pins] -format end -group_path_count 3
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -format end > $reports/place_hold_ends.rpt
report_wns -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_stage 4_place.odb

# PICTURES
# The layout without the supply straps, and the same with the estimated routing demand.
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $reports/place_layout.png
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} $reports/place_congestion.png

