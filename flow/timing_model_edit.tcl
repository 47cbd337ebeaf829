# SESSION FIGURES
# Taken the way write_timing_model takes them, from every input at zero delay against clk: setup
# is the data delay to a register less that register's clock latency plus the setup time, and
# hold the latency less the delay plus the hold time, the worst over the pin's paths, as
# {pin timing_type edge} -> ps.
foreach port [all_inputs -no_clocks] {
    set_input_delay 0 -clock clk $port
}

proc constraint_figures {} {
    set figures {}
    foreach port [all_inputs -no_clocks] {
        set name [get_full_name $port]
        foreach edge {rise fall} {
            foreach delay {max min} {
                foreach path [find_timing_paths -${edge}_from $port -path_delay $delay \
                        -group_path_count 100000 -endpoint_path_count 1] {
                    set data [expr {[[$path path] arrival] * 1e12}]
                    set latency [expr {[$path target_clk_delay] * 1e12}]
                    set margin [expr {[$path margin] * 1e12}]
                    set clock_edge [dict get {^ rising v falling} [[$path target_clk_edge] transition]]
                    if {$delay eq "max"} {
                        set key [list $name setup_$clock_edge $edge]
                        set value [expr {$data - $latency + $margin}]
                    } else {
                        set key [list $name hold_$clock_edge $edge]
                        set value [expr {$latency - $data + $margin}]
                    }
                    if {![dict exists $figures $key] || $value > [dict get $figures $key]} { dict set figures $key $value }
                }
            }
        }
    }
    return $figures
}

set derated [constraint_figures]
unset_timing_derate
set underated [constraint_figures]

