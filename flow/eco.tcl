source flow/common.tcl
source flow/checks.tcl
source flow/clock_pairs.tcl
set reports $results/reports
file mkdir $reports
set_thread_count $::env(NUM_CORES)

# ECO ON THE ROUTED DATABASE
# The route stage leaves a few misses that only extracted parasitics show: a long signal net over
# its slew limit at the slow corner, and hold misses of a few picoseconds at the fast corner. This stage
# reads the sign-off extraction of the routed database (SPEF_DIR, one file a corner), mends them
# with as few changed cells as it can, and routes the changed nets again.

# LIBRARIES
source $platform/liberty_suppressions.tcl
set eco_corners {slow SS fast FF}
define_corners {*}[dict keys $eco_corners]
dict for {corner suffix} $eco_corners {
    foreach flavor $threshold_flavors {
        set vt [expr {$flavor eq "L" ? "LVT" : "SLVT"}]
        foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${suffix}_nldm_*.lib*] {
            read_liberty -corner $corner $lib
        }
    }
    foreach macro $macro_masters {
        read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
}
read_db $results/6_final.odb
set block [ord::get_db_block]

set ::clock_tree_built 1
read_constraints $func_sdc
free_scan_enable
set_propagated_clock [all_clocks]
set_parasitics
set_flow_dont_use

proc read_extraction {} {
    global eco_corners
    dict for {corner suffix} $eco_corners {
        set spef $::env(SPEF_DIR)/$suffix.spef
        sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
        read_spef -corner $corner $spef
        sta::set_path_divider /
    }
}
read_extraction

proc report_state {label} {
    set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
    set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
    puts "ECO $label: setup [format %.1f $setup] ps, hold [format %.1f $hold] ps"
    report_check_types -max_slew -max_capacitance -violators -digits 1
}
report_state "before"

# Every instance present now; those that the stage adds or resizes are the ones that may move.
set original {}
foreach inst [$block getInsts] { dict set original [$inst getName] [[$inst getMaster] getName] }

set routing_adjustment 0.25
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 $routing_adjustment
set_macro_extension 2
remove_fillers
global_route -start_incremental

# SLEW, CAPACITANCE AND HOLD
# repair_design mends the signal nets over their limits; hold within each clock is repaired with
# 5 ps of margin at both corners (hold between the two clocks was repaired at the fast corner alone
# after the tree, flow/hold.tcl). Both take the extracted parasitics of every net they leave alone.
repair_design -slew_margin 5 -cap_margin 5
hold_within_clocks
repair_timing -hold -hold_margin 5 -max_buffer_percent 5
repair_timing -setup -setup_margin 0

# PLACEMENT
# Only added and resized cells move: the rest are locked while the new ones are legalized.
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $original $name] && [dict get $original $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    } else {
        lappend moved $inst
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement -verbose
puts "ECO [llength $moved] cells added or resized"

# Every net on a moved or resized cell loses its wires and is routed again.
set rerouted {}
foreach inst $moved {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set rerouted [$net getName] $net
    }
}
dict for {name net} $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO [dict size $rerouted] nets routed again"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# FILL AND DETAILED ROUTE
set fill_cells {}
foreach flavor {L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavor
    }
}
filler_placement $fill_cells
check_placement -verbose
global_connect
detailed_route -output_drc $reports/eco_drc.rpt -output_maze $results/eco_maze.log -droute_end_iter 64 \
    -verbose 1 -drc_report_iter_step 10
check_antennas -report_file $reports/eco_antennas.rpt
global_connect
check_supplies

# Timing with parasitics estimated from the new routes, for the log; signoff extracts again.
estimate_parasitics -global_routing
report_state "after, routed nets estimated"

# FINAL DATABASE
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} { lappend physical_only [$master getName] }
    }
}
write_verilog $results/7_eco.v -remove_cells $physical_only
write_def $results/7_eco.def
write_stage 7_eco.odb
