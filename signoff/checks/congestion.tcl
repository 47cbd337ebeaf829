set database $::env(ODB)
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# RANKING REGION
# The floorplan stage writes the box beside its database, in um.
set region_file [file join [file dirname $database] ranking_region.txt]
if {[info exists ::env(REGION)]} { set region_file $::env(REGION) }
set file [open $region_file]
set region [string trim [read $file]]
close $file
if {[llength $region] != 4 || [llength [lsearch -all -not -regexp $region {^-?[0-9.]+$}]]} {
    error "cannot read a box from $region_file: '$region'"
}
lassign [lmap value $region { expr {round($value * $dbu)} }] left bottom right top
set core [$block getCoreArea]
if {$left < [$core xMin] || $bottom < [$core yMin] || $right > [$core xMax] || $top > [$core yMax] || $left >= $right || $bottom >= $top} {
    error "the ranking region $region of $region_file does not lie inside the core"
}

# GCELL USAGE
# Blocked tracks count as used, as in the global router's congestion map, so the use of a GCell
# includes rails and obstructions.
proc layers_with_capacity {grid} {
    set layers {}
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    set middle_x [expr {[llength $xs] / 2}]
    set middle_y [expr {[llength $ys] / 2}]
    foreach layer [[[ord::get_db] getTech] getLayers] {
        if {[$layer getType] ne "ROUTING"} continue
        set total 0.0
        for {set i 0} {$i < [llength $xs]} {incr i} {
            set total [expr {$total + [$grid getCapacity $layer $i $middle_y]}]
        }
        for {set j 0} {$j < [llength $ys]} {incr j} {
            set total [expr {$total + [$grid getCapacity $layer $middle_x $j]}]
        }
        if {$total > 0} { lappend layers $layer }
    }
    return $layers
}

set grid [$block getGCellGrid]
set source "read from the database"
if {$grid eq "NULL" || ![llength [layers_with_capacity $grid]]} {
    set source "routed here with the database's layers and the router's defaults, since the database holds none"
    global_route -allow_congestion
    set grid [$block getGCellGrid]
}
set layers [layers_with_capacity $grid]
if {![llength $layers]} { error "no global-route capacity in $database" }
puts "global route usage $source, layers [lmap layer $layers {$layer getName}]"

# FIGURES
set xs [$grid getGridX]
set ys [$grid getGridY]
set die [$block getDieArea]
lappend xs [$die xMax]
lappend ys [$die yMax]
set overflow 0
set overflow_cells 0
set region_cells 0
set hot_cells 0
set worst 0.0
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2}]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
        set y [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2}]
        set capacity {HORIZONTAL 0.0 VERTICAL 0.0}
        set usage {HORIZONTAL 0.0 VERTICAL 0.0}
        set excess 0.0
        foreach layer $layers {
            set layer_capacity [$grid getCapacity $layer $i $j]
            set layer_usage [$grid getUsage $layer $i $j]
            set excess [expr {$excess + max(0.0, $layer_usage - $layer_capacity)}]
            dict set capacity [$layer getDirection] [expr {[dict get $capacity [$layer getDirection]] + $layer_capacity}]
            dict set usage [$layer getDirection] [expr {[dict get $usage [$layer getDirection]] + $layer_usage}]
        }
        if {$excess > 0} {
            set overflow [expr {$overflow + $excess}]
            incr overflow_cells
        }
        if {$x < $left || $x > $right || $y < $bottom || $y > $top} continue

        # The busier direction sets the use of the GCell.
        set use 0.0
        foreach direction {HORIZONTAL VERTICAL} {
            if {[dict get $capacity $direction] > 0} {
                set use [expr {max($use, 100.0 * [dict get $usage $direction] / [dict get $capacity $direction])}]
            }
        }
        incr region_cells
        if {$use > 90.0} { incr hot_cells }
        set worst [expr {max($worst, $use)}]
    }
}
if {$region_cells == 0} { error "the ranking region $region holds no GCell" }

# VERDICTS
set failed 0
set verdict [expr {$overflow == 0 ? "PASS" : "FAIL"}]
if {$verdict ne "PASS"} { set failed 1 }
puts [format "OVERFLOW %s: %.0f tracks over capacity in %d GCells against none" $verdict $overflow $overflow_cells]

set share [expr {100.0 * $hot_cells / $region_cells}]
set verdict [expr {$share <= 2.0 ? "PASS" : "FAIL"}]
if {$verdict ne "PASS"} { set failed 1 }
puts [format "RANKING REGION %s: %d of %d GCells above 90%% use, %.2f%% against at most 2%%, busiest %.1f%%" \
    $verdict $hot_cells $region_cells $share $worst]
if {$failed} { exit 1 }
