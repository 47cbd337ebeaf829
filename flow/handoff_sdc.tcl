source flow/common.tcl
set mode $::env(MODE)

# SPEED GRADE
# The func SDC is written once for each grade, from flow/grade_GRADE.sdc (GRADE=1250mhz or 1062mhz).
# The grade must be given, because a default would write one grade's period under the other's name.
set view ifg_$mode
if {$mode eq "func"} {
    if {![info exists ::env(GRADE)] || ![file exists flow/grade_$::env(GRADE).sdc]} {
        error "func needs GRADE, one of [lmap file [glob flow/grade_*.sdc] { string range [file rootname [file tail $file]] 6 end }]"
    }
    set grade $::env(GRADE)
    set view ifg_func_$grade
}
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$results/8_hold.odb"}]
set views $::env(VIEWS)
set spef_dir $::env(SPEF_DIR)
set work [expr {[info exists ::env(HANDOFF_WORK)] ? $::env(HANDOFF_WORK) : "$views-handoff"}]
set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
set corners {SS TT FF}
file mkdir $views $work

# ONE CORNER
# A session with several corners takes a generated clock's early latency from the fastest corner
# and its late latency from the slowest, so clk_axil would be measured wrongly. Each corner is
# therefore read in a session of its own, as sign-off reads it, and the sessions are combined below.
if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
    set_thread_count $threads
    source $platform/liberty_suppressions.tcl
    foreach flavor $threshold_flavors {
        set vt [expr {$flavor eq "L" ? "LVT" : "SLVT"}]
        foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*] {
            read_liberty $lib
        }
    }
    foreach macro $macro_masters {
        read_liberty $platform/lib/NLDM/$macro.lib
    }
    read_db $odb
    set spef $spef_dir/$corner.spef
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef $spef
    sta::set_path_divider /

    # SCAN ENABLE AT THE CLOCK GATES
    # In the kit's clock gate view a falling CLK to GCLK arc has the condition ENA + !ENA * SE.
    # Once SE is a constant 1 that condition holds, and the timer drops the default arc, which
    # carries the rising edge, so every gated register would lose its clock in shift. A constant
    # that reaches the gates' SE pins is therefore held instead at the other pins that it reaches
    # through the buffers of the scan enable tree, and the SE pins are cut from timing, as the
    # constant cut them.
    set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
    set gate_enables [get_pins -of_objects $gates -filter "lib_pin_name == SE"]

    proc is_repeater {pin} {
        set cell [get_lib_cells -quiet -of_objects [get_cells -quiet -of_objects $pin]]
        expr {$cell ne "" && ([$cell is_buffer] || [$cell is_inverter])}
    }

    # The timer finds no net of a port, so a port's net is taken by its name.
    proc net_of {object} {
        if {[get_ports -quiet [get_full_name $object]] eq ""} { return [get_nets -of_objects $object] }
        set net [get_nets -quiet [get_full_name $object]]
        if {$net eq "" || [get_full_name $object] ni [lmap port [get_ports -quiet -of_objects $net] { get_full_name $port }]} {
            error "no net named after the port [get_full_name $object]"
        }
        return $net
    }

    proc net_driver {pin} {
        set net [net_of $pin]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {$driver eq ""} { set driver [get_ports -of_objects $net] }
        return $driver
    }

    # Pins that take the constant of a driver, none of them on the way to a gate's SE pin.
    proc hold_points {driver tainted} {
        if {![dict exists $tainted [get_full_name $driver]]} { return [list $driver] }
        set points {}
        foreach load [get_pins -of_objects [net_of $driver] -filter "direction == input"] {
            if {[get_property $load lib_pin_name] eq "SE" && [string match ICG* [get_property [get_cells -of_objects $load] ref_name]]} continue
            if {[is_repeater $load]} {
                lappend points {*}[hold_points [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"] $tainted]
            } else {
                lappend points $load
            }
        }
        return $points
    }

    rename set_case_analysis sdc_set_case_analysis
    proc set_case_analysis {value objects} {
        global gate_enables
        sdc_set_case_analysis $value $objects
        set held {}
        foreach pin $gate_enables {
            if {[sta::pin_sim_logic_value $pin] eq "1"} { lappend held $pin }
        }
        if {![llength $held]} return

        # Drivers on the way from the constant to the held gates
        set sources [lmap object $objects { get_full_name $object }]
        set tainted {}
        foreach pin $held {
            set driver [net_driver $pin]
            while {![dict exists $tainted [get_full_name $driver]]} {
                dict set tainted [get_full_name $driver] 1
                if {[get_full_name $driver] in $sources} break
                if {![is_repeater $driver]} {
                    error "[get_full_name $pin] takes its constant through [get_full_name $driver], which is no buffer"
                }
                set driver [net_driver [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]]
            }
        }

        set by_value {0 {} 1 {}}
        foreach object $objects {
            foreach point [hold_points $object $tainted] {
                set point_value [sta::pin_sim_logic_value $point]
                if {$point_value ni {0 1}} { error "[get_full_name $point] holds no constant" }
                dict lappend by_value $point_value $point
            }
        }
        unset_case_analysis $objects
        dict for {point_value points} $by_value {
            if {[llength $points]} { sdc_set_case_analysis $point_value $points }
        }
        set_false_path -to $held
        set ::moved [list [llength $held] [llength [concat {*}[dict values $by_value]]]]
        puts "constant $value moved off [llength $held] clock gate SE pins to [llength [concat {*}[dict values $by_value]]] pins"
    }

    # CONSTRAINTS
    # Read as sign-off reads them: the tree is built, every clock is propagated, and the timer
    # runs on-chip variation with recovery, removal and clock gating checks.
    set ::clock_tree_built 1
    set ::moved {0 0}
    if {$mode eq "func"} { source flow/grade_$grade.sdc }
    source flow/ifg_$mode.sdc
    rename set_case_analysis {}
    rename sdc_set_case_analysis set_case_analysis
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} { set_propagated_clock $clock }
    }
    set_operating_conditions -analysis_type on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1

    # Every gate must pass a rising clock edge.
    sta::worst_slack_cmd max
    foreach gate $gates {
        set passes 0
        set edges [[lindex [[get_pins -of_objects $gate -filter "lib_pin_name == CLK"] vertices] 0] out_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            if {[get_property [$edge to_pin] lib_pin_name] ne "GCLK" || [$edge is_disabled_constant] || [$edge is_disabled_cond_default]} continue
            foreach arc [$edge timing_arcs] {
                if {[$arc from_edge_name] eq "rise" && [$arc to_edge_name] eq "rise"} { set passes 1 }
            }
        }
        $edges finish
        if {!$passes} { error "[get_full_name $gate] passes no rising clock edge in $mode" }
    }
    write_sdc -no_timestamp -digits 3 $work/$view.$corner.sdc

    # TIMED SIDES
    # The sides (max, min) on which each port with a budget has a timed path.
    set file [open $work/$view.$corner.sdc]
    set budgeted {}
    foreach {line name} [regexp -all -inline -line {^set_(?:input|output)_delay .*-reference_pin .*\[get_ports \{([^\}]+)\}\]$} [read $file]] {
        dict set budgeted $name 1
    }
    close $file
    set timed {}
    foreach name [dict keys $budgeted] {
        set port [get_ports $name]
        set way [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
        set sides {}
        foreach side {max min} {
            if {[llength [find_timing_paths $way $port -path_delay $side -group_path_count 1]]} { lappend sides $side }
        }
        dict set timed $name $sides
    }

    # ARRIVALS
    # For each clock, the mean of its registers as sign-off takes it, and the early and late
    # arrival of the rising edge at every register that it reaches upright.
    set clocks {}
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        set midways [dict values [dict map {pin times} $pins { lindex $times 1 }]]
        set upright {}
        dict for {pin times} $pins {
            set vertex [lindex [$pin vertices] 0]
            set key [list $clock [lindex $times 0] rise]
            set early [::clock_arrival::edges $vertex rise min]
            set late [::clock_arrival::edges $vertex rise max]
            if {[dict exists $early $key] && [dict exists $late $key]} {
                dict set upright [get_full_name $pin] [list [sta::time_sta_ui [dict get $early $key]] [sta::time_sta_ui [dict get $late $key]]]
            }
        }
        set mean [sta::time_sta_ui [expr {[tcl::mathop::+ {*}$midways] / [llength $midways]}]]
        dict set clocks $clock [list mean $mean registers [dict size $pins] upright $upright]
    }
    set file [open $work/$view.$corner.arrivals w]
    puts $file [list clocks $clocks timed $timed moved $::moved]
    close $file
    puts [format "worst slack %s %s: setup %.2f ps, hold %.2f ps" $mode $corner \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    exit
}

