# SESSION
# With SIGNOFF_DIR, the session of a sign-off run (flow/signoff_session.tcl). Without it, the flow's
# estimate of a stage at CORNER (SS by default): the clock tree as built and wires from placement.
if {[info exists ::env(SIGNOFF_DIR)]} {
    source [file join [file dirname [file normalize [info script]]] signoff_session.tcl]
    set_cmd_units -time ps -capacitance fF -resistance kohm
} else {
    set mode func
    set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
    set ::env(RESULTS) [file dirname $::env(ODB)]
    source flow/common.tcl
    source flow/checks.tcl
    source $platform/liberty_suppressions.tcl
    foreach flavor $threshold_flavors {
        set vt [expr {$flavor eq "L" ? "LVT" : "SLVT"}]
        foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*] { read_liberty $lib }
    }
    foreach macro $macro_masters { read_liberty $platform/lib/NLDM/$macro.lib }
    read_db $::env(ODB)
    set ::clock_tree_built 1
    read_constraints $func_sdc
    set_propagated_clock [all_clocks]
    set_parasitics
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
set side [expr {[info exists ::env(SIDE)] ? $::env(SIDE) : "max"}]
set near [expr {[info exists ::env(NEAR_PS)] ? $::env(NEAR_PS) : 50}]
set period [expr {1e12 * [[lindex [sta::sort_by_name [get_clocks clk]] 0] period]}]

# CLASSES
# A path's class is its port, SRAM or clock gate where it has one, and else the unit of its
# capturing register.
proc kind {pin} {
    if {[$pin is_top_level_port]} { return port }
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[$master isBlock]} { return sram }
    if {[string match ICG* [$master getName]]} { return gate }
    return register
}

proc unit {pin} {
    set name [get_full_name [$pin instance]]
    set first [lindex [split $name /] 0]
    expr {[string match u_* $first] && $first ne $name ? $first : "top"}
}

proc port_class {name direction} {
    foreach {pattern class} {s_axis_* s_axis_ det_* det_ s_axil_* s_axil_ irq s_axil_ scan_* scan_ axil_clk axil_clk} {
        if {[string match $pattern $name]} { return "$class $direction" }
    }
    return "other $direction"
}

proc path_class {start end} {
    set start_kind [kind $start]
    set end_kind [kind $end]
    if {$start_kind eq "port"} { return [port_class [get_full_name $start] inputs] }
    if {$end_kind eq "port"} { return [port_class [get_full_name $end] outputs] }
    if {$end_kind eq "sram"} { return "SRAM inputs" }
    if {$end_kind eq "gate"} { return "clock gate enables" }
    if {$start_kind eq "sram"} { return "SRAM outputs to [unit $end]" }
    return "registers of [unit $end]"
}

# ENDPOINTS
# One path an endpoint, the worst, down to NEAR_PS of slack.
set ends [sta::find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -slack_max $near]
set worst {}
set slacks {}
set skews {}
foreach end $ends {
    set slack [expr {1e12 * [$end slack]}]
    set start [get_property $end startpoint]
    set class [path_class $start [$end pin]]
    set skew [expr {1e12 * [$end clk_skew]}]
    dict lappend slacks $class $slack
    if {$slack < 0} { dict lappend skews $class $skew }
    if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
        dict set worst $class [list $slack $skew [get_full_name $start] [get_full_name [$end pin]]]
    }
}

# TABLE
set check [dict get {max setup min hold} $side]
set overall [expr {1e12 * [sta::worst_slack_cmd $side]}]
puts [format "CLASSES %s %s %s, clk period %.0f ps, worst slack %.1f ps, endpoints within %s ps: %d" $mode $corner $check $period $overall $near [llength $ends]]
# Skew is the launching clock pin's latency less the capturing one's, before pessimism removal, on
# the worst path of the class and as a mean over its failing paths. A port has no launching latency.
puts [format "%-34s %8s %9s %7s %7s %10s %10s" class "WNS ps" "TNS ps" failing near "skew ps" "mean skew"]
foreach class [lsort [dict keys $slacks]] {
    set values [dict get $slacks $class]
    set failing [lmap value $values { if {$value < 0} { set value } else continue }]
    set tns [expr {[llength $failing] ? [tcl::mathop::+ {*}$failing] : 0.0}]
    lassign [dict get $worst $class] wns skew start end
    set mean [expr {[dict exists $skews $class] ? [tcl::mathop::+ {*}[dict get $skews $class]] / [llength [dict get $skews $class]] : 0.0}]
    puts [format "%-34s %8.1f %9.1f %7d %7d %10.1f %10.1f" $class $wns $tns [llength $failing] [llength $values] $skew $mean]
    puts "    worst: $start -> $end"
}
# WORST PATH OF EACH CLASS
if {[info exists ::env(PATHS)]} {
    set paths [open $::env(PATHS) w]
    foreach class [lsort [dict keys $worst]] {
        lassign [dict get $worst $class] slack skew start end
        set from [expr {[llength [get_ports -quiet $start]] ? [get_ports $start] : [get_pins $start]}]
        set to [expr {[llength [get_ports -quiet $end]] ? [get_ports $end] : [get_pins $end]}]
        sta::redirect_string_begin
        report_checks -path_delay $side -from $from -to $to -format full_clock_expanded -digits 1
        puts $paths "== $class\n[sta::redirect_string_end]"
    }
    close $paths
}
puts "CLASSES DONE"
