source flow/common.tcl
source flow/checks.tcl
source flow/clock_pairs.tcl
set corner $::env(CORNER)
set suffix [dict get {slow SS fast FF} $corner]
set reports $results/reports
file mkdir $reports

# ONE CORNER
# Hold between clk and clk_axil is repaired at the fast corner in a session of its own, where the
# latency of clk_axil is that corner's own (flow/clock_pairs.tcl). A second fast session reads the
# shift SDC and repairs hold in that mode, because the port budgets there differ from those in
# func (MODE=shift). The session of the slow corner that follows repairs any setup miss that those
# buffers made, and no hold.
source $platform/liberty_suppressions.tcl
foreach flavor $threshold_flavors {
    set vt [expr {$flavor eq "L" ? "LVT" : "SLVT"}]
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${suffix}_nldm_*.lib*] {
        read_liberty $lib
    }
}
foreach macro $macro_masters {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $results/$::env(STAGE_IN)
set block [ord::get_db_block]

set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set ::clock_tree_built 1
read_constraints [expr {$mode eq "func" ? $func_sdc : "flow/ifg_shift.sdc"}]
if {$mode eq "func"} { free_scan_enable }
set_propagated_clock [all_clocks]
set_parasitics
set_wire_rc -clock -layer M5
set_flow_dont_use

# REPAIR
# The margin of 10 ps covers the step from placement estimates to extracted parasitics, since the
# route stage repairs hold within each clock only. The routed database is repaired again at the
# ECO stage (flow/eco.tcl).
estimate_parasitics -placement
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
if {$corner eq "fast" && $mode eq "shift"} {
    repair_timing -hold -hold_margin 10 -max_utilization 70 -max_buffer_percent 5
} elseif {$corner eq "fast"} {
    hold_between_clocks
    repair_timing -hold -hold_margin 10 -max_utilization 70 -max_buffer_percent 5
} else {
    repair_timing -setup -setup_margin 0 -max_utilization 70 -skip_buffer_removal
}
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
if {$mode eq "func"} { check_constrained }
report_checks -path_delay min -group_path_count 10 -format end > $reports/cts_hold_${corner}_$mode.rpt
report_checks -path_delay max -group_path_count 10 -format end > $reports/cts_setup_${corner}_$mode.rpt
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
write_stage $::env(STAGE_OUT)
