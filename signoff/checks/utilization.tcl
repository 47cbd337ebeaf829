read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# AREAS
# Well taps are left out, as in the floorplan's sizing, which counts the synthesized cells.
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0 || $cell_area <= 0} { error "UTILIZATION FAIL: no core or no cells in $::env(ODB)" }

# TARGET
# The core is snapped to 0.432 um columns and 0.54 um row pairs, which moves utilization by
# at most 0.13 points from the target, so 0.25 points are allowed.
set target 46.0
set tolerance 0.25
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "cells %.1f um2, macros %.1f um2, core %.1f um2, well taps %.1f um2 (not counted)" \
    $cell_area $macro_area $core_area $tap_area]
set verdict [expr {abs($utilization - $target) <= $tolerance ? "PASS" : "FAIL"}]
puts [format "UTILIZATION %s: %.2f%% against %.0f%% +/- %.2f" $verdict $utilization $target $tolerance]
if {$verdict ne "PASS"} { exit 1 }
