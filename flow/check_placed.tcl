source flow/common.tcl
set placed_odb [expr {[info exists ::env(PLACED_ODB)] ? $::env(PLACED_ODB) : "$results/4_place.odb"}]
set failures {}
proc miss {text} {
    global failures
    lappend failures $text
    if {[llength $failures] <= 20} { puts "MISS $text" }
}
proc open_block {path} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    return [[$db getChip] getBlock]
}
proc um {value} { return [expr {round($value * $::dbu)}] }
proc to_um {value} { return [expr {double($value) / $::dbu}] }
proc area_um2 {master} {
    return [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
}

# UTILIZATION AT FLOORPLAN
set block [open_block $results/2_floorplan.odb]
set dbu [$block getDbUnitsPerMicron]
set used 0.0
foreach inst [$block getInsts] {
    if {![string match TAPCELL* [[$inst getMaster] getName]]} {
        set used [expr {$used + [area_um2 [$inst getMaster]]}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[to_um [$core dx]] * [to_um [$core dy]]}]
set utilization [expr {100.0 * $used / $core_area}]
puts [format "utilization at floorplan %.2f%%" $utilization]
if {abs($utilization - 46.0) > 0.5} { miss [format "utilization %.2f%%, not 46%% within 0.5" $utilization] }
set die [$block getDieArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
if {abs($aspect - 4.0 / 3.0) > 0.01} { miss [format "die aspect %.4f, not 4:3" $aspect] }

# PLACED DESIGN
set block [open_block $placed_odb]
set core [$block getCoreArea]
set die [$block getDieArea]

# MACROS
# Each macro's pins face the expected side, and the band lies along the north edge.
set halo [um 2.16]
set macros {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    switch -glob -- "$master $name" {
        "fakeram7_256x256 *" { set wanted MY }
        "fakeram_256x128 *low*" { set wanted MY }
        "fakeram_256x128 *high*" { set wanted R0 }
        "fakeram7_128x64 *" { set wanted R0 }
        "fakeram7_256x32 *" { set wanted R0 }
        default { set wanted unknown }
    }
    if {[$inst getOrient] ne $wanted} { miss "macro $name is [$inst getOrient], wanted $wanted" }
    set box [$inst getBBox]
    if {[$box yMin] < [$core yMax] - [um 86.4]} { miss "macro $name is not in the north band" }
    if {![$inst isFixed]} { miss "macro $name is not fixed" }
    lappend macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
if {[llength $macros] != 7} { miss "[llength $macros] macros, expected 7" }

# KEEP-OUTS
# No standard cell lies in a macro's halo. A channel's soft blockage takes only cells that
# connect straight to a macro pin, such as the buffers that repair puts on the SRAM inputs,
# besides the rows' own taps and end caps.
proc overlaps {box keepout} {
    lassign $keepout x1 y1 x2 y2
    return [expr {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]}]
}
proc touches_macro {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach other [$net getITerms] {
            if {[[[$other getInst] getMaster] isBlock]} { return 1 }
        }
    }
    return 0
}
set channels {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend channels [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set in_halo {}
set in_channel {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[string match TAPCELL* [[$inst getMaster] getName]]} continue
    foreach keepout $macros {
        if {[overlaps $box $keepout]} { lappend in_halo [$inst getName]; break }
    }
    foreach keepout $channels {
        if {[overlaps $box $keepout] && ![touches_macro $inst]} { lappend in_channel [$inst getName]; break }
    }
}
if {[llength $in_halo]} { miss "[llength $in_halo] cells in macro halos: [lrange $in_halo 0 4]" }
if {[llength $in_channel]} { miss "[llength $in_channel] cells in channel keep-outs: [lrange $in_channel 0 4]" }

# PINS
# Every port is on the edge that flow/ifg.pins gives, in its order along that edge.
set last {}
foreach {edge name} [read_pin_order flow/ifg.pins] {
    set term [$block findBTerm $name]
    if {$term eq "NULL"} { miss "port $name is missing"; continue }
    set box [$term getBBox]
    set side [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" :
                    [$box yMin] <= [$die yMin] ? "south" : [$box yMax] >= [$die yMax] ? "north" : "inside"}]
    if {$edge eq "southwest"} {
        set edge south
        if {[$box xMax] > [$core xMin] + [um 2.0]} { miss "port $name is not at the southwest corner" }
    }
    if {$side ne $edge} { miss "port $name is on the $side edge, wanted $edge"; continue }
    set position [expr {$edge in {west east} ? [$box yMin] : [$box xMin]}]
    if {[dict exists $last $edge] && $position <= [dict get $last $edge]} { miss "port $name is out of order on the $edge edge" }
    dict set last $edge $position
}
foreach name {scan_en scan_in[0] scan_out[0] scan_in[7] scan_out[7]} {
    if {[$block findBTerm $name] eq "NULL"} { miss "scan port $name is missing" }
}

# SCAN
# Every register is a scan flop on scan_en, and each chain runs from scan_in[i] to scan_out[i].
set scan_enable [[$block findBTerm scan_en] getNet]

# True when the net is scan_en itself or is driven from it through buffers only. Placement repair
# strings scan_en through a chain of buffers, 15 deep at 4,500 registers in release 1.2, so the walk
# allows 64 stages.
proc on_scan_enable {net} {
    global scan_enable
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq $scan_enable} { return 1 }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} { return 0 }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { set net [$iterm getNet] }
        }
    }
    return 0
}
set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    if {![string match SDFH* [$master getName]]} { miss "register [$inst getName] is [$master getName]"; continue }
    if {![on_scan_enable [[$inst findITerm SE] getNet]]} { miss "[$inst getName] SE is not on scan_en" }
    dict set flops [$inst getName] 0
}
# True when the flop's D comes from the other flop's QN, directly or through an inverter or buffer.
proc follows {inst first} {
    set source [[$first findITerm QN] getNet]
    set net [[$inst findITerm D] getNet]
    if {$net eq $source} { return 1 }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {![regexp {^(INV|BUF)} [[$driver getMaster] getName]]} { return 0 }
        foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [$input getNet] eq $source} { return 1 }
        }
    }
    return 0
}

