read_db $::env(ODB)
set block [ord::get_db_block]
set out $::env(SCAN_OUT)

# PATH SEARCH
# Returns the scan inputs and scan output ports that a net reaches through buffers and inverters
# alone, each as {kind object inversions}.
proc reach {start} {
    set found {}
    set queue [list $start 0]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net inversions]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach term [$net getBTerms] {
            if {[string match scan_out* [$term getName]]} { lappend found [list port [$term getName] $inversions] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master]} {
                if {[[$iterm getMTerm] getName] eq "SI"} { lappend found [list flop $inst $inversions] }
                continue
            }
            if {[regexp {^(CK)?INV} $master]} {
                set step 1
            } elseif {[regexp {^(BUF|HB)} $master]} {
                set step 0
            } else {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet] [expr {$inversions + $step}]
                }
            }
        }
    }
    return $found
}

# CHAINS
# A chain inverts once per flop, since SDFH has only QN, and once per inverter between flops.
set chains [open $out/chains.txt w]
set on_chains {}
for {set chain 0} {$chain < 8} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { error "scan_in\[$chain\] is missing or unconnected" }
    set net [$input getNet]
    set length 0
    set inversions 0
    while 1 {
        set found [reach $net]
        if {[llength $found] != 1} {
            error "chain $chain reaches [llength $found] scan inputs or ports after $length flops: [lrange $found 0 3]"
        }
        lassign [lindex $found 0] kind object count
        incr inversions $count
        if {$kind eq "port"} {
            if {$object ne "scan_out\[$chain\]"} { error "chain $chain ends at $object after $length flops" }
            break
        }
        if {[dict exists $on_chains [$object getName]]} { error "chain $chain meets [$object getName] a second time" }
        dict set on_chains [$object getName] $chain
        incr length
        incr inversions
        set net [[$object findITerm QN] getNet]
        if {$net eq "NULL"} { error "[$object getName] drives nothing from QN" }
    }
    puts "chain $chain: $length flops, [expr {$inversions % 2 ? "inverting" : "not inverting"}]"
    puts $chains "$chain $length [expr {$inversions % 2}]"
}
close $chains

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { incr scan_flops }
}
puts "[dict size $on_chains] of $scan_flops scan flops on the chains"

# NETLIST
write_verilog $out/netlist.v
