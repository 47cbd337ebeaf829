set platform $::env(FLOW_HOME)/platforms/asap7
set netlist $::env(NETLIST)
set chain_file $::env(CHAINS)
foreach file [list $::env(ODB) $netlist $chain_file] {
    if {![file readable $file]} {
        puts "NETLIST FAIL: cannot read $file"
        exit 1
    }
}
set failed 0
proc verdict {passed message} {
    if {!$passed} { set ::failed 1 }
    puts "NETLIST [expr {$passed ? "PASS" : "FAIL"}]: $message"
}

# CONNECTIONS AND CHAINS
# A net is known by its connections, because the netlist may name a net after its port. Names
# are compared without escapes, which the two readers place differently. Fill, decap and tap
# cells are left out, as the netlist has none.
proc connections {block} {
    set masters {}
    set nets {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(FILLER|DECAP|TAPCELL)} $master]} { dict set masters [string map {\\ ""} [$inst getName]] $master }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set ends [lmap term [$net getBTerms] {string cat PIN/[$term getName]}]
        foreach iterm [$net getITerms] {
            set name [string map {\\ ""} [[$iterm getInst] getName]]
            if {[dict exists $masters $name]} { lappend ends $name/[[$iterm getMTerm] getName] }
        }
        if {[llength $ends]} { lappend nets [join [lsort $ends] " "] }
    }
    return [list $masters [lsort $nets]]
}

# Scan inputs and scan_out ports that a net reaches through buffers and inverters alone, each as
# {object inversions}.
proc reach {start} {
    set found {}
    set queue [list $start 0]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net inversions]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach term [$net getBTerms] {
            if {[string match scan_out* [$term getName]]} { lappend found [list [$term getName] $inversions] }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list $inst $inversions]
            } elseif {[regexp {^((CK)?INV|BUF|HB)} $master -> kind] && [$iterm isInputSignal]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} { lappend queue $output [expr {$inversions + [string match *INV $kind]}] }
            }
        }
    }
    return $found
}

# Each chain as {flops inversion end}. A flop inverts once, since SDFH has only QN.
proc chains {block} {
    set chains {}
    for {set chain 0} {$chain < 8} {incr chain} {
        set term [$block findBTerm "scan_in\[$chain\]"]
        set net [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
        set flops {}
        set inversions 0
        set end "no net"
        while {$net ne "NULL"} {
            set found [reach $net]
            if {[llength $found] != 1} {
                set end "[llength $found] scan inputs or ports"
                break
            }
            lassign [lindex $found 0] object count
            incr inversions $count
            if {[string match scan_out* $object]} {
                set end $object
                break
            }
            set flop [string map {\\ ""} [$object getName]]
            if {$flop in $flops} {
                set end "$flop a second time"
                break
            }
            lappend flops $flop
            incr inversions
            set net [[$object findITerm QN] getNet]
            set end "no net"
        }
        lappend chains [list $flops [expr {$inversions % 2}] $end]
    }
    return $chains
}

# LAYOUT
read_db $::env(ODB)
lassign [connections [ord::get_db_block]] layout_masters layout_nets
set layout_chains [chains [ord::get_db_block]]
odb::dbChip_destroy [[ord::get_db] getChip]

# LINK
# The kit's LVT and SLVT cells at SS and the SRAMs' own views. Every cell that the netlist
# instantiates must be in them, and the link must then build the design.
source $platform/liberty_suppressions.tcl
foreach flavor {LVT SLVT} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavor}_SS_nldm_*.lib*] {
        read_liberty $lib
    }
}
foreach macro {fakeram7_256x256 fakeram_256x128 fakeram7_128x64 fakeram7_256x32} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
set used {}
set file [open $netlist]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*\.} $line -> master name]} { dict lappend used $master $name }
}
close $file
set unresolved {}
set instances 0
dict for {master names} $used {
    incr instances [llength $names]
    if {![llength [get_lib_cells -quiet */$master]]} { lappend unresolved "[lindex $names 0] ($master)" }
}
set message "$instances instances of [dict size $used] cells, [llength $unresolved] cells without a Liberty view"
if {[llength $unresolved]} { append message " ([join [lrange $unresolved 0 3] {, }])" }
verdict [expr {$instances && ![llength $unresolved]}] $message
read_verilog $netlist
if {[catch {link_design ifg} message]} {
    verdict 0 "$netlist does not link: $message"
    exit 1
}
set block [ord::get_db_block]
if {[llength [$block getInsts]] != $instances} {
    verdict 0 "the link built [llength [$block getInsts]] instances of the $instances in $netlist"
}

# SAME AS THE LAYOUT
lassign [connections $block] masters nets
set different {}
foreach name [lsort -unique [concat [dict keys $masters] [dict keys $layout_masters]]] {
    if {![dict exists $masters $name] || ![dict exists $layout_masters $name]
        || [dict get $masters $name] ne [dict get $layout_masters $name]} { lappend different $name }
}
set moved [lmap net $layout_nets {expr {[lsearch -sorted -exact $nets $net] < 0 ? $net : [continue]}}]
set added [lmap net $nets {expr {[lsearch -sorted -exact $layout_nets $net] < 0 ? $net : [continue]}}]
set message "[dict size $masters] instances and [llength $nets] nets against [dict size $layout_masters] and\
    [llength $layout_nets] in the layout"
if {[llength $different]} { append message ", [llength $different] instances differ in name or cell ([lindex $different 0])" }
if {[llength $moved] || [llength $added]} {
    append message ", [llength $moved] layout nets connect otherwise in the netlist ([string range [lindex $moved 0] 0 100])"
}
verdict [expr {![llength $different] && ![llength $moved] && ![llength $added]}] $message

# SCAN CHAINS
# The chain file gives each chain's length and whether it inverts, and the order of the flops
# must be the layout's.
set file [open $chain_file]
set listed [split [string trim [read $file]] "\n"]
close $file
if {[llength $listed] != 8} { verdict 0 "$chain_file lists [llength $listed] chains, not 8" }
foreach line $listed found [chains $block] layout $layout_chains number {0 1 2 3 4 5 6 7} {
    if {![regexp {^(\d+) (\d+) ([01])$} $line -> chain length parity] || $chain != $number} {
        verdict 0 "$chain_file: unparsed line '$line'"
        continue
    }
    lassign $found flops inversion end
    set sense [dict get {0 "not inverting" 1 inverting} $inversion]
    set message "chain $chain: [llength $flops] flops to $end, $sense, against $length and\
        [dict get {0 "not inverting" 1 inverting} $parity] in the chain file"
    set place 0
    foreach flop $flops expected [lindex $layout 0] {
        incr place
        if {$flop ne $expected} {
            append message ", flop $place is $flop where the layout has $expected"
            break
        }
    }
    verdict [expr {[llength $flops] == $length && $inversion == $parity && $end eq "scan_out\[$chain\]"
        && $flops eq [lindex $layout 0]}] $message
}

puts "netlist $netlist, layout $::env(ODB), chains $chain_file"
exit $failed
