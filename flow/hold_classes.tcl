source flow/common.tcl
set_thread_count $::env(NUM_CORES)

# FAST CORNER ONLY
# With one corner loaded, clk_axil takes this corner's latency up to its gate, as in sign-off.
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
read_db $::env(ODB)
set block [ord::get_db_block]

# Scan enable is left free, so that one session times the shift paths into SI as well.
# The parasitics are read first, as sign-off does, so that the port budgets find the same mean
# clock arrival.
set spef $::env(SPEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set ::clock_tree_built 1
foreach file $func_sdc { read_sdc $file }
free_scan_enable
set_propagated_clock [all_clocks]
report_worst_slack -min -digits 1

# HOLD BUFFERS
# A hold buffer is one that repair_timing named hold*. Each is judged by the worst hold path
# through its output.
set buffers {}
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} { lappend buffers $inst }
}
puts "HOLD [llength $buffers] hold buffers"

# CLASSES
# Paths between the two clocks, paths from or to ports, SRAM inputs, scan SI within one clock
# leaf, scan SI across leaves, and functional D and other register inputs.
set classes {clocks ports sram si_leaf si_across data}
proc leaf_of {pin} {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set clock [$inst findITerm [expr {[[$inst getMaster] isBlock] ? "clk" : "CLK"}]]
    if {$clock eq "NULL"} { return "" }
    return [[$clock getNet] getName]
}

# The slack before repair is the slack now less what the hold buffers add to the path: for each,
# the arrival at the next pin of the path less the arrival at its input.
proc classify {inst} {
    set through [get_pins "[$inst getName]/Y"]
    set path_end [lindex [find_timing_paths -through $through -path_delay min -group_path_count 1] 0]
    if {$path_end eq ""} { return [list unconstrained {} {}] }
    set slack [get_property $path_end slack]
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set launch [get_property [get_property $path_end startpoint_clock] name]
    set capture [get_property [get_property $path_end endpoint_clock] name]
    set added 0.0
    set entry ""
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$entry ne ""} {
            set added [expr {$added + $arrival - $entry}]
            set entry ""
        }
        if {![$pin is_top_level_port] && [string match hold* [get_full_name [$pin instance]]] &&
            [get_property $pin direction] eq "input"} {
            set entry $arrival
        }
    }
    if {$launch ne $capture} {
        set class clocks
    } elseif {[$start is_top_level_port] || [$end is_top_level_port]} {
        set class ports
    } elseif {[[[sta::sta_to_db_inst [$end instance]] getMaster] isBlock]} {
        set class sram
    } elseif {[get_property $end lib_pin_name] eq "SI"} {
        set class [expr {[leaf_of $start] eq [leaf_of $end] ? "si_leaf" : "si_across"}]
    } else {
        set class data
    }
    if {[info exists ::env(HOLD_DEBUG)] && $class eq $::env(HOLD_DEBUG)} {
        puts "HOLD DEBUG $class [$inst getName] [get_full_name $start] to [get_full_name $end] slack $slack before [expr {$slack - $added}]"
    }
    return [list $class [get_full_name $end] [list $slack [expr {$slack - $added}]]]
}

set count {}
set cache {}
foreach inst $buffers {
    lassign [classify $inst] class end figures
    dict incr count $class
    if {$end ne ""} { dict set cache $end [list $class $figures] }
}

# TABLE
# For each class: its buffers, the endpoints of their worst paths, and the worst and median hold
# slack of those endpoints now and before repair.
proc median {values} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}
set endpoint_count {}
set endpoint_slacks {}
dict for {key entry} $cache {
    lassign $entry class slack
    dict incr endpoint_count $class
    if {[llength $slack]} { dict lappend endpoint_slacks $class $slack }
}
puts [format "HOLD %-13s %8s %10s %10s %10s %10s %10s %10s" class buffers endpoints "worst now" "worst bef" \
    "median bef" "bef >= 0" "bef >= 5"]
foreach class [concat $classes unconstrained] {
    if {![dict exists $count $class]} continue
    set pairs [expr {[dict exists $endpoint_slacks $class] ? [dict get $endpoint_slacks $class] : {}}]
    set now [lmap pair $pairs { lindex $pair 0 }]
    set before [lmap pair $pairs { lindex $pair 1 }]
    set positive 0
    set clear 0
    foreach value $before {
        if {$value >= 0} { incr positive }
        if {$value >= 5} { incr clear }
    }
    puts [format "HOLD %-13s %8d %10d %10s %10s %10s %10d %10d" $class [dict get $count $class] \
        [expr {[dict exists $endpoint_count $class] ? [dict get $endpoint_count $class] : 0}] \
        [expr {[llength $now] ? [format %.1f [tcl::mathfunc::min {*}$now]] : "-"}] \
        [expr {[llength $before] ? [format %.1f [tcl::mathfunc::min {*}$before]] : "-"}] \
        [expr {[llength $before] ? [format %.1f [median $before]] : "-"}] $positive $clear]
}
