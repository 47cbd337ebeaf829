source flow/common.tcl
read_stage 2_floorplan.odb
set block [ord::get_db_block]

# SCAN FLOPS
# Every DFFHQNxN becomes the SDFHxN of its own flavor under the same name. Both have only QN,
# so the function is kept, and SE joins scan_en. SI is tied low until the chains are stitched
# after placement. swapMaster refuses masters with other pins, so each flop is made anew.
set scan_enable [[$block findBTerm scan_en] getNet]
set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L]
set tie [odb::dbInst_create $block $tie_master scan_tie]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm L] connect $tie_net

set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} $name -> drive flavor]} continue
    set scan_master [[ord::get_db] findMaster SDFH${drive}_ASAP7_75t_$flavor]
    if {$scan_master eq "NULL"} { error "no scan twin for $name" }
    set flop [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $flop]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
    }
    [$inst findITerm SE] connect $scan_enable
    [$inst findITerm SI] connect $tie_net
    incr swapped
}

set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
        lappend plain [$inst getName]
    }
}
puts "SCAN swapped $swapped flops, [llength $plain] left without scan"
if {[llength $plain]} { error "flops without a scan twin: [lrange $plain 0 9]" }

write_stage 3_scan.odb