# CORNER SESSIONS
foreach corner $corners {
    set log $work/$view.$corner.log
    set ::env(CORNER) $corner
    if {[catch { exec openroad -exit -no_init -threads $threads [info script] > $log 2>@1 } message]} {
        error "the $mode session at $corner failed, log in $log: $message"
    }
    unset ::env(CORNER)
    puts [exec grep -E {^(constant|worst slack)} $log]
    set file [open $work/$view.$corner.arrivals]
    dict set arrivals $corner [read $file]
    close $file
    set file [open $work/$view.$corner.sdc]
    dict set written $corner [read $file]
    close $file
}

# REFERENCE PINS
# Each corner's session counts the budgets from the register nearest the mean arrival at that
# corner, and that register differs from corner to corner. A maximum delay counts from the late
# arrival at the reference pin and a minimum delay from the early arrival, and registers equally
# near the mean differ by a few ps in either. The timer keeps one reference pin for each port
# and clock, so the budgets of a clock name the register whose arrivals come nearest to those of
# the registers chosen at SS and FF, the sign-off corners: early and late for ports timed on both
# sides, the one side alone for ports timed on one (the reset inputs, whose hold is not checked).
set pattern {(-clock \[get_clocks \{([^\}]+)\}\][^\n]*-reference_pin \[get_pins \{)([^\}]+)(\}\])}
set own {}
dict for {corner text} $written {
    foreach {match head clock pin tail} [regexp -all -inline $pattern $text] {
        if {[dict exists $own $clock $corner] && [dict get $own $clock $corner] ne $pin} {
            error "$clock has budgets against two reference pins at $corner"
        }
        dict set own $clock $corner $pin
    }
}
if {![dict size $own]} { error "no port budget with a reference pin in the $mode constraints" }
foreach corner {TT FF} {
    if {[dict get $arrivals $corner timed] ne [dict get $arrivals SS timed]} {
        error "the ports' timed sides at $corner differ from those at SS"
    }
}

