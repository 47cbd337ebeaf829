# RELEASE 1.1 LAYOUT ECO: NO TRACK MEASUREMENT WHILE LEARNING
# Reads the final database of release 1.0.1 (8_hold.odb), makes the netlist change of
# eco/track_measure.patch and routes again only the nets whose pins changed. It writes 9_eco_route.odb
# and a list of the change in reports/eco_change.txt. Every object is found by query from the two
# registers of stage 1, whose names synthesis keeps, and the script stops if the logic around them is
# not the logic that it was written for.
#
# The change. The patch turns stage1_measured <= chirp_any & ~chirp_wide (with chirp_valid as enable)
# into stage1_measured <= chirp_any & ~chirp_learning, where
# chirp_learning = chirp_wide | (chirp_any & chirp_old_learning), which stage1_learning stores.
# In release 1.0.1 the next state of stage1_measured is an OAI22:
#     D = !((A1 | A2) & (B1 | B2)),  A1 = !stage1_measured (QN), A2 = chirp_valid,
#                                     B1 = chirp_wide, B2 = !(chirp_valid & chirp_any)
# and the next state of stage1_learning is an OA21 whose B input is an OR3:
#     D = (A1 | A2) & B,  A1 = !stage1_learning, A2 = chirp_valid,
#                         B = !chirp_valid | chirp_wide | (chirp_any & chirp_old_learning)
# With chirp_valid at 1, B equals chirp_learning, so moving the OAI22's B1 from chirp_wide to B gives
#     D = !(B | !chirp_any) = chirp_any & !chirp_learning,
# and with chirp_valid at 0 the OAI22 still holds its register (B2 is 1). The change is therefore one
# input pin moved to another existing net: no cell is added, removed, resized or moved. Sign-off's
# equivalence check proves the result against the patched RTL resynthesized (signoff/ifg_eco.toml).

source flow/common.tcl
set reports $results/reports
file mkdir $reports
set_thread_count $::env(NUM_CORES)

read_libraries
read_db $results/8_hold.odb
set block [ord::get_db_block]

# QUERIES
proc eco_fail {message} {
    puts "ECO FAILED: $message"
    exit 1
}

proc find_one {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} { eco_fail "$pattern matches [llength $found] instances" }
    return [lindex $found 0]
}

proc pin_of {inst name} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { eco_fail "[$inst getName] has no connected pin $name" }
    return $iterm
}

proc driver_of {net} {
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
    }
    if {[llength $drivers] != 1} { eco_fail "net [$net getName] has [llength $drivers] cell drivers" }
    return [lindex $drivers 0]
}

proc expect_master {inst pattern} {
    set master [[$inst getMaster] getName]
    if {![regexp $pattern $master]} { eco_fail "[$inst getName] is $master, not $pattern" }
}

proc same_net {iterm net what} {
    if {[$iterm getNet] ne $net} {
        eco_fail "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is on [[$iterm getNet] getName], not $what"
    }
}

# THE TWO REGISTERS AND THEIR NEXT-STATE GATES
set measured [find_one {^u_track_update/stage1_measured\$}]
set learning [find_one {^u_track_update/stage1_learning\$}]
expect_master $measured {^SDFHx}
expect_master $learning {^SDFHx}

set measured_gate [driver_of [[pin_of $measured D] getNet]]
expect_master $measured_gate {^OAI22x}
same_net [pin_of $measured_gate A1] [[pin_of $measured QN] getNet] "the register's own output"
set valid [[pin_of $measured_gate A2] getNet]
set b1 [pin_of $measured_gate B1]
set wide [$b1 getNet]
set nand [driver_of [[pin_of $measured_gate B2] getNet]]
expect_master $nand {^NAND2x}

set learning_gate [driver_of [[pin_of $learning D] getNet]]
expect_master $learning_gate {^OA21x}
same_net [pin_of $learning_gate A2] $valid "chirp_valid, the A2 of [$measured_gate getName]"
set chirp_learning [[pin_of $learning_gate B] getNet]
set or3 [driver_of $chirp_learning]
expect_master $or3 {^OR3x}
set or3_inputs {}
foreach name {A B C} { lappend or3_inputs [[pin_of $or3 $name] getNet] }
if {[lsearch -exact $or3_inputs $wide] < 0} {
    eco_fail "[$or3 getName] does not read [$wide getName], the B1 of [$measured_gate getName]"
}

puts "ECO registers: [$measured getName], [$learning getName]"
puts "ECO next-state gates: [$measured_gate getName] ([[$measured_gate getMaster] getName]),\
    [$learning_gate getName] ([[$learning_gate getMaster] getName]), [$or3 getName] ([[$or3 getMaster] getName])"

# ROUTING STATE
# The settings of the release's routing and ECO stages.
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_macro_extension 2

set cells_before [llength [$block getInsts]]
set masters_before {}
foreach inst [$block getInsts] { dict set masters_before [$inst getName] [[$inst getMaster] getName] }

global_route -start_incremental

# THE EDIT
set old_net [$wide getName]
set new_net [$chirp_learning getName]
set old_loads_wide [llength [$wide getITerms]]
set old_loads_learning [llength [$chirp_learning getITerms]]
$b1 disconnect
$b1 connect $chirp_learning
puts "ECO pin [$measured_gate getName]/B1 moved from $old_net to $new_net"
puts "ECO $old_net pins $old_loads_wide -> [llength [$wide getITerms]],\
    $new_net pins $old_loads_learning -> [llength [$chirp_learning getITerms]]"

# Only the two nets whose pins changed lose their wires.
set rerouted [list $wide $chirp_learning]
foreach net $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $reports/eco_measure_congestion.rpt
detailed_route -output_drc $reports/eco_measure_drc.rpt -output_maze $results/eco_measure_maze.log \
    -droute_end_iter 64 -verbose 1 -drc_report_iter_step 10
check_antennas -report_file $reports/eco_measure_antennas.rpt

# WHAT CHANGED
set added 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name]} {
        incr added
    } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
        incr resized
    }
}
set removed [expr {$cells_before + $added - [llength [$block getInsts]]}]
set report [open $reports/eco_change.txt w]
puts $report "# Written by eco/track_measure_eco.tcl on the final database of release 1.0.1."
puts $report "pin_moved [$measured_gate getName]/B1 $old_net $new_net"
puts $report "cells_added $added"
puts $report "cells_removed $removed"
puts $report "cells_resized $resized"
puts $report "nets_routed_again [join [lmap net $rerouted {$net getName}] { }]"
close $report
puts "ECO cells added $added, removed $removed, resized $resized; nets routed again: [llength $rerouted]"
if {$added || $removed || $resized} { eco_fail "the change should add, remove and resize no cell" }

write_stage 9_eco_route.odb
