# CONSTRAINTS
# While the SDC files are read, in the order given, a query that matches nothing stops the stage.
proc read_constraints {paths} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::sdc_$query
        proc ::$query {args} [format {
            set found [::sdc_%1$s {*}$args]
            if {![llength $found]} { error "SDC: %1$s $args matches nothing" }
            return $found
        } $query]
    }
    set failed [catch { foreach path $paths { read_sdc $path } } message]
    foreach query $queries {
        rename ::$query {}
        rename ::sdc_$query ::$query
    }
    if {$failed} { error $message }
}

# A forwarded clock's port is a clock source, so it is left out of the endpoints.
proc check_constrained {} {
    set sources {}
    foreach clock [all_clocks] {
        foreach pin [get_property $clock sources] { lappend sources [get_full_name $pin] }
    }
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops -generated_clocks
    set report [sta::redirect_string_end]
    set found {}
    foreach line [split $report "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string match Warning:* $line] || $line in $sources} continue
        lappend found $line
    }
    if {[llength $found]} {
        puts $report
        error "CHECK timing setup is not clean: [lrange $found 0 9]"
    }
}

# MACROS
# Each macro lies inside the core, on the site and row grid, in R0 or MY, fixed, and clear of
# the others.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set row [lindex [$block getRows] 0]
    set site_width [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        set problems {}
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend problems "outside the core"
        }
        if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
            lappend problems "off the site grid"
        }
        if {[$inst getOrient] ni {R0 MY}} { lappend problems "orientation [$inst getOrient]" }
        if {![$inst isFixed]} { lappend problems "not fixed" }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
                [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                lappend problems "overlaps $other"
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[llength $problems]} { error "CHECK macro $name: [join $problems {, }]" }
    }
}

proc check_supplies {} {
    global_connect
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
}