# The next scan flop after a net, through any buffers or inverters that repair added; END when
# the net reaches the chain's scan_out.
proc scan_loads {net end} {
    set found {}
    set nets [list $net]
    for {set depth 0} {$depth < 6 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            if {$net eq $end} { lappend found END; continue }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                    lappend found $inst
                } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal]} { lappend next [$out getNet] }
                    }
                }
            }
        }
        set nets $next
    }
    return $found
}

set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set end [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set length 0
    set previous {}
    set previous_inst NULL
    while {$net ne $end} {
        set next [scan_loads $net $end]
        if {[llength $next] != 1} {
            miss "chain $chain breaks after $length flops"
            break
        }
        set inst [lindex $next 0]
        if {$inst eq "END"} break
        if {[regexp {reset_sync/first_stage} $previous] && ![follows $inst $previous_inst]} {
            miss "chain $chain takes [$inst getName] after the synchronizer stage $previous"
        }
        set previous_inst $inst
        dict incr flops [$inst getName]
        set previous [$inst getName]
        set net [[$inst findITerm QN] getNet]
        incr length
    }
    if {[regexp {reset_sync/first_stage} $previous]} { miss "chain $chain ends on the synchronizer stage $previous" }
    lappend lengths $length
}
set unchained [llength [dict keys [dict filter $flops value 0]]]
if {$unchained} { miss "$unchained scan flops are on no chain" }
puts "scan chains [join $lengths { }], [dict size $flops] flops"
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 2} { miss "chains differ by more than 2 flops" }

# LAYERS
# Signals route on M2 to M7 and the supplies' straps lie on M1, M2, M8 and M9 only.
set tech [[$block getDataBase] getTech]
set max_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set min_layer [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
if {$max_layer ne "M7" || $min_layer ni {M1 M2}} { miss "signal layers $min_layer to $max_layer, wanted within M1 to M7" }
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [$shape getWireShapeType] eq "DRCFILL"} continue
            set layer [[$shape getTechLayer] getName]
            if {$layer ni {M1 M2 M8 M9}} { miss "[$net getName] has a strap on $layer"; break }
        }
    }
    foreach term [$net getBTerms] {
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ne "M9"} { miss "[$net getName] pin on [[$box getTechLayer] getName]" }
            }
        }
    }
}
foreach term [$block getBTerms] {
    if {[[$term getNet] isSpecial]} continue
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > 7} { miss "port [$term getName] on [[$box getTechLayer] getName]" }
        }
    }
}

if {[llength $failures]} {
    if {[llength $failures] > 20} { puts "... and [expr {[llength $failures] - 20}] more" }
    puts "CHECK-PLACED FAIL: [llength $failures] misses"
    exit 1
}
puts "CHECK-PLACED PASS"
