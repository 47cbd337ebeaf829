read_db $::env(ODB)
set block [ord::get_db_block]

# CELL COUNT
# Macros, well taps, fillers and decaps are not cells of the logic and are left out.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} continue
    if {![string match CORE* [$master getType]]} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
}
if {$cells == 0} { error "SLVT FAIL: no standard cells in $::env(ODB)" }

set limit 32.0
set share [expr {100.0 * $slvt / $cells}]
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
puts [format "SLVT %s: %d of %d cells, %.2f%% against at most %.0f%%" $verdict $slvt $cells $share $limit]
if {$verdict ne "PASS"} { exit 1 }