# Clock-to-output figures at each load of the model's tables, as {pin timing_type edge} -> list of
# {delay transition}. write_timing_model extends the arrival at the session's load by the output
# driver's own table, as if the load sat at the driver, which reads up to 4 ps fast at 5 fF on a
# long output net. The SPEF is read again after each set_load, so that the load sits on the port's
# node as in flat timing: a load set after the parasitics are reduced is not moved there.
set file [open $model]
set text [read $file]
close $file
if {![regexp {lu_table_template\(template_1\) \{\s*variable_1 : total_output_net_capacitance;\s*index_1\("([^"]+)"\);} $text -> loads]} {
    error "timing model: no load template in $model"
}
set loads [lmap value [split $loads ,] {string trim $value}]
set delays {}
set divider [lindex [exec grep -m1 DIVIDER $spef] 1]
foreach load $loads {
    set_load $load [all_outputs]
    sta::set_path_divider $divider
    read_spef $spef
    sta::set_path_divider /
    foreach port [all_outputs] {
        set name [get_full_name $port]
        set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
        sta::redirect_string_begin
        report_arrival -digits 5 $port
        foreach line [split [string trim [sta::redirect_string_end]] "\n"] {
            if {![regexp {^\(clk ([\^v])\) r \S+:(\S+) f \S+:(\S+)$} $line -> edge rise fall]} {
                error "timing model: unparsed arrival of $name: $line"
            }
            set type [dict get {^ rising_edge v falling_edge} $edge]
            set time [expr {[[sta::find_clock clk] time [dict get {^ rise v fall} $edge]] * 1e12}]
            foreach data_edge {rise fall} arrival [list $rise $fall] {
                if {$arrival eq "---"} continue
                set transition [expr {[$vertex slew $data_edge max] * 1e12}]
                dict lappend delays [list $name $type $data_edge] [list [expr {$arrival - $time}] $transition]
            }
        }
    }
}

# LIBERTY EDIT
# The parent derates the model's delay arcs itself but never its constraints, so each setup and
# hold constraint gets the difference that the SDC's derates make in this session. Each
# clock-to-output table takes the figures above. write_timing_model writes both output edges for
# every clock edge at a port that the clock network drives (axil_clk), with values that no path
# has, so a table whose clock and output edges have no path is dropped.
set lines [split [string trimright $text "\n"] "\n"]

set edited {}
set group {}
set depth 0
set pin ""
set added 0
set largest_difference 0.0
set largest_table_difference 0.0
set dropped {}
set derated_arcs 0
set output_tables 0
foreach line $lines {
    if {[regexp {^(\s*comment\s*:\s*)"";$} $line -> head] && !$added} {
        lappend edited "${head}\"Written by write_timing_model in flow/views.tcl and edited by flow/timing_model_edit.tcl, which adds the derates of flow/ifg_func.sdc to setup and hold, fills the clock-to-output tables from flat timing at each load and removes those that no path has\";"
        set added 1
        continue
    }
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{$} $line -> pin]} {
        lappend edited $line
        continue
    }
    if {!$depth && [regexp {^\s*timing\(\)\s*\{$} $line]} {
        set group [list $line]
        set depth 1
        continue
    }
    if {!$depth} {
        lappend edited $line
        continue
    }

    # Inside a timing group, kept until its end.
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth} continue

    set type ""
    regexp {timing_type : (\w+);} [join $group "\n"] -> type
    set kept {}
    set skip 0
    set tables 0
    foreach member $group {
        if {$skip} {
            if {[regexp {^\s*\}$} $member]} { set skip 0 }
            continue
        }
        if {[regexp {^\s*(\w+)\((\w+)\)\s*\{$} $member -> table template]} {
            if {[string match *_edge $type] && [regexp {^(?:cell_(rise|fall)|(rise|fall)_transition)$} $table -> cell_edge transition_edge]} {
                set key [list $pin $type $cell_edge$transition_edge]
                if {![dict exists $delays $key]} {
                    lappend dropped "$pin $type $table"
                    set skip 1
                    continue
                }
                set output_table [list $key [expr {$cell_edge ne "" ? 0 : 1}]]
                if {$cell_edge ne ""} { incr output_tables }
            }
            if {[regexp {^(rise|fall)_constraint$} $table -> edge]} {
                if {$template ne "scalar"} { error "timing model: $pin $type $edge is a table, not a scalar" }
                set constraint [list $pin $type $edge]
            }
            incr tables
        }
        if {[info exists output_table] && [regexp {^\s*index_1\("([^"]+)"\);$} $member -> index]} {
            if {[lmap value [split $index ,] {string trim $value}] ne $loads} { error "timing model: $pin $type has other loads than the template" }
        }
        if {[info exists output_table] && [regexp {^(\s*values\(")([^"]+)("\);)$} $member -> head values tail]} {
            lassign $output_table key column
            set figures [lmap pair [dict get $delays $key] {lindex $pair $column}]
            if {!$column} {
                foreach value [split $values ,] figure $figures {
                    set difference [expr {$value - $figure}]
                    if {abs($difference) > abs($largest_table_difference)} { set largest_table_difference $difference }
                }
            }
            set member "$head[join [lmap figure $figures {format %.5f $figure}] ,]$tail"
            unset output_table
        }
        if {[info exists constraint] && [regexp {^(\s*values\(")([-0-9.]+)("\);)$} $member -> head value tail]} {
            foreach figures {derated underated} {
                if {![dict exists [set $figures] $constraint]} { error "timing model: no path in the session for $constraint" }
            }
            set difference [expr {$value - [dict get $underated $constraint]}]
            if {abs($difference) > abs($largest_difference)} { set largest_difference $difference }
            set value [expr {$value + [dict get $derated $constraint] - [dict get $underated $constraint]}]
            set member [format "%s%.5f%s" $head $value $tail]
            incr derated_arcs
            unset constraint
        }
        lappend kept $member
    }
    if {$tables} { lappend edited {*}$kept }
}
if {!$added} { error "timing model: no comment statement in $model" }

# Every constraint and every launching edge of the session must be in the model.
if {$derated_arcs != [dict size $derated] || $output_tables != [dict size $delays]} {
    error "timing model: $derated_arcs constraints and $output_tables clock-to-output tables in the model,\
        [dict size $derated] and [dict size $delays] in the session"
}

set file [open $model w]
puts $file [join $edited "\n"]
close $file
puts [format "timing model: %d constraints derated, %d clock-to-output tables from this session,\
    write_timing_model within %+.3f ps of its constraints and %+.3f ps of its delays, %d tables dropped (%s)" \
    $derated_arcs $output_tables $largest_difference $largest_table_difference [llength $dropped] [join $dropped ", "]]
