source flow/common.tcl
source flow/checks.tcl
source flow/clock_pairs.tcl
read_stage 4_place.odb
set block [ord::get_db_block]
set db [ord::get_db]
set reports $results/reports
file mkdir $reports

read_constraints $func_sdc
free_scan_enable
set_parasitics
set_flow_dont_use

# The platform estimates clock wires at 51 ohm/um, far above the M5 to M7 that the tree uses.
set_wire_rc -clock -layer M5

# CLOCK CELLS
# The whole clock network is SLVT: about 600 cells buy some 40 ps of insertion delay.
set trunk_master [$db findMaster BUFx16f_ASAP7_75t_SL]
set root_master [$db findMaster BUFx12f_ASAP7_75t_SL]
set leaf_master [$db findMaster BUFx12f_ASAP7_75t_SL]
set delay_master [$db findMaster BUFx4_ASAP7_75t_SL]
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set row [lindex [$block getRows] 0]
set row_height [[$row getSite] getHeight]
set site_width [[$row getSite] getWidth]

# A buffer whose input joins net input and whose output drives a new clock net. The net's name
# differs from the buffer's, because a SPEF reader takes a node NAME:N of a net named like an
# instance for a pin of that instance.
proc add_buffer {name master x y input} {
    global block row_height site_width
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [um $x]))}]
    set y [expr {max([$core yMin], min([$core yMax] - $row_height, [um $y]))}]
    set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
    set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block clknet_$name]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    return $inst
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc input_pin {inst} {
    return [$inst findITerm [expr {[is_gate $inst] ? "CLK" : "A"}]]
}

# Buffers along the path east from (x0, y0) and then north to (x1, y1), evenly spaced and at
# most span um apart.
proc add_chain {prefix master input x0 y0 x1 y1 span} {
    set east [expr {$x1 - $x0}]
    set north [expr {$y1 - $y0}]
    set length [expr {abs($east) + abs($north)}]
    set count [expr {max(1, int(ceil($length / $span - 1e-6)))}]
    set chain {}
    for {set step 1} {$step <= $count} {incr step} {
        set along [expr {$length * $step / $count}]
        if {$along <= abs($east)} {
            set x [expr {$x0 + ($east < 0 ? -$along : $along)}]
            set y $y0
        } else {
            set x $x1
            set rest [expr {$along - abs($east)}]
            set y [expr {$y0 + ($north < 0 ? -$rest : $rest)}]
        }
        set inst [add_buffer ${prefix}_$step $master $x $y $input]
        set input [output_net $inst]
        lappend chain $inst
    }
    return $chain
}

proc move_pins {iterms net} {
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

proc is_gate {inst} { return [string match ICG* [[$inst getMaster] getName]] }

proc swap_flavor {inst name} {
    global db
    $inst swapMaster [$db findMaster ${name}_ASAP7_75t_SL]
}

# CLOCK SINKS
# The SRAM clock pins leave the net now and join the register tree after it is built, so that the
# tree builder does not give them a tree of their own.
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set axil_gate [$block findInst u_clock_divider/u_axil_gate/u_icg]
proc drives_sram {gate} {
    foreach iterm [loads_of [[$gate findITerm GCLK] getNet]] {
        if {[[[$iterm getInst] getMaster] isBlock]} { return 1 }
    }
    return 0
}

set srams {}
set sram_gates {}
set register_pins {}
set gates {}
foreach iterm [loads_of $clock_net] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        lappend srams $inst
        $iterm disconnect
    } elseif {$inst eq $axil_gate} {
    } elseif {[is_gate $inst] && [drives_sram $inst]} {
        lappend sram_gates $inst
        [$inst findITerm CLK] disconnect
    } elseif {[is_gate $inst]} {
        lappend gates $inst
    } else {
        lappend register_pins $iterm
    }
}
puts "CTS [llength $register_pins] registers and [llength $gates] clock gates on clk,\
    [llength $srams] SRAMs and [llength $sram_gates] SRAM gates held back"

