source flow/common.tcl
read_stage 1_synth.odb
set block [ord::get_db_block]

# OUTLINE
# The die is the one fixed at RTL freeze (216.648 x 162.540 um, sized for the cells and macros of that
# RTL at 46%), so that later releases keep the outline and the pin positions. Utilization follows
# from the cells.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set margin 2.7
set core_width 211.248
set core_height 157.140
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
puts [format "FLOORPLAN die %.3f x %.3f um, core %.3f x %.3f um, cells %.1f um2, macros %.1f um2, utilization %.2f%%" \
    $die_width $die_height $core_width $core_height $cell_area $macro_area \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# MACROS
# Every macro has its pins on the west edge in R0, so MY turns them to face east.
# Corners lie on a 0.432 by 2.16 um grid, which puts the pins on M4 tracks and the
# macros on sites and rows.
proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc place_sram {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus FIRM
    puts [format "MACRO %-40s %-4s at %8.3f %8.3f" [$inst getName] $orient $x $y]
}

set floor [macros_of fakeram7_256x256]
set spectrum [macros_of fakeram_256x128]
set track [macros_of fakeram7_128x64]
set history [macros_of fakeram7_256x32]
if {[llength $floor] != 1 || [llength $spectrum] != 4 || [llength $track] != 1 || [llength $history] != 1} {
    error "expected 1, 4, 1 and 1 macros of the four masters"
}

# The two macros of a bank share a wrapper, whose name orders the banks. Within a bank
# the low half is taken as the west macro.
set bank_macros {}
foreach inst $spectrum {
    dict lappend bank_macros [file dirname [string map {. /} [$inst getName]]] $inst
}
if {[dict size $bank_macros] != 2} { error "spectrum macros do not form two banks" }

set core_left $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]
set band_bottom [snap [expr {$core_top - 84.0}] 2.16]
set channel 12.096
set halo 2.16

# West to east: floor SRAM, bank 0, the gap for the register file, bank 1, and the column of
# history and track SRAMs. Channels and the gap take their planned widths, and what the core has
# beyond them is left open to the logic band between bank 1 and the column.
proc snap_up {value} { return [expr {ceil($value / 0.432 - 1e-6) * 0.432}] }
set floor_x [snap_up $core_left]
set floor_right [expr {$floor_x + 33.25}]
set track_x [snap [expr {$core_right - 16.72}] 0.432]
set history_x [snap [expr {$core_right - 8.36}] 0.432]
set bank_gap 20.16
set bank_x {}
set x [snap_up [expr {$floor_right + $channel}]]
foreach step [list [expr {16.72 + $channel}] [expr {16.72 + $bank_gap}] [expr {16.72 + $channel}] 16.72] {
    lappend bank_x $x
    set x [snap_up [expr {$x + $step}]]
}
set column_x [expr {min($track_x, $history_x)}]
set spare [expr {$column_x - $channel - $x}]
if {$spare < 0} { error "the core is too narrow for the macro band" }
puts [format "FLOORPLAN %.3f um between bank 1 and the column open to the logic band" $spare]

place_sram $floor $floor_x $band_bottom MY
foreach bank [lsort [dict keys $bank_macros]] {low_x high_x} $bank_x {
    lassign [dict get $bank_macros $bank] low high
    if {![string match *low* [$low getName]]} { lassign [list $high $low] low high }
    place_sram $low $low_x $band_bottom MY
    place_sram $high $high_x $band_bottom R0
}
set bank_edges [list [lindex $bank_x 0] [expr {[lindex $bank_x 1] + 16.72}] \
    [lindex $bank_x 2] [expr {[lindex $bank_x 3] + 16.72}]]
set channels [list [list $floor_right [expr {$floor_right + $channel}]] \
    [list [expr {[lindex $bank_x 0] + 16.72}] [lindex $bank_x 1]] \
    [list [expr {[lindex $bank_x 2] + 16.72}] [lindex $bank_x 3]] \
    [list [expr {$column_x - $channel}] $history_x]]

