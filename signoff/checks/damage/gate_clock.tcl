read_db $::env(ODB)
set block [ord::get_db_block]
set weak [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
if {$weak eq "NULL"} { error "no BUFx2_ASAP7_75t_SL in the library" }

# DRIVER OF THE MOST LOADED GATE NET
# Of the buffers that drive a clock gate's clock pin, the one with the most loads (the first in name
# order among equals) becomes a weak buffer. The nets keep their names, so the database still matches
# the good SPEF.
set victim ""
set most 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set candidate [$driver getInst]
    if {![string match BUF* [[$candidate getMaster] getName]]} continue
    set loads [llength [$net getITerms]]
    if {$loads > $most || ($loads == $most && [string compare [$candidate getName] [$victim getName]] < 0)} {
        set victim $candidate
        set gate $inst
        set most $loads
    }
}
if {$victim eq ""} { error "no clock gate driven by a buffer in $::env(ODB)" }
set master [[$victim getMaster] getName]
if {![$victim swapMaster $weak]} { error "cannot swap [$victim getName] to BUFx2_ASAP7_75t_SL" }
puts "damage: buffer [$victim getName] ($master) before the clock gate [$gate getName] swapped to BUFx2_ASAP7_75t_SL"

write_db $::env(DAMAGED)
