read_db $::env(ODB)
set block [ord::get_db_block]
set weak [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
if {$weak eq "NULL"} { error "no BUFx2_ASAP7_75t_SL in the library" }

# BUSIEST LEAF
set victim ""
set sinks 0
foreach net [$block getNets] {
    if {![string match clknet_clock_leaf_* [$net getName]]} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    set count [expr {[llength [$net getITerms]] - 1}]
    if {$driver ne "" && $count > $sinks} {
        set victim $driver
        set sinks $count
    }
}
if {$victim eq ""} { error "no leaf clock buffer in $::env(ODB)" }

# The nets keep their names, so the database still matches the SPEF of the good layout.
set master [[$victim getMaster] getName]
if {![$victim swapMaster $weak]} { error "cannot swap [$victim getName] to BUFx2_ASAP7_75t_SL" }
puts "damage: leaf buffer [$victim getName] ($master, $sinks sinks) swapped to BUFx2_ASAP7_75t_SL"

write_db $::env(DAMAGED)
