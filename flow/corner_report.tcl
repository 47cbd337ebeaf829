source flow/common.tcl
set stage $::env(STAGE)
set corner $::env(CORNER)
set reports $results/reports
file mkdir $reports

# LIBRARIES
# One corner a session: with several loaded, OpenSTA gives a generated clock the other corner's
# latency up to its source.
set suffix [dict get {slow SS fast FF typical TT} $corner]
source $platform/liberty_suppressions.tcl
define_corners $corner
foreach flavor $threshold_flavors {
    set vt [expr {$flavor eq "L" ? "LVT" : "SLVT"}]
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${suffix}_nldm_*.lib*] {
        read_liberty -corner $corner $lib
    }
}
foreach macro $macro_masters {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
}
read_db $results/$stage.odb

set ::clock_tree_built 1
read_sdc flow/ifg_func.sdc
set_propagated_clock [all_clocks]
set_parasitics
if {[grt::have_detailed_route [ord::get_db_block]]} {
    # The timer sees extracted parasitics only through a SPEF.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $results/${stage}_$corner.spef
    read_spef $results/${stage}_$corner.spef
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
sta::worst_slack_cmd max

# ARRIVALS
# The late arrival of the rising edge at each register's clock pin, in ps. Clock gates and
# SRAMs are left out of the sinks and the SRAMs are listed on their own.
proc late_arrival {pin} {
    set latest {}
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock} [$path tag] -> clock]} continue
        set time [expr {1e12 * ([$path arrival] - [[sta::find_clock $clock] time rise])}]
        if {$latest eq "" || $time > [lindex $latest 0]} { set latest [list $time $clock] }
    }
    $paths finish
    return $latest
}

set sinks {}
set srams {}
set slews {}
foreach pin [all_registers -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $cell]} continue
    set arrival [late_arrival $pin]
    if {$arrival eq ""} continue
    lassign $arrival time clock
    if {[string match fakeram* $cell]} {
        lappend srams [list [get_full_name $pin] $clock $time]
        continue
    }
    dict lappend sinks $clock $time
    lappend slews [list [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}] \
        [get_full_name $pin]]
}

set file [open $reports/clock_${stage}_$corner.rpt w]
foreach channel [list stdout $file] {
    dict for {clock times} $sinks {
        set times [lsort -real $times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts $channel [format "CLOCK %-8s %-7s sinks %5d  latency min %6.1f mean %6.1f max %6.1f ps  skew %5.1f ps" \
            $clock $corner [llength $times] [lindex $times 0] $mean [lindex $times end] \
            [expr {[lindex $times end] - [lindex $times 0]}]]
    }
    foreach sram $srams {
        puts $channel [format "SRAM  %-8s %-7s %6.1f ps  %s" [lindex $sram 1] $corner [lindex $sram 2] [lindex $sram 0]]
    }
    set worst [lindex [lsort -real -decreasing -index 0 $slews] 0]
    set over [expr {[llength $slews] - [llength [lmap slew $slews { if {[lindex $slew 0] > 60.0} continue; set slew }]]}]
    puts $channel [format "SLEW  %-7s worst clock pin slew %5.1f ps at %s, %d of %d pins above 60 ps" $corner {*}$worst \
        $over [llength $slews]]
    puts $channel [format "SLACK %-7s setup %6.1f ps  tns %8.1f ps  hold %6.1f ps" $corner \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
close $file