set line_pattern {^(set_(?:input|output)_delay \S+ -clock \[get_clocks \{([^\}]+)\}\](?: -[a-z_]+)* -reference_pin \[get_pins \{)[^\}]+(\}\] \[get_ports \{([^\}]+)\}\])$}
set groups {}
foreach line [split [dict get $written SS] \n] {
    if {![string match *-reference_pin* $line]} continue
    if {![regexp $line_pattern $line -> head clock tail port]} { error "cannot read the budget line: $line" }
    set sides [dict get $arrivals SS timed $port]
    if {![llength $sides]} { set sides {max min} }
    dict set groups $clock $sides $port 1
}

set chosen {}
dict for {clock by_sides} $groups {
    set pins [dict get $own $clock]
    if {[dict size $pins] != [llength $corners]} { error "$clock has a reference pin at [dict keys $pins] only" }
    dict for {sides ports} $by_sides {
        set indices [lmap side $sides { expr {$side eq "max" ? 1 : 0} }]
        set ranked {}
        dict for {pin times} [dict get $arrivals SS clocks $clock upright] {
            set offs {}
            foreach corner $corners {
                if {![dict exists $arrivals $corner clocks $clock upright $pin]} break
                set times [dict get $arrivals $corner clocks $clock upright $pin]
                set targets [dict get $arrivals $corner clocks $clock upright [dict get $pins $corner]]
                dict set offs $corner [tcl::mathfunc::max {*}[lmap index $indices { expr {abs([lindex $times $index] - [lindex $targets $index])} }]]
            }
            if {[dict size $offs] == [llength $corners]} {
                lappend ranked [list [expr {max([dict get $offs SS], [dict get $offs FF])}] $pin [dict get $offs TT]]
            }
        }
        if {![llength $ranked]} { error "$clock reaches no register upright at every corner" }
        lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off pin typical
        dict set chosen $clock $sides [list $pin $off $typical [dict keys $ports]]
        puts [format "%s, ports timed on %s: reference pin %s, within %.2f ps at SS and FF and %.2f ps at TT" \
            $clock [join $sides " and "] $pin $off $typical]
    }
}

dict for {corner text} $written {
    set lines {}
    foreach line [split $text \n] {
        if {[string match *-reference_pin* $line]} {
            if {![regexp $line_pattern $line -> head clock tail port]} { error "cannot read the budget line: $line" }
            set sides [dict get $arrivals SS timed $port]
            if {![llength $sides]} { set sides {max min} }
            set line $head[lindex [dict get $chosen $clock $sides] 0]$tail
        }
        lappend lines $line
    }
    dict set written $corner [join $lines \n]
}

