read_db $::env(ODB)
set block [ord::get_db_block]
set weak [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
if {$weak eq "NULL"} { error "no BUFx2_ASAP7_75t_SL in the library" }

# DRIVER OF THE FIRST CLOCK GATE
# The first gate in name order whose clock pin is driven by a buffer; its driver becomes a
# weak buffer, and the nets keep their names, so the database still matches the good SPEF.
set victim ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set candidate [$driver getInst]
    if {[string match BUF* [[$candidate getMaster] getName]]} {
        set victim $candidate
        set gate $inst
        break
    }
}
if {$victim eq ""} { error "no clock gate driven by a buffer in $::env(ODB)" }
set master [[$victim getMaster] getName]
if {![$victim swapMaster $weak]} { error "cannot swap [$victim getName] to BUFx2_ASAP7_75t_SL" }
puts "damage: buffer [$victim getName] ($master) before the clock gate [$gate getName] swapped to BUFx2_ASAP7_75t_SL"

write_db $::env(DAMAGED)
