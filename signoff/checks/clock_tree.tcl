set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set suffix [dict get {slow SS typical TT fast FF} $corner]

# LIBRARIES
source $platform/liberty_suppressions.tcl
foreach flavor {LVT SLVT} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavor}_${suffix}_nldm_*.lib*] {
        read_liberty $lib
    }
}
# The SRAM views are typical only, so every corner reads the same file.
foreach macro {fakeram7_256x256 fakeram_256x128 fakeram7_128x64 fakeram7_256x32} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(ODB)
set block [ord::get_db_block]

# CLOCKS
# A pin's arrival is the mean of its early and late arrival with the SDC's derates, as in the
# clock_skew_ns figure of sign-off, so the OCV margins cancel.
# The clk period is the 1.25 GHz grade's, at which the flow builds the layout.
read_sdc flow/grade_1250mhz.sdc
read_sdc flow/ifg_func.sdc
set_propagated_clock [all_clocks]
if {abs([sta::unit_scale time] / 1e-12 - 1) > 1e-6} { error "time unit is [sta::unit_scale time] s, not 1 ps" }

# PARASITICS
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set parasitics "read from $::env(SPEF)"
} else {
    # The tree routes on M5 to M7, and the platform's clock wire is far more resistive than
    # those, so clock wires are estimated as M5, the slowest of them.
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimated from placement with the platform's wire RC and clock wires as M5, no SPEF read"
}
puts "corner $corner ($suffix libraries), parasitics $parasitics"

# A clock net without parasitics would shorten the tree, so every loaded net of a clock
# network must be annotated.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend sources [get_full_name $source] }
}
set unannotated {}
foreach line [split $report "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    if {[llength [get_ports -quiet $name]]} {
        if {[get_full_name [get_ports $name]] in $sources} { lappend unannotated $name }
        continue
    }
    set driver [get_pins -quiet $name]
    if {![llength $driver]} { error "cannot find the unannotated driver $name" }
    set net [get_nets -quiet -of_objects $driver]
    if {![llength $net] || $net eq "NULL" || [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} continue
    if {[llength [get_property $driver clocks]]} { lappend unannotated $name }
}
if {[llength $unannotated]} {
    error "[llength $unannotated] clock drivers without parasitics: [lrange $unannotated 0 4]"
}

# SINKS
# Every edge-triggered register and SRAM clock pin, by the clock that reaches it.
set expected 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} { incr expected }
}
set arrivals {clk {} clk_axil {}}
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set names [lmap clock [get_property $pin clocks] {get_property $clock name}]
    if {"clk_axil" in $names} {
        set clock clk_axil
    } elseif {"clk" in $names} {
        set clock clk
    } else {
        lappend unclocked [get_full_name $pin]
        continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    dict lappend arrivals $clock [list [expr {($early + $late) / 2}] [get_full_name $pin] \
        [get_property [get_cells -of_objects $pin] is_memory]]
}
set found [expr {[llength [dict get $arrivals clk]] + [llength [dict get $arrivals clk_axil]]}]
set failed 0
if {[llength $unclocked]} {
    puts "CLOCK FAIL: [llength $unclocked] register clock pins reached by neither clock: [lrange $unclocked 0 4]"
    set failed 1
}
if {$found + [llength $unclocked] != $expected} {
    puts "CLOCK FAIL: [expr {$found + [llength $unclocked]}] register clock pins found for $expected registers and SRAMs"
    set failed 1
}

# INSERTION AND SKEW
# The rising edge of clk reaches every register, those behind the clk_axil gate included, which
# it clocks in shift mode, so clk is judged over all registers, and again with the SRAMs, which
# the tree clocks about 20 ps ahead of their registers on purpose.
set registers {}
set memories {}
foreach sink [concat [dict get $arrivals clk] [dict get $arrivals clk_axil]] {
    if {[lindex $sink 2]} { lappend memories $sink } else { lappend registers $sink }
}
set groups [list "clk registers" clk 350.0 $registers \
    "clk registers and SRAMs" clk 350.0 [concat $registers $memories] \
    "clk_axil registers" clk_axil 420.0 [dict get $arrivals clk_axil]]
foreach {label clock limit sinks} $groups {
    if {![llength $sinks]} {
        puts "CLOCK $label FAIL: no sinks"
        set failed 1
        continue
    }
    set sorted [lsort -real -index 0 $sinks]
    lassign [lindex $sorted 0] earliest earliest_pin
    lassign [lindex $sorted end] insertion latest_pin
    set skew [expr {$insertion - $earliest}]
    puts [format "%s: latest %.1f ps at %s, earliest %.1f ps at %s" $label $insertion $latest_pin $earliest $earliest_pin]
    set verdict [expr {$insertion <= $limit && $skew <= 80.0 ? "PASS" : "FAIL"}]
    if {$verdict ne "PASS"} { set failed 1 }
    puts [format "CLOCK %s %s at %s: insertion %.1f ps against at most %.0f, skew %.1f ps against at most 80, %d sinks (%d SRAMs)" \
        $label $verdict $corner $insertion $limit $skew [llength $sinks] [llength [lsearch -all -index 2 $sinks 1]]]
}
# CLOCK PIN SLEW
# Every clock pin of the tree, clock gates and SRAMs included, is held at the typical corner to the
# limit that sign-off sets for register clock pins. The other corners only report.
set slew_limit 60.0
set clock_pins {registers {} gates {} srams {}}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set class srams
        set names {clk}
    } elseif {[string match ICG* [$master getName]]} {
        set class gates
        set names {CLK}
    } elseif {[$master isSequential]} {
        set class registers
        set names {CLK}
    } else {
        continue
    }
    foreach name $names {
        set pin [get_pins -quiet "[$inst getName]/$name"]
        if {![llength $pin]} {
            puts "CLOCK FAIL: [$inst getName] has no clock pin $name"
            set failed 1
            continue
        }
        set slew [get_property $pin slew_max]
        if {$slew eq "" || ![string is double $slew]} {
            puts "CLOCK FAIL: no slew at [get_full_name $pin]"
            set failed 1
            continue
        }
        dict lappend clock_pins $class [list $slew [get_full_name $pin]]
    }
}
dict for {class pins} $clock_pins {
    if {![llength $pins]} {
        puts "CLOCK FAIL: no $class clock pins found"
        set failed 1
        continue
    }
    set sorted [lsort -real -decreasing -index 0 $pins]
    set over 0
    foreach pin $pins {
        if {[lindex $pin 0] > $slew_limit} { incr over }
    }
    set verdict [expr {$corner ne "typical" ? "REPORT" : ($over ? "FAIL" : "PASS")}]
    if {$verdict eq "FAIL"} { set failed 1 }
    puts [format "CLOCK slew %s %s at %s: worst %.1f ps at %s against at most %.0f at TT, %d of %d pins above" \
        $class $verdict $corner {*}[lindex $sorted 0] $slew_limit $over [llength $pins]]
    foreach pin [lrange $sorted 1 2] {
        puts [format "CLOCK slew %s next %.1f ps at %s" $class {*}$pin]
    }
}

if {$failed} { exit 1 }
