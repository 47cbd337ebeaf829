# SCAN CHAINS
# Eight chains of equal length, each in its own strip of the core from west to east, start at
# scan_in[i] on the south edge, run north through the west half of the strip and come back
# south through its east half to scan_out[i]. A synchronizer's second stage always follows its
# first stage, so that the first stage feeds nothing else and never ends a chain.
set block [ord::get_db_block]
set chain_count 8

# The second stage is the flop whose D follows the first stage's QN through inverters or buffers.
proc second_stage {first} {
    set nets [list [[$first findITerm QN] getNet]]
    for {set depth 0} {$depth < 3} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {[string match SDFH* $master] && $pin eq "D"} { return $inst }
                if {[regexp {^(INV|BUF)} $master] && [$iterm isInputSignal]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal]} { lappend next [$out getNet] }
                    }
                }
            }
        }
        set nets $next
    }
    error "no second stage after [$first getName]"
}

set followers {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [regexp {reset_sync/first_stage} [$inst getName]]} {
        dict set followers $inst [second_stage $inst]
    }
}
set seconds [dict values $followers]

set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || $inst in $seconds} continue
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
}

proc follow {inst} {
    global followers
    if {[dict exists $followers $inst]} { return [list $inst [dict get $followers $inst]] }
    return [list $inst]
}

set flops [lsort -integer -index 0 $flops]
set total [expr {[llength $flops] + [dict size $followers]}]
set start 0
set chain_lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set end [expr {round(double([llength $flops]) * ($chain + 1) / $chain_count)}]
    set strip [lrange $flops $start [expr {$end - 1}]]
    set start $end
    set half [expr {[llength $strip] / 2}]
    set order {}
    foreach item [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]] {
        lappend order {*}[follow [lindex $item 2]]
    }
    foreach item [lsort -integer -decreasing -index 1 [lrange $strip $half end]] {
        lappend order {*}[follow [lindex $item 2]]
    }

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $order {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_${chain}_[llength $chain_lengths]_[$inst getId]"]
            [$inst findITerm QN] connect $previous
        }
    }
    set out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$out getNet]
    $out disconnect
    $out connect $previous
    lappend chain_lengths [llength $order]

    # The buffer that drove the port's tied-low net from synthesis would otherwise stay on a net of the
    # port's name and short the chain's output in the written netlist.
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
        set drivers {}
        set loads 0
        foreach iterm [$tied getITerms] {
            if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
        }
        if {$loads == 0} {
            foreach inst $drivers { odb::dbInst_destroy $inst }
            odb::dbNet_destroy $tied
        }
    }
}

# Tie cells left with nothing to drive go, with their nets.
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set net NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
    }
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
}
puts "SCAN chains of [join $chain_lengths {, }] flops, $total in all"
