read_db $::env(ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set wanted $::env(SWAPS)

# LVT TO SLVT
set swapped 0
foreach inst [$block getInsts] {
    if {$swapped >= $wanted} break
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master getType] ne "CORE" || ![string match *_ASAP7_75t_L $name]} continue
    set twin [$db findMaster [string range $name 0 end-1]SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} { incr swapped }
}
if {$swapped < $wanted} { error "only $swapped of $wanted LVT cells have an SLVT twin" }
puts "damage: $swapped LVT cells swapped to their SLVT twins"

write_db $::env(DAMAGED)
