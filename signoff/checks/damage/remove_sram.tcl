read_db $::env(ODB)
set block [ord::get_db_block]

# LARGEST MACRO
set victim ""
set largest 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {$area > $largest} {
        set victim $inst
        set largest $area
    }
}
if {$victim eq ""} { error "no macro in $::env(ODB)" }
puts "damage: [$victim getName] ([[$victim getMaster] getName]) removed"
odb::dbInst_destroy $victim

write_db $::env(DAMAGED)