set history_y [snap [expr {$core_top - 42.0}] 2.16]
place_sram $history $history_x $history_y R0
place_sram $track $track_x [snap [expr {$history_y - $halo - 21.6}] 2.16] R0

# KEEP-OUTS
# Rows stop a halo short of every macro. The upper part of each channel, beside the write
# data and address pins, is kept free for routing; its lower part, beside the read data,
# takes the macros' own registers.
cut_rows -halo_width_x $halo -halo_width_y $halo
set mouth [expr {$band_bottom + 38.0}]
foreach span $channels {
    lassign $span left right
    set blockage [odb::dbBlockage_create $block [um [expr {$left + $halo}]] [um $mouth] \
        [um [expr {$right - $halo}]] [um $core_top]]
    $blockage setSoft
    puts [format "KEEPOUT channel %.3f to %.3f from %.3f" $left $right $mouth]
}

# RANKING NETWORK REGION
# The box under the spectrum banks whose routing congestion is judged.
set region [list [lindex $bank_edges 0] $margin [lindex $bank_edges 3] [expr {$band_bottom - $halo}]]
set file [open $results/ranking_region.txt w]
puts $file [format "%.3f %.3f %.3f %.3f" {*}$region]
close $file
puts [format "REGION ranking network %.3f %.3f %.3f %.3f" {*}$region]

# PINS
# West and east pins use M4 tracks beside the logic band, north and south pins M5 tracks.
# clk and rst_n stand at the southwest corner, where the SoC's clock spine ends.
# The AXI4-Lite pins stand over the gap between the banks, where the register file sits.
set order [read_pin_order flow/ifg.pins]
set edge_pins {}
foreach {edge name} $order {
    if {[$block findBTerm $name] eq "NULL"} { error "pin $name of flow/ifg.pins is not a port" }
    dict lappend edge_pins $edge $name
}
foreach term [$block getBTerms] {
    if {[lsearch -exact $order [$term getName]] < 0} { error "port [$term getName] is not in flow/ifg.pins" }
}

proc place_edge {edge names first last layer} {
    global die_width die_height
    set count [llength $names]
    set pitch [expr {($last - $first) / max(1, $count - 1)}]
    set pitch [expr {max(0.048, floor($pitch / 0.048) * 0.048)}]
    set position [expr {0.012 + ceil(($first - 0.012) / 0.048) * 0.048}]
    foreach name $names {
        switch $edge {
            west  { set location [list 0 $position]; set size {0.24 0.024} }
            east  { set location [list $die_width $position]; set size {0.24 0.024} }
            north { set location [list $position $die_height]; set size {0.024 0.24} }
            south { set location [list $position 0]; set size {0.024 0.24} }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set position [expr {$position + $pitch}]
    }
}

set band_low [expr {$margin + 0.5}]
set band_high [expr {$band_bottom - $halo}]
place_edge west [dict get $edge_pins west] $band_low $band_high M4
place_edge east [dict get $edge_pins east] $band_low $band_high M4
set gap_middle [expr {([lindex $bank_edges 1] + [lindex $bank_edges 2]) / 2}]
set north_width [expr {0.192 * ([llength [dict get $edge_pins north]] - 1)}]
place_edge north [dict get $edge_pins north] [expr {$gap_middle - $north_width / 2}] \
    [expr {$gap_middle + $north_width / 2}] M5
place_edge south [dict get $edge_pins southwest] [expr {$margin + 0.5}] [expr {$margin + 0.7}] M5
place_edge south [dict get $edge_pins south] [expr {$margin + 10}] [expr {$die_width - $margin - 10}] M5

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y $halo

# POWER GRID
source flow/pdn.tcl

# ROUTING LAYERS
# M1 carries the cells' pins and rails only, and M8 and M9 the supplies.
set_routing_layers -signal M2-M7 -clock M4-M7

write_stage 2_floorplan.odb