# GATED BRANCHES
# A gate with few registers close together drives them itself, sized for its load. Any other
# drives a leaf buffer for each cluster of its registers, of at most 24 registers and 25 um across,
# because leaf nets route on M2 and M3 and a wider one broke the clock slew limit (118 ps at TT
# after global routing). Gates with more than four leaves take the x8 cell. A gated register thus
# sits one to three stages below its gate, and CTS builds no tree there.
set direct_limit 20
set leaf_limit 24
set leaf_span 25.0
set leaf_bound {32 40.0}
set split_leaves 0
set branch_limit 12
set branch_size 6
set branches 0
set gate_cluster 4
set gate_sizes {3 ICGx1 6 ICGx2 10 ICGx3 14 ICGx4 1000 ICGx5}
proc size_gate {inst count} {
    global gate_sizes
    foreach {limit size} $gate_sizes {
        if {$count <= $limit} break
    }
    swap_flavor $inst $size
}

# The width plus the height of the box around some pins, in um.
proc spread_of {pins} {
    set xs {}
    set ys {}
    foreach iterm $pins {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    return [to_um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                         [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# Cuts a cluster into equal slices across its wider axis, and each slice again, until every slice
# has at most limit loads and spans at most span um (width plus height).
proc split_cluster {points limit span} {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set spread [to_um [expr {$width + $height}]]
    if {[llength $points] <= $limit && $spread <= $span} {
        return [list $points]
    }
    set count [expr {max(2, int(ceil([llength $points] / double($limit))), int(ceil($spread / $span)))}]
    set count [expr {min($count, [llength $points])}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
    set clusters {}
    for {set index 0} {$index < $count} {incr index} {
        set slice [lrange $sorted [expr {$index * [llength $sorted] / $count}] \
            [expr {($index + 1) * [llength $sorted] / $count - 1}]]
        lappend clusters {*}[split_cluster $slice $limit $span]
    }
    return $clusters
}

proc kmeans {points count} {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    set clusters {}
    for {set index 0} {$index < $count} {incr index} {
        lappend clusters [lrange $sorted [expr {$index * [llength $sorted] / $count}] \
            [expr {($index + 1) * [llength $sorted] / $count - 1}]]
    }
    for {set round 0} {$round < 6} {incr round} {
        set centres [lmap cluster $clusters {
            list [expr {[tcl::mathop::+ {*}[lmap point $cluster { lindex $point 0 }]] / max(1, [llength $cluster])}] \
                 [expr {[tcl::mathop::+ {*}[lmap point $cluster { lindex $point 1 }]] / max(1, [llength $cluster])}]
        }]
        set clusters [lrepeat $count {}]
        foreach point $points {
            set best 0
            set best_distance inf
            for {set index 0} {$index < $count} {incr index} {
                lassign [lindex $centres $index] cx cy
                set distance [expr {abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy)}]
                if {$distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
            }
            lset clusters $best [concat [lindex $clusters $best] [list $point]]
        }
    }
    return [list $clusters $centres]
}

# Splits the loads of a net into clusters of at most about limit loads and span um by a few rounds
# of k-means from an even split along the wider axis, and gives each cluster a buffer at its centre.
# K-means alone let clusters grow to 41 loads and 57 um across in run S2, and the far registers of
# one such leaf saw 68 ps of slew at TT. Where a bound is given (a count of loads and a spread in
# um), split_cluster cuts each cluster above it, and each piece gets a buffer at its own centre.
proc add_leaves {net pins limit prefix {span inf} {bound {}}} {
    global leaf_master split_leaves
    set points {}
    foreach iterm $pins {
        lassign [$iterm getAvgXY] found x y
        lappend points [list $x $y $iterm]
    }
    set count [expr {int(ceil(max([llength $points] / double($limit), [spread_of $pins] / $span)))}]
    lassign [kmeans $points $count] clusters centres
    set leaves {}
    foreach cluster $clusters centre $centres {
        if {![llength $cluster]} continue
        set pieces [list $cluster]
        if {[llength $bound]} {
            set pieces [split_cluster $cluster {*}$bound]
        }
        if {[llength $pieces] > 1} {
            incr split_leaves [expr {[llength $pieces] - 1}]
        }
        foreach piece $pieces {
            if {[llength $pieces] > 1} {
                set centre [list [expr {[tcl::mathop::+ {*}[lmap point $piece { lindex $point 0 }]] / [llength $piece]}] \
                    [expr {[tcl::mathop::+ {*}[lmap point $piece { lindex $point 1 }]] / [llength $piece]}]]
            }
            set leaf [add_buffer ${prefix}_[llength $leaves] $leaf_master [to_um [lindex $centre 0]] \
                [to_um [lindex $centre 1]] $net]
            move_pins [lmap point $piece { lindex $point 2 }] [output_net $leaf]
            lappend leaves $leaf
        }
    }
    return $leaves
}

# The placer leaves a gate beside its enable logic, up to 160 um from its registers, so each gate
# moves to the centre of its registers and the enable wire takes the distance instead.
proc centre_gate {gate} {
    set sum_x 0
    set sum_y 0
    set loads [loads_of [[$gate findITerm GCLK] getNet]]
    foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
    }
    $gate setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
}

proc centre_on {gate buffers} {
    set xs {}
    set ys {}
    foreach buffer $buffers {
        lassign [[$buffer findITerm A] getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    $gate setLocation [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
}

set direct_gates {}
set tree_gates {}
set leaves 0
set gate_flops {}
foreach gate $gates {
    centre_gate $gate
    set net [[$gate findITerm GCLK] getNet]
    dict set gate_flops $gate [loads_of $net]
    set count [llength [loads_of $net]]
    if {$count <= $direct_limit && [spread_of [loads_of $net]] <= $leaf_span} {
        size_gate $gate $count
        lappend direct_gates $gate
    } else {
        set count [llength [add_leaves $net [loads_of $net] $leaf_limit clock_leaf_[$gate getId] $leaf_span \
            $leaf_bound]]
        # A gate with many leaves drives them through a level of branch buffers. With 19 leaves on
        # its own output, u_noise_floor/u_merge_gate saw 118 ps of slew there at SS and its far
        # leaves 113 ps of delay, 47 ps behind the other gates.
        # Such a gate then moves to the middle of its branch buffers, since its wire to the farthest
        # one sets its latest arrival. At the centre of its registers in run S4, u_merge_gate drove a
        # branch 104 um away, whose registers arrived last, 38 ps after the nearest branch's.
        if {$count > $branch_limit} {
            set branch_buffers [add_leaves $net [loads_of $net] $branch_size clock_branch_[$gate getId]]
            incr branches [llength $branch_buffers]
            centre_on $gate $branch_buffers
        }
        swap_flavor $gate [expr {$count > 4 ? "ICGx8DC" : "ICGx5"}]
        incr leaves $count
        lappend tree_gates $gate
    }
}
puts "CTS [llength $direct_gates] gates drive their registers, [llength $tree_gates] drive $leaves leaf buffers,\
    $split_leaves of them from clusters above $leaf_bound, and $branches branch buffers"

# TRUNK
# From the pin at the southwest corner the east leg runs along the south edge on M6 and the north
# leg on M7 to the centre of the registers, where the tree roots stand.
set pin_box [$clock_port getBBox]
set pin_x [to_um [$pin_box xMax]]
set pin_y [to_um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set sum_x 0.0
set sum_y 0.0
foreach iterm $register_pins {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
}
set end_x [to_um [expr {$sum_x / [llength $register_pins]}]]
set end_y [to_um [expr {$sum_y / [llength $register_pins]}]]
puts [format "CTS trunk from %.2f %.2f to %.2f %.2f" $pin_x $pin_y $end_x $end_y]

set span 95.0
set root [add_buffer clock_trunk_0 $trunk_master [expr {$pin_x + 1}] $pin_y $clock_net]
set trunk [concat [list $root] [add_chain clock_trunk $trunk_master [output_net $root] [expr {$pin_x + 1}] \
    $pin_y $end_x $end_y $span]]
set tap [[[lindex $trunk end] findITerm A] getNet]

# TREE ROOTS
# The registers' root is the last trunk buffer. The gates hang on roots beside it that are fed one
# stage earlier, because each gate adds its own delay. Below each root a buffer drives every
# cluster of four gates, and CTS builds the tree above those buffers. A balancing unit is a pin
# that can be delayed or moved up its tree, with the sinks that it clocks and how far ahead of the
# registers they should arrive.
set register_root [lindex $trunk end]
move_pins $register_pins [output_net $register_root]
set roots [list $register_root]
set root_units {}
proc add_root {kind pins} {
    global root_master end_x end_y tap roots gate_cluster
    set inst [add_buffer clock_$kind $root_master $end_x $end_y $tap]
    move_pins $pins [output_net $inst]
    add_leaves [output_net $inst] $pins $gate_cluster clock_${kind}_leaf
    lappend roots $inst
    return $inst
}
set deep_gates {}
set leaf_gates {}
foreach gate $tree_gates {
    if {[string match ICGx8DC* [[$gate getMaster] getName]]} {
        lappend deep_gates $gate
    } else {
        lappend leaf_gates $gate
    }
}
foreach {kind members} [list gates_direct $direct_gates gates_leaves $leaf_gates gates_deep $deep_gates] {
    if {![llength $members]} continue
    set root [add_root $kind [lmap gate $members { $gate findITerm CLK }]]
    dict set root_units $root [lmap gate $members { list [$gate findITerm CLK] [dict get $gate_flops $gate] 0.0 }]
}

# SRAM CLOCKS
# Each SRAM gets a buffer beside its clock pin on a root of the same kind. The pins lie at the far
# end of the macros, up to 80 um from the registers at the channel mouths, and hung on a leaf of
# the register tree they arrived 90 ps late. The SRAMs are clocked a little ahead of their
# registers instead, because the fakeram inputs need 50 ps of hold and the read path is the
# longer one.
set sram_lead 20.0
set sram_master [$db findMaster BUFx8_ASAP7_75t_SL]
set sram_pins {}
set sram_units {}
foreach sram $srams {
    set clock_pin [$sram findITerm clk]
    lassign [$clock_pin getAvgXY] found x y
    set buffer [add_buffer clock_sram_[llength $sram_pins] $sram_master [to_um $x] [to_um $y] $tap]
    $clock_pin connect [output_net $buffer]
    lappend sram_pins [input_pin $buffer]
    lappend sram_units [list [input_pin $buffer] [list $clock_pin] $sram_lead]
}

# A gated SRAM's gate takes the buffer's place beside the clock pin, on the same root, and is
# sized for the one pin that it drives. In the TT Liberty, ICGx4 reaches the 60 ps clock pin slew
# limit at about 30 fF, the pin and a short wire.
foreach gate $sram_gates {
    set clock_pins [loads_of [[$gate findITerm GCLK] getNet]]
    if {[llength $clock_pins] != 1} { error "CTS [$gate getName] drives [llength $clock_pins] pins, not one SRAM clock pin" }
    set clock_pin [lindex $clock_pins 0]
    lassign [$clock_pin getAvgXY] found x y
    set core [$block getCoreArea]
    $gate setLocation [expr {max([$core xMin], min([$core xMax] - [[$gate getMaster] getWidth], $x))}] \
        [expr {max([$core yMin], min([$core yMax] - $row_height, $y))}]
    swap_flavor $gate ICGx5
    [$gate findITerm CLK] connect $tap
    lappend sram_pins [$gate findITerm CLK]
    lappend sram_units [list [$gate findITerm CLK] [list $clock_pin] $sram_lead]
}
set sram_root [add_root srams $sram_pins]
dict set root_units $sram_root $sram_units

# AXI4-LITE BRANCH
# The clk_axil gate is fed by a chain of its own from the trunk, which misses the register tree's
# levels. The buffer behind the gate drives the register file's registers and gates itself.
set axil_clock [[$axil_gate findITerm GCLK] getNet]
lassign [[$axil_gate findITerm CLK] getAvgXY] found gate_x gate_y
set branch [add_chain clock_axil $trunk_master $tap $end_x $end_y [to_um $gate_x] [to_um $gate_y] $span]
move_pins [list [$axil_gate findITerm CLK]] [output_net [lindex $branch end]]
swap_flavor $axil_gate ICGx2
lappend roots [lindex $branch 0]
set axil_gates {}
foreach iterm [loads_of $axil_clock] {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set axil_net [output_net $inst]
    $inst swapMaster $root_master
    set flops {}
    foreach load [loads_of $axil_net] {
        set gate [$load getInst]
        if {[is_gate $gate]} {
            set count [llength [loads_of [[$gate findITerm GCLK] getNet]]]
            dict set gate_flops $gate [loads_of [[$gate findITerm GCLK] getNet]]
            size_gate $gate $count
            lappend axil_gates $gate
        } else {
            lappend flops $load
        }
    }
    # The ungated registers get a leaf of their own, so that they sit two stages below the
    # buffer like the gated ones.
    # Each of their leaves is a unit of its own, so that delay buffers make up for the gate that the
    # others pass. Without, they arrived 23 ps ahead of the gated registers in run S4 and set the
    # early end of the skew in shift mode.
    set axil_leaves [add_leaves $axil_net $flops $leaf_limit clock_axil_leaf]
    set units [lmap gate $axil_gates { list [$gate findITerm CLK] [dict get $gate_flops $gate] 0.0 }]
    foreach leaf $axil_leaves {
        lappend units [list [input_pin $leaf] [loads_of [output_net $leaf]] 0.0]
    }
    dict set root_units [lindex $branch 0] $units
    puts "CTS [$inst getName] drives [llength $axil_gates] gates and [llength $flops] registers of clk_axil"
}

# NON-DEFAULT RULE
# Default width at double spacing: M6 and M7 allow no width between 0.032 and 0.16 um.
create_ndr -name clock_trunk -spacing {M2:M7 *2} -width {M2:M7 *1}
foreach inst [concat $trunk $branch] {
    assign_ndr -ndr clock_trunk -net [[[$inst findITerm A] getNet] getName]
}

detailed_placement
foreach inst [concat $trunk $branch $roots] {
    $inst setPlacementStatus FIRM
}

# TREE
# Each listed net gets a tree of its own, and nothing else below the trunk does.
set tree_names [list [[output_net $register_root] getName]]
foreach root [lrange [dict keys $root_units] 0 end-1] {
    lappend tree_names [[output_net $root] getName]
}
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [join $tree_names] -buf_list $clock_buffers -root_buf [$root_master getName] \
    -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 40

# LEAVES ACROSS AN SRAM
# Leaf nets route on M2 to M5, which the SRAMs block, so a load on the far side of an SRAM from its
# leaf buffer is reached over or around the macro, which the placement estimate does not see. In run
# S11 u_noise_floor/g_stage[12].value[15], across the bank 0 high SRAM from its leaf, arrived 2.9 ps
# after the leaf in the tree and 15.8 ps after it at sign-off, and set the insertion delay of clk.
# Such loads get a leaf buffer of their own beside them, on the net of the buffer they leave.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_boxes [$inst getBBox] }
}
proc blocking_macro {x0 y0 x1 y1} {
    global macro_boxes
    foreach box $macro_boxes {
        set across_x [expr {min($x0, $x1) < [$box xMin] && max($x0, $x1) > [$box xMax] &&
            min($y0, $y1) > [$box yMin] && max($y0, $y1) < [$box yMax]}]
        set across_y [expr {min($y0, $y1) < [$box yMin] && max($y0, $y1) > [$box yMax] &&
            min($x0, $x1) > [$box xMin] && max($x0, $x1) < [$box xMax]}]
        if {$across_x || $across_y} { return $box }
    }
    return ""
}

set macro_leaves 0
set macro_loads 0
foreach driver [$block getInsts] {
    if {![regexp {^(clkbuf_|clock_)} [$driver getName]] || ![string match BUF* [[$driver getMaster] getName]]} continue
    set net [output_net $driver]
    if {$net eq "NULL"} continue
    lassign [[$driver findITerm Y] getAvgXY] found x0 y0
    set sides {}
    foreach iterm [loads_of $net] {
        set master [[$iterm getInst] getMaster]
        if {!([$master isSequential] || [string match ICG* [$master getName]])} continue
        lassign [$iterm getAvgXY] found x1 y1
        set box [blocking_macro $x0 $y0 $x1 $y1]
        if {$box eq ""} continue
        dict lappend sides [list $box [expr {$x1 > $x0}] [expr {$y1 > $y0}]] $iterm
    }
    dict for {side pins} $sides {
        set sum_x 0
        set sum_y 0
        foreach iterm $pins {
            lassign [$iterm getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
        }
        set leaf [add_buffer clock_split_leaf_$macro_leaves $leaf_master [to_um [expr {$sum_x / [llength $pins]}]] \
            [to_um [expr {$sum_y / [llength $pins]}]] [[$driver findITerm A] getNet]]
        move_pins $pins [output_net $leaf]
        incr macro_leaves
        incr macro_loads [llength $pins]
    }
}
puts "CTS $macro_loads loads across an SRAM from their leaf moved to $macro_leaves leaf buffers of their own"

# BALANCE
# Every root and unit is brought to the mean arrival of the ungated registers at the slow corner,
# less its lead. A root that is early by a stage gets a delay buffer at its input. A unit that is
# early by half a stage gets delay buffers in front of it, and one that is late moves one level up
# its tree. The first round only moves roots.
set_propagated_clock [all_clocks]
proc sta_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# The late arrival of the rising clock at the slow corner, in ps.
proc late_arrival {iterm} {
    set vertex [lindex [[sta_pin $iterm] vertices] 0]
    set latest {}
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ slow \S+ (\S+) \^ \(clock} [$path tag] -> clock]} continue
        set time [expr {1e12 * ([$path arrival] - [[sta::find_clock $clock] time rise])}]
        if {$latest eq "" || $time > $latest} { set latest $time }
    }
    $paths finish
    return $latest
}

proc mean_arrival {iterms} {
    set times {}
    foreach iterm $iterms {
        set time [late_arrival $iterm]
        if {$time eq ""} { error "no clock arrival at [[$iterm getInst] getName]" }
        lappend times $time
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc distance {first second} {
    lassign [$first getAvgXY] found x0 y0
    lassign [$second getAvgXY] found x1 y1
    return [to_um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
}

# Puts a delay buffer between a pin and its net.
set delay_count 0
proc add_delay {iterm} {
    global delay_master delay_count
    lassign [$iterm getAvgXY] found x y
    set net [$iterm getNet]
    set inst [add_buffer clock_delay_$delay_count $delay_master [to_um $x] [to_um $y] $net]
    incr delay_count
    move_pins [list $iterm] [output_net $inst]
    return $inst
}

set step 24.0
# A BUFx4 pad in front of a gate gives 22 to 23 ps at the slow corner (the two in front of
# u_chirp_detector/u_chirp_gate in run K4). At the 18 ps assumed before, a unit 27 ps early took two
# pads and could end 18 ps late.
set pad_delay 22.0
set feeds 0
set feed_ends {}
set nears 0
for {set round 0} {$round < 8} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set target [mean_arrival $register_pins]
    set moved 0
    dict for {root units} $root_units {
        set sinks [concat {*}[lmap unit $units { lindex $unit 1 }]]
        set lead [lindex $units 0 2]
        set mean [mean_arrival $sinks]
        puts [format "CTS round %d %-20s %7.1f ps against %7.1f" $round [$root getName] $mean [expr {$target - $lead}]]
        if {$mean < $target - $lead - $step} {
            add_delay [input_pin $root]
            incr moved
            continue
        }
        if {$round == 0} continue
        foreach unit $units {
            lassign $unit pin sinks lead
            if {$pin eq ""} continue
            set mean [mean_arrival $sinks]
            set driver [[[$pin getNet] getFirstOutput] getInst]
            set parent [[input_pin $driver] getNet]
            # A late pin moves up only to a parent whose driver stands within a leaf's span, since in
            # run S2 five deep gates moved up to a buffer 60 um away saw 72 to 85 ps of slew at TT.
            # Farther away, the pin gets a strong buffer of its own beside it on the parent net,
            # which keeps its stages and spares it the shared leaf's load.
            # Below the clk_axil gate a unit is only delayed: a feed or a move would bypass the gate.
            set divided [expr {$root eq [lindex $branch 0]}]
            set movable [expr {!$divided && [regexp {^(clkbuf_|clock_.*_leaf_)} [$driver getName]] &&
                [[$parent getFirstOutput] getInst] ni $roots && [llength [loads_of $parent]] <= $gate_cluster + 1}]
            set near [expr {[distance [$parent getFirstOutput] $pin] <= $leaf_span}]
            if {$movable && !$near && $mean > $target - $lead + 0.5 * $step} {
                lassign [$pin getAvgXY] found x y
                set own [add_buffer clock_near_$nears $trunk_master [to_um $x] [to_um $y] $parent]
                incr nears
                move_pins [list $pin] [output_net $own]
                puts [format "CTS %s is %.1f ps late and %.1f um from its parent: own buffer [$own getName]" \
                    [[$pin getInst] getName] [expr {$mean - $target + $lead}] [distance [$parent getFirstOutput] $pin]]
                incr moved
            } elseif {$mean > $target - $lead + 0.5 * $step && $movable && $near} {
                move_pins [list $pin] $parent
                if {![llength [loads_of [output_net $driver]]]} {
                    set net [output_net $driver]
                    odb::dbInst_destroy $driver
                    odb::dbNet_destroy $net
                }
                incr moved
            } elseif {$mean > $target - $lead + 0.5 * $step && [string match clock_delay_* [$driver getName]] &&
                      $mean - [late_arrival [$driver findITerm Y]] + [late_arrival [$driver findITerm A]] >=
                      $target - $lead - 0.5 * $step} {
                # A padded unit that has come out late loses one pad, unless that would leave it early,
                # because a unit whose pad spans the whole window would then swing from round to round
                # (run K5). Neither a move nor a feed applies behind a pad, so such a unit used to stay
                # late: u_chirp_detector/u_chirp_gate kept two pads and set the insertion delay (run K4).
                puts [format "CTS %s is %.1f ps late behind %s: pad removed" [[$pin getInst] getName] \
                    [expr {$mean - $target + $lead}] [$driver getName]]
                move_pins [list $pin] $parent
                if {![llength [loads_of [output_net $driver]]]} {
                    set net [output_net $driver]
                    odb::dbInst_destroy $driver
                    odb::dbNet_destroy $net
                }
                incr moved
            } elseif {!$divided && $mean > $target - $lead + $step && ![regexp {^clock_(feed|near)_} [$driver getName]]} {
                # A gate that stays late even at the top of its tree gets a root of its own beside
                # the others, and delay buffers then bring it back to the target. The root drives a
                # chain to the gate, buffered at most a trunk span apart, with its last buffer beside
                # the gate. A single buffer 180 um from the gates of u_track_update, on the SRAMs'
                # root, gave them 65 ps of slew at TT and the SRAMs 20 ps of delay in run C2.
                # Gates within a leaf's span of a feed's end share it, since each root on the trunk's
                # end delays every register.
                set shared ""
                foreach end $feed_ends {
                    if {[distance [$end findITerm Y] $pin] <= $leaf_span} { set shared $end }
                }
                if {$shared eq ""} {
                    lassign [$pin getAvgXY] found x y
                    set feed [add_buffer clock_feed_$feeds $root_master $end_x $end_y $tap]
                    set shared [lindex [add_chain clock_feed_$feeds $root_master [output_net $feed] $end_x $end_y \
                        [to_um $x] [to_um $y] $span] end]
                    lappend feed_ends $shared
                    incr feeds
                }
                move_pins [list $pin] [output_net $shared]
                incr moved
            } elseif {$mean < $target - $lead - 0.5 * $step} {
                set count [expr {max(1, int(round(($target - $lead - $mean) / $pad_delay)))}]
                for {set index 0} {$index < $count} {incr index} {
                    add_delay $pin
                }
                incr moved
            }
        }
    }
    puts "CTS round $round moved $moved roots and pins"
    if {!$moved && $round > 0} break
}
detailed_placement

# SCAN CHAINS BY CLOCK LEAF
# The chains were stitched by location before the tree existed, so most hops joined registers of
# two leaves, and in run S2 those hops took 4,948 of the 6,748 hold buffers. Each chain keeps its
# registers and its ends, and its registers are ordered again so that those of one leaf follow
# each other, the leaves in the order that the chain first reached them. A synchronizer's second
# stage still follows its first stage.
proc leaf_of {inst} { return [[[$inst findITerm CLK] getNet] getName] }
proc scan_next {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} { return [list flop $inst] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            set result [scan_next [output_net $inst]]
            if {[lindex $result 0] ne "none"} { return $result }
        }
    }
    return [list none {}]
}

set chain_count 8
set hops_before 0
set hops_after 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set head [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set tail [$block findBTerm "scan_out\[$chain\]"]
    set order {}
    set net $head
    while {1} {
        lassign [scan_next $net] kind inst
        if {$kind eq "none"} break
        lappend order $inst
        set net [[$inst findITerm QN] getNet]
        if {[llength $order] > 5000} { error "CTS chain $chain does not end" }
    }
    if {[$tail getNet] ne $net} {
        # The tail may sit behind a buffer from placement repair.
        set reached 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} { set reached 1 }
        }
        if {!$reached} { error "CTS chain $chain does not reach scan_out\[$chain\]" }
    }
    set groups {}
    set previous ""
    for {set index 0} {$index < [llength $order]} {incr index} {
        set inst [lindex $order $index]
        set item [list $inst]
        if {[regexp {reset_sync/first_stage} [$inst getName]]} {
            incr index
            lappend item [lindex $order $index]
        }
        set leaf [leaf_of $inst]
        if {$previous ne "" && $leaf ne $previous} { incr hops_before }
        set previous [leaf_of [lindex $item end]]
        dict lappend groups $leaf {*}$item
    }
    set ordered [concat {*}[dict values $groups]]
    if {[llength $ordered] != [llength $order]} { error "CTS chain $chain lost registers" }
    set previous $head
    set previous_leaf ""
    foreach inst $ordered {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous_leaf ne "" && [leaf_of $inst] ne $previous_leaf} { incr hops_after }
        set previous_leaf [leaf_of $inst]
    }
    $tail disconnect
    $tail connect $previous
}

# Buffers from placement repair that now drive nothing go, with their nets.
set removed 1
set unloaded 0
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
        set net [output_net $inst]
        if {$net ne "NULL" && ([llength [loads_of $net]] || [llength [$net getBTerms]])} continue
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        incr removed
        incr unloaded
    }
}
puts "CTS scan hops between leaves: $hops_before before, $hops_after after; $unloaded buffers removed"
estimate_parasitics -placement
repair_design
detailed_placement

