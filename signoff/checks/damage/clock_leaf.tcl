read_db $::env(ODB)
set block [ord::get_db_block]
set weak [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
if {$weak eq "NULL"} { error "no BUFx2_ASAP7_75t_L in the library" }

# BUSIEST LEAF
# Only a leaf whose buffer hangs on another buffer is taken, since the leaves below a clock gate
# hang on the gate itself.
set victim ""
set sinks 0
foreach net [$block getNets] {
    if {![string match clknet_clock_leaf_* [$net getName]]} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} continue
    set feed [[[$driver findITerm A] getNet] getFirstOutput]
    if {$feed eq "NULL" || ![string match BUF* [[[$feed getInst] getMaster] getName]]} continue
    set count [expr {[llength [$net getITerms]] - 1}]
    if {$count > $sinks} {
        set victim $driver
        set sinks $count
    }
}
if {$victim eq ""} { error "no leaf clock buffer below another buffer in $::env(ODB)" }

# The leaf and the buffer that drives it are both weakened, because the leaf alone made the tree of
# run S5 only 30 ps late at SS and its skew stayed under the limit. The nets keep their names, so the
# database still matches the SPEF of the good layout.
set parent [[[$victim findITerm A] getNet] getFirstOutput]
if {$parent eq "NULL" || ![string match BUF* [[[$parent getInst] getMaster] getName]]} {
    error "leaf buffer [$victim getName] is not driven by a buffer"
}
foreach inst [list $victim [$parent getInst]] {
    set master [[$inst getMaster] getName]
    if {![$inst swapMaster $weak]} { error "cannot swap [$inst getName] to BUFx2_ASAP7_75t_L" }
    puts "damage: clock buffer [$inst getName] ($master) swapped to BUFx2_ASAP7_75t_L"
}
puts "damage: leaf buffer [$victim getName] ($sinks sinks) and its driver [[$parent getInst] getName] swapped to BUFx2_ASAP7_75t_L"

write_db $::env(DAMAGED)
