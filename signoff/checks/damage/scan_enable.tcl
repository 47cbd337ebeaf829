read_db $::env(ODB)
set block [ord::get_db_block]
set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L]
if {$tie_master eq "NULL"} { error "no TIELOx1_ASAP7_75t_L in the library" }

# VICTIM
# A flop whose D is only a buffered copy of its scan input would shift correctly with SE low, so
# the victim's D must come from logic.
set victim ""
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set data [[$inst findITerm D] getNet]
    if {$data eq "NULL" || $data eq [[$inst findITerm SI] getNet]} continue
    foreach iterm [$data getITerms] {
        if {[$iterm isOutputSignal] && ![regexp {^(CK)?INV|^BUF|^HB} [[[$iterm getInst] getMaster] getName]]} {
            set victim $inst
        }
    }
    if {$victim ne ""} break
}
if {$victim eq ""} { error "no scan flop with logic on D in $::env(ODB)" }

# SCAN ENABLE LOW
set tie [odb::dbInst_create $block $tie_master selftest_scan_enable_tie]
set low [odb::dbNet_create $block selftest_scan_enable_low]
[$tie findITerm L] connect $low
set enable [$victim findITerm SE]
$enable disconnect
$enable connect $low
puts "damage: SE of [$victim getName] tied low"

write_db $::env(DAMAGED)