# CONSTRAINTS WITH THE TREE
# The port budgets count from the mean clock arrival at the registers, which the SDC takes from
# the tree once clock_tree_built is set.
set ::clock_tree_built 1
read_constraints $func_sdc
free_scan_enable
set_propagated_clock [all_clocks]

# PORT BUFFERS
# Sign-off wants a buffer at every switching port, and hold repair leaves a port's own net alone,
# so the registers at the pins get their buffers here.
buffer_ports -inputs -outputs

# FORWARDED CLOCK
# The fabric times the AXI4-Lite ports from the axil_clk edge at its pin, so that edge is kept at
# the mean arrival of the clk_axil registers. Its port buffer hangs on the net behind the clk_axil
# gate, a stage ahead of the registers, and delay buffers bring it to within half a delay buffer
# of their mean at SS. Output hold at the fabric then keeps the registers' clock-to-output delay,
# and input hold the input paths' own delay.
proc clock_sinks {net} {
    set sinks {}
    foreach iterm [loads_of $net] {
        set inst [$iterm getInst]
        if {[is_gate $inst] || [string match BUF* [[$inst getMaster] getName]]} {
            lappend sinks {*}[clock_sinks [output_net $inst]]
        } elseif {[[$inst getMaster] isSequential]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

set port_buffer [[[[$block findBTerm axil_clk] getNet] getFirstOutput] getInst]
if {![string match BUF* [[$port_buffer getMaster] getName]]} { error "axil_clk has no port buffer" }
set axil_pins [clock_sinks $axil_net]
move_pins [list [input_pin $port_buffer]] $axil_net
detailed_placement
for {set round 0} {$round < 12} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set target [mean_arrival $axil_pins]
    set arrival [late_arrival [$port_buffer findITerm Y]]
    puts [format "CTS axil_clk port at %.1f ps against %.1f, the mean of %d clk_axil registers" $arrival $target \
        [llength $axil_pins]]
    if {$arrival >= $target - $step / 2} break
    add_delay [input_pin $port_buffer]
}

# TIMING REPAIR
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -max_utilization 70
# Hold within each clock is repaired here, where the slow corner keeps the setup slack in view; hold
# between clk and clk_axil follows at the fast corner alone (flow/hold.tcl).
hold_within_clocks
repair_timing -hold -hold_margin 5 -max_utilization 70 -max_buffer_percent 30
detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies

# REPORTS
estimate_parasitics -placement
check_constrained
report_clock_latency -digits 1
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 10 -format end > $reports/cts_setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 10 -format end > $reports/cts_hold_$corner.rpt
    report_checks -corner $corner -path_delay max -format end
    report_checks -corner $corner -path_delay min -format end
}
report_checks -corner slow -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 \
    -format full_clock_expanded > $reports/cts_worst_paths.rpt
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area

write_stage 5_0_tree.odb
