set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set suffix [dict get {slow SS typical TT fast FF} $corner]
set model_file $::env(VIEWS)/ifg_$suffix.lib
set netlist $::env(NETLIST)
set spef $::env(SPEF_DIR)/$suffix.spef
proc give_up {message} {
    puts "LIBERTY FAIL at $::corner: $message"
    exit 1
}
foreach file [list $model_file $netlist $spef] {
    if {![file readable $file]} { give_up "cannot read $file" }
}

# Every arc must agree with flat timing within a quarter of the 8 ps hold uncertainty, and the clk
# pin's capacitance within 2%.
set tolerance_ps 2.0
set capacitance_share 0.02

# MODEL
# Tables as {pin {related type table} values}, with the load index of each clock-to-output table.
# A line that is no Liberty statement stops the check.
set model {}
set indexes {}
set capacitances {}
set file [open $model_file]
set number 0
set units 0
lassign {} pin related type table
while {[gets $file line] >= 0} {
    incr number
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{$} $line -> pin]} {
    } elseif {[regexp {^\s*timing\(\)\s*\{$} $line]} {
        set related ""
    } elseif {[regexp {^\s*related_pin : "([^"]+)";$} $line -> related]} {
    } elseif {[regexp {^\s*timing_type : (\w+);$} $line -> type]} {
    } elseif {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall|\w+_transition)\(\w+\)\s*\{$} $line -> table]} {
    } elseif {[regexp {^\s*(index_1|values)\("([^"]+)"\);$} $line -> field numbers]} {
        if {$pin eq "" || $table in {rise_transition fall_transition}} continue
        set key [list $pin [list $related $type $table]]
        set numbers [lmap value [split $numbers ,] {string trim $value}]
        if {$field eq "index_1"} { dict set indexes {*}$key $numbers } else { dict set model {*}$key $numbers }
    } elseif {[regexp {^\s*capacitance : ([-0-9.eE]+);$} $line -> value]} {
        if {$pin ne ""} { dict set capacitances $pin $value }
    } elseif {[regexp {^\s*(time_unit\s*:\s*"1ps";|capacitive_load_unit\s*\(1,\s*fF\);)$} $line]} {
        incr units
    } elseif {![regexp {^\s*(\}|[\w.]+ *: *[^;]*;?|[\w.]+ *\([^)]*\) *[;\{]?|index_\d\(.*\);|values\(.*\);)?\s*$} $line]} {
        give_up "$model_file line $number: unparsed line: $line"
    }
}
close $file
if {$units != 2 || ![dict size $model] || ![dict exists $capacitances clk]} {
    give_up "$model_file has no ps and fF units, no timing arcs or no clk pin"
}

# LIBRARIES AND NETLIST
suppress_msg 1212
foreach flavor {LVT SLVT} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavor}_${suffix}_nldm_*.lib*] {
        read_liberty $lib
    }
}
foreach macro {fakeram7_256x256 fakeram_256x128 fakeram7_128x64 fakeram7_256x32} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_verilog $netlist
link_design ifg
if {abs([sta::unit_scale time] / 1e-12 - 1) > 1e-6} { give_up "the session's time unit is not 1 ps" }

# CONSTRAINTS
# The model is written without the SDC's driving cells, and its arcs count from the clk pin with
# zero external delays, so the flat session leaves out the same commands and times every port
# from clk.
set ::clock_tree_built 1
foreach command {set_driving_cell set_input_delay set_output_delay} {
    rename $command sdc_$command
    proc $command {args} {}
}
# The clk period is the 1.25 GHz grade's, at which the flow builds the layout.
read_sdc flow/grade_1250mhz.sdc
read_sdc flow/ifg_func.sdc
foreach command {set_driving_cell set_input_delay set_output_delay} {
    rename $command {}
    rename sdc_$command $command
}
set_propagated_clock [all_clocks]

