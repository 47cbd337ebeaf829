# RELEASE 1.1 HOLD AT FF
# The hold stage after the layout ECO, timed as sign-off and the release's hold stage
# (flow/eco_hold.tcl) time it: the fast corner alone, with the sign-off extraction of 9_eco_route.odb
# read before the SDC. The ECO moved one pin, so the paths whose delay changed are those through the
# nets routed again (reports/eco_change.txt). Their hold slack is held to the release's 6 ps target.
# The release's own worst endpoints did not change and stay as release 1.0.1 left them, so the stage
# does not run a repair of the whole block, which would add cells that the change does not need.
# A changed path under the target stops the stage. The stage writes the final database of release 1.1
# as 9_eco.odb, with its DEF and netlist.

source flow/common.tcl
source flow/checks.tcl
set reports $results/reports
file mkdir $reports
set_thread_count $::env(NUM_CORES)

source $platform/liberty_suppressions.tcl
foreach flavor $threshold_flavors {
    set vt [expr {$flavor eq "L" ? "LVT" : "SLVT"}]
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_FF_nldm_*.lib*] {
        read_liberty $lib
    }
}
foreach macro $macro_masters {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $results/9_eco_route.odb
set block [ord::get_db_block]

set spef $::env(SPEF_DIR)/FF.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set ::clock_tree_built 1
read_constraints flow/ifg_func.sdc
free_scan_enable
set_propagated_clock [all_clocks]
set_parasitics
report_worst_slack -min -digits 1

# THE CHANGED PATHS
set rerouted {}
set change [open $reports/eco_change.txt]
foreach line [split [read $change] "\n"] {
    if {[lindex $line 0] eq "nets_routed_again"} { set rerouted [lrange $line 1 end] }
}
close $change
if {$rerouted eq ""} {
    puts "ECO HOLD FAILED: reports/eco_change.txt names no net routed again"
    exit 1
}
# ECO_HOLD_TARGET_PS only serves to see the stage stop once (runs/release_1_1.rst).
set target_ps [expr {[info exists ::env(ECO_HOLD_TARGET_PS)] ? $::env(ECO_HOLD_TARGET_PS) : 6.0}]
set worst_ps ""
foreach name $rerouted {
    set net [get_nets $name]
    if {$net eq ""} {
        puts "ECO HOLD FAILED: no net $name"
        exit 1
    }
    set paths [find_timing_paths -path_delay min -through $net -sort_by_slack -group_path_count 1]
    if {[llength $paths] == 0} {
        puts "ECO HOLD FAILED: no hold path through $name"
        exit 1
    }
    set slack_ps [expr {[[lindex $paths 0] slack] * 1e12}]
    puts "ECO HOLD worst hold slack through $name at FF: [format %.1f $slack_ps] ps"
    report_checks -path_delay min -through $net -format end
    if {$worst_ps eq "" || $slack_ps < $worst_ps} { set worst_ps $slack_ps }
}
if {$worst_ps < $target_ps} {
    puts "ECO HOLD FAILED: a changed path has [format %.1f $worst_ps] ps of hold slack, under $target_ps"
    exit 1
}
puts "ECO HOLD changed paths at [format %.1f $worst_ps] ps or more; no repair needed, 0 cells added"

# FINAL DATABASE OF RELEASE 1.1
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} { lappend physical_only [$master getName] }
    }
}
write_verilog $results/9_eco.v -remove_cells $physical_only
write_def $results/9_eco.def
write_stage 9_eco.odb