# The sessions differ only in the reference pins that each chose for its own corner, and in the
# order of some lines.
foreach corner {TT FF} {
    if {[lsort [split [dict get $written $corner] \n]] ne [lsort [split [dict get $written SS] \n]]} {
        error "the $mode constraints as read at $corner differ from those at SS beyond the reference pins"
    }
}

set table [list [format "#   %-9s %-6s %8s %8s %8s %8s %9s" clock corner early late midway mean registers]]
dict for {clock by_sides} $chosen {
    dict for {sides choice} $by_sides {
        lassign $choice pin off typical ports
        foreach corner $corners {
            lassign [dict get $arrivals $corner clocks $clock upright $pin] early late
            lappend table [format "#   %-9s %-6s %8.1f %8.1f %8.1f %8.1f %9d" $clock $corner $early $late [expr {($early + $late) / 2}] \
                [dict get $arrivals $corner clocks $clock mean] [dict get $arrivals $corner clocks $clock registers]]
        }
        set which [expr {[llength $ports] > 4 ? "[llength $ports] ports" : [join [lsort $ports] ", "]}]
        set arrival [expr {[llength $sides] == 2 ? "early and late" : $sides eq "max" ? "late" : "early"}]
        lappend table "#   $clock reference pin of $which timed on [join $sides { and }]: $pin"
        lappend table [format "#   (%s arrival within %.2f ps of the register nearest the mean at SS and FF, %.2f ps at TT)" \
            $arrival $off $typical]
    }
}

# HAND-OFF SDC
# write_sdc keeps neither the units nor the analysis type, so both are added.
set file [open $views/$view.sdc w]
if {$mode eq "func"} {
    puts $file "# Generated by flow/handoff_sdc.tcl (make views) for mode func at the speed grade of"
    puts $file "# flow/grade_$grade.sdc, from the final layout"
} else {
    puts $file "# Generated by flow/handoff_sdc.tcl (make views) for mode $mode from the final layout"
}
puts $file "# $odb and its extracted parasitics $spef_dir/{SS,TT,FF}.spef."
puts $file "# Database sha256 [lindex [exec sha256sum $odb] 0]"
puts $file "# Times in ps and capacitance in fF. The commands below are the flow's constraints as they"
puts $file "# resolve on that layout, one corner a session."
puts $file "#"
puts $file "# The port budgets count from the mean clock arrival at the registers, which sign-off takes"
puts $file "# at each corner as the arrival at the register nearest the mean. The budgets name a register"
puts $file "# clock pin (-reference_pin) whose arrivals come nearest to those of that register at SS and"
puts $file "# at FF, on the sides on which the ports are timed. A maximum delay counts from the late arrival"
puts $file "# and a minimum delay from the early arrival. The figures assume these arrivals of the rising edge,"
puts $file "# in ps with the on-chip variation derates. The mean is over the registers, each midway"
puts $file "# between early and late, with SRAMs and clock gates left out."
puts $file "#"
puts $file [join $table \n]
puts $file "#"
puts $file "# A model without these registers (the Liberty views of this block) takes the late arrival"
puts $file "# above added to each maximum budget and the early arrival to each minimum budget. Sign-off"
puts $file "# also times recovery, removal and clock gating checks, which are settings of the timer and"
puts $file "# not of this file."
if {$mode eq "func"} {
    puts $file "#"
    puts $file "# The AXI4-Lite budgets (the s_axil_ pins and irq) name no reference pin. They count from the"
    puts $file "# generated clock axil_clk at its output pin, the edge with which the fabric launches and"
    puts $file "# samples them, and a model without the clock tree takes that edge from its axil_clk arc."
}
lassign [dict get $arrivals SS moved] gate_pins held_pins
if {$gate_pins} {
    puts $file "#"
    puts $file "# The kit's clock gate view drops its rising CLK to GCLK arc once SE is a constant 1, so the"
    puts $file "# scan enable's constant is set on the $held_pins pins that it reaches beyond its buffers, and"
    puts $file "# not on the port, and the $gate_pins clock gate SE pins are cut from timing instead."
}
puts $file ""
puts $file "set_units -time ps -capacitance fF"
puts $file "set_operating_conditions -analysis_type on_chip_variation"
puts $file [dict get $written SS]
close $file
puts "wrote $views/$view.sdc"
puts [join $table \n]