# PARASITICS
# The netlist escapes the slashes of the flat names, which the default divider matches. Drivers
# without parasitics are allowed only on nets that reach no other pin.
read_spef $spef
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found 0 partially unannotated drivers} $annotation]} { give_up "parasitics incomplete: $annotation" }
foreach name [lrange [split [string trim $annotation] "\n"] 1 end-1] {
    set name [string trim $name]
    set pin [expr {[llength [get_ports -quiet $name]] ? [sta::get_port_pin [get_ports $name]] : [get_pins $name]}]
    set net [get_nets -quiet -of_objects $pin]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] > [string match */* $name]} {
        give_up "$name drives a net without parasitics"
    }
}

# FLAT FIGURES
# As the model measures them: an input's setup is its delay to a register less that register's
# clock latency plus the setup time, and its hold the latency less the delay plus the hold time.
# An output's delay is its latest arrival after each launching clock edge, with the SDC's load;
# every clock here is clk or divided from it, so a rising edge of any of them is one of clk. Each
# figure is the worst over the pin's paths, as {pin kind type data_edge} -> ps. Every port but clk
# belongs to exactly one interface.
set interfaces {
    s_axis_ {s_axis_*}
    det_ {det_*}
    s_axil_ {s_axil_araddr* s_axil_arvalid s_axil_arready s_axil_aw* s_axil_w* s_axil_b* s_axil_r*}
    irq irq
    axil_clk axil_clk
    resets {rst_n s_axil_aresetn}
    scan_ {scan_in[*] scan_out[*]}
    scan_en scan_en
}
set ports {}
set grouped {}
dict for {interface patterns} $interfaces {
    foreach port [get_ports $patterns] {
        set name [get_full_name $port]
        if {$name in $grouped} { give_up "$name is in two interfaces" }
        lappend grouped $name
        set input [expr {[get_property $port direction] eq "input"}]
        if {$input} { set_input_delay 0 -clock clk $port }
        dict lappend ports $interface [list $name $input]
    }
}
set ungrouped {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name ni $grouped && $name ne "clk"} { lappend ungrouped $name }
}
if {[llength $ungrouped]} { give_up "ports in no interface: $ungrouped" }

# Kinds that have no flat path in func and must have no model arc: scan_en is held at 0, and
# hold is not checked on the reset pins.
set arcless {{scan_en setup} {scan_en hold} {resets hold}}

proc flat_figures {} {
    set figures {}
    set values {}
    dict for {interface list} $::ports {
        foreach item $list {
            lassign $item name input
            if {!$input} {
                sta::redirect_string_begin
                report_arrival [get_ports $name]
                foreach line [split [string trim [sta::redirect_string_end]] "\n"] {
                    if {![regexp {^\((\S+) ([\^v])\) r \S+:(\S+) f \S+:(\S+)$} $line -> clock edge rise fall]} {
                        give_up "unparsed arrival of $name: $line"
                    }
                    set time [expr {[[sta::find_clock $clock] time [dict get {^ rise v fall} $edge]] * 1e12}]
                    foreach data_edge {rise fall} arrival [list $rise $fall] {
                        if {$arrival eq "---"} continue
                        set type [dict get {^ rising_edge v falling_edge} $edge]
                        lappend values [list $name clock-to-output $type $data_edge] [expr {$arrival - $time}]
                    }
                }
            }
            foreach edge [expr {$input ? {rise fall} : {}}] {
                foreach delay {max min} {
                    foreach path [find_timing_paths -${edge}_from [get_ports $name] -path_delay $delay \
                            -group_path_count 100000 -endpoint_path_count 1] {
                        set data [expr {[[$path path] arrival] * 1e12}]
                        set latency [expr {[$path target_clk_delay] * 1e12}]
                        set margin [expr {[$path margin] * 1e12}]
                        set clock_edge [dict get {^ rising v falling} [[$path target_clk_edge] transition]]
                        if {$delay eq "max"} {
                            lappend values [list $name setup setup_$clock_edge $edge] [expr {$data - $latency + $margin}]
                        } else {
                            lappend values [list $name hold hold_$clock_edge $edge] [expr {$latency - $data + $margin}]
                        }
                    }
                }
            }
        }
    }
    foreach {key value} $values {
        if {![dict exists $figures $key] || $value > [dict get $figures $key]} { dict set figures $key $value }
    }
    return $figures
}

# The model's setup and hold carry the SDC's derates and its delay arcs do not, since the parent
# derates the delay arcs itself, so each is compared with the flat figure taken the same way.
set flat [flat_figures]
unset_timing_derate
set underated [flat_figures]

# COMPARISON
# A model arc related to any pin but clk cannot be used by the parent, so it counts as missing.
proc model_value {pin type edge load} {
    set table [expr {[string match *edge $type] ? "cell_$edge" : "${edge}_constraint"}]
    set key [list $pin [list clk $type $table]]
    if {![dict exists $::model {*}$key]} { return "" }
    set values [dict get $::model {*}$key]
    if {[llength $values] == 1} { return [lindex $values 0] }
    set index [dict get $::indexes {*}$key]
    for {set i 0} {$i < [llength $index] - 2 && $load > [lindex $index [expr {$i + 1}]]} {incr i} {}
    lassign [lrange $index $i end] x0 x1
    lassign [lrange $values $i end] y0 y1
    return [expr {$y0 + ($load - $x0) * ($y1 - $y0) / ($x1 - $x0)}]
}

# One verdict per interface and kind.
set failed 0
dict for {interface list} $ports {
    foreach kind {setup hold clock-to-output} {
        set input [expr {$kind ne "clock-to-output"}]
        set pins [lsearch -all -inline -index 1 $list $input]
        if {![llength $pins]} continue
        set reference [expr {$input ? $flat : $underated}]
        set worst {}
        set missing {}
        set extra {}
        set checked 0
        foreach item $pins {
            set name [lindex $item 0]
            set load [expr {[sta::port_ext_pin_cap [get_ports $name] max] * 1e15}]
            foreach type [expr {$input ? [list ${kind}_rising ${kind}_falling] : {rising_edge falling_edge}}] {
                foreach edge {rise fall} {
                    set key [list $name $kind $type $edge]
                    set value [model_value $name $type $edge $load]
                    if {$value eq "" && [dict exists $reference $key]} { lappend missing "$name $type $edge" }
                    if {$value ne "" && ![dict exists $reference $key]} { lappend extra "$name $type $edge" }
                    if {$value eq "" || ![dict exists $reference $key]} continue
                    incr checked
                    set difference [expr {$value - [dict get $reference $key]}]
                    if {$worst eq "" || abs($difference) > abs([lindex $worst 0])} { set worst [list $difference $name $type $edge] }
                }
            }
        }
        set expected [expr {[list $interface $kind] in $arcless}]
        set found [expr {$expected ? !$checked : $checked > 0}]
        set passed [expr {$found && ![llength $missing] && ![llength $extra] && ($worst eq "" || abs([lindex $worst 0]) <= $tolerance_ps)}]
        set message "$interface $kind, $checked arcs on [llength $pins] pin[expr {[llength $pins] == 1 ? "" : "s"}]"
        if {$expected && $passed} { append message ", no model arc and no flat path, as expected in func" }
        if {$worst ne ""} { append message [format ", worst %+.2f ps (%s)" [lindex $worst 0] [join [lrange $worst 1 end]]] }
        if {[llength $missing]} { append message ", no model arc for [llength $missing] flat figures ([lindex $missing 0] ...)" }
        if {[llength $extra]} { append message ", no flat path for [llength $extra] model arcs ([lindex $extra 0] ...)" }
        if {!$passed} { set failed 1 }
        puts "LIBERTY [expr {$passed ? "PASS" : "FAIL"}] at $corner: $message"
    }
}

# FORWARDED CLOCK
# The delay from the clk pin to axil_clk, early and late, for each edge, without derates; the
# model carries the late figure only.
sta::redirect_string_begin
report_arrival [get_ports axil_clk]
set lines [split [string trim [sta::redirect_string_end]] "\n"]
set forwarded {}
foreach line $lines {
    if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock edge rise_early rise_late fall_early fall_late]} {
        give_up "unparsed arrival of axil_clk: $line"
    }
    set data_edge [dict get {^ rise v fall} $edge]
    set time [expr {[[sta::find_clock $clock] time $data_edge] * 1e12}]
    set early [set ${data_edge}_early]
    set late [set ${data_edge}_late]
    if {$early eq "---" || $late eq "---"} { give_up "axil_clk has no $data_edge arrival after a $data_edge edge: $line" }
    set type [dict get {rise rising_edge fall falling_edge} $data_edge]
    set value [model_value axil_clk $type $data_edge [expr {[sta::port_ext_pin_cap [get_ports axil_clk] max] * 1e15}]]
    if {$value eq ""} { give_up "the model has no $type arc to a $data_edge of axil_clk" }
    lappend forwarded [list $data_edge [expr {$early - $time}] [expr {$late - $time}] $value]
}
if {[llength $forwarded] != 2} { give_up "axil_clk has [llength $forwarded] clock edges, not 2" }
set passed 1
set message {}
foreach item $forwarded {
    lassign $item data_edge early late value
    if {abs($value - $late) > $tolerance_ps} { set passed 0 }
    lappend message [format "%s early %.2f late %.2f ps flat, %.2f ps in the model" $data_edge $early $late $value]
}
if {!$passed} { set failed 1 }
puts "LIBERTY [expr {$passed ? "PASS" : "FAIL"}] at $corner: axil_clk from clk, [join $message ", "]"

dict for {pin tables} $model {
    set others [lsort -unique [lmap group [dict keys $tables] {lindex $group 0}]]
    if {[llength [lsearch -all -inline -not -regexp $others {^(clk)?$}]]} {
        puts "LIBERTY FAIL at $corner: $pin has arcs related to [join $others " and "], not to clk alone"
        set failed 1
    }
}

# CLOCK PIN CAPACITANCE
# The model takes the larger of the rise and fall pin capacitances, as the flat figure does.
set net [get_nets clk]
set scene [sta::cmd_scene]
lassign [lmap part {capacitance pin_capacitance wire_capacitance} {expr {[$net $part $scene max] * 1e15}}] total pins wire
set value [dict get $capacitances clk]
set passed [expr {abs($value - $total) <= $capacitance_share * $total}]
if {!$passed} { set failed 1 }
puts [format "LIBERTY %s at %s: clk capacitance %.3f fF in the model, %.3f fF flat (pins %.3f, wire %.3f)" \
    [expr {$passed ? "PASS" : "FAIL"}] $corner $value $total $pins $wire]

puts "model $model_file, netlist $netlist, parasitics $spef ($unannotated drivers unannotated)"
exit $failed
