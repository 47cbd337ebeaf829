set signoff $::env(SIGNOFF_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)
set timing $signoff/timing/$mode/$corner
set root [file dirname [file dirname [file normalize [info script]]]]
set work [pwd]
set side [dict get {SS max FF min} $corner]
set check [dict get {max setup min hold} $side]

# SIGN-OFF SETTINGS
# The Liberty files (sign-off's own copies of the sequential views among them), the SDC helper,
# the SDC files and the mode variables are read from sign-off's session script, so that this
# session times the design exactly as sign-off did.
set reader [interp create -safe]
$reader eval { namespace eval ::so {} }
set script [open $timing/sta.tcl]
foreach line [split [read $script] \n] {
    if {[regexp {^set ::so::(libs|sdc|vars|root|helper) } $line]} { $reader eval $line }
}
close $script
foreach name {libs sdc vars root helper} { set setting($name) [$reader eval [list set ::so::$name]] }

# DESIGN
suppress_message STA 1212
foreach lib $setting(libs) { read_liberty $lib }
read_db $::env(ODB)

# PARASITICS
proc read_parasitics {spef} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef $spef
    sta::set_path_divider /
}
set spef $signoff/parasitics/$corner.spef
read_parasitics $spef

# CONSTRAINTS
source $setting(helper)
set ::clock_tree_built 1
dict for {name value} $setting(vars) { set ::$name $value; set ::env($name) $value }

# Only the files whose hashes flow/worst_paths.sh compared with report.json are read, from this
# checkout.
cd $root
foreach file $setting(sdc) {
    set relative [string map [list $setting(root)/ {}] $file]
    if {![regexp {^flow/(grade_[0-9a-z]+|ifg_func|ifg_shift)\.sdc$} $relative]} {
        error "sign-off read $file, whose hash flow/worst_paths.sh does not compare"
    }
    source $relative
}
cd $work
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The port budgets ask for clock arrivals, after which the timer keeps the reduced models of the
# nets. Sign-off reads the SPEF a second time here, and so does this session.
read_parasitics $spef

# Sign-off's constraints as written back by the timer must match this session's. The timer writes
# the SRAM derates in the order in which it meets the libraries, which differs between sessions, so
# the lines are compared as sorted lists.
set_cmd_units -time ns -capacitance fF -resistance kohm
write_sdc -no_timestamp -digits 6 $work/effective.sdc
set constraints {}
foreach file [list $timing/effective.sdc $work/effective.sdc] {
    set channel [open $file]
    lappend constraints [lsort [split [read $channel] \n]]
    close $channel
}
if {[lindex $constraints 0] ne [lindex $constraints 1]} {
    error "the constraints of this session differ from $timing/effective.sdc"
}
set_cmd_units -time ps -capacitance fF -resistance kohm

# EXCERPTS
# The worst of the paths that report_checks gives, one a path group. The data path keeps its first
# and last pins and the stages of the largest delays, and an expanded capture clock keeps its
# first and last pins.
set stage_limit 10
set excerpts [open $::env(EXCERPTS) w]
proc excerpt {title format args} {
    global side excerpts stage_limit
    sta::redirect_string_begin
    report_checks -path_delay $side {*}$args -format $format -fields {slew cap} -digits 1 -no_line_splits
    set text [sta::redirect_string_end]
    set worst ""
    foreach path [lrange [split [string map {Startpoint: \x01Startpoint:} $text] \x01] 1 end] {
        if {![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $path -> slack]} { error "$title: a path without a slack line" }
        if {$worst eq "" || $slack < $worst} { set worst $slack; set chosen $path }
    }
    if {$worst eq ""} { error "$title: no path found" }

    set kept {}
    set launch {}
    set capture {}
    set part launch
    foreach line [split $chosen \n] {
        set words [regexp -all -inline {\S+} $line]
        if {![llength $words] || [string match -* $line] || [string match {Path Type:*} $line]} continue
        set edge [lsearch -regexp $words {^[v^]$}]
        set stage [expr {$edge > 1 && ![string match *external* $line]}]
        switch $part {
            launch {
                if {$stage} { lappend launch [list [lindex $words $edge-2] $line]; continue }
                if {[string match {*data arrival time} $line]} {
                    lappend kept {*}[trim_stages $launch $stage_limit]
                    set part capture
                }
            }
            capture {
                if {$stage} { lappend capture [list [lindex $words $edge-2] $line]; continue }
                lappend kept {*}[trim_stages $capture 2]
                set capture {}
                if {[string match {*data required time} $line]} { set part summary }
            }
            summary {
                if {![string match {*slack (*} $line]} continue
            }
        }
        lappend kept $line
    }
    if {![llength [lsearch -all $kept Startpoint:*]] || ![llength [lsearch -all $kept Endpoint:*]] || ![llength $launch]} {
        error "$title: startpoint, endpoint or stages missing"
    }
    puts $excerpts "== $title"
    puts $excerpts [join $kept \n]
    puts $excerpts ""
    return $worst
}

proc trim_stages {stages limit} {
    if {[llength $stages] <= $limit} { return [lmap stage $stages { lindex $stage 1 }] }
    set middle [lrange $stages 1 end-1]
    set shown [lrange [lsort -real -decreasing -indices [lmap stage $middle { lindex $stage 0 }]] 0 $limit-3]
    set lines [list [lindex $stages 0 1]]
    set dropped {}
    set index 0
    foreach stage $middle {
        if {$index in $shown} {
            lappend lines {*}[omitted $dropped] [lindex $stage 1]
            set dropped {}
        } else {
            lappend dropped [lindex $stage 0]
        }
        incr index
    }
    lappend lines {*}[omitted $dropped] [lindex $stages end 1]
    return $lines
}

proc omitted {delays} {
    if {![llength $delays]} { return {} }
    set count [llength $delays]
    list [format "%13s %6.1f %6s   (%d stage%s)" "" [tcl::mathop::+ {*}$delays] "" $count [expr {$count > 1 ? "s" : ""}]]
}

proc ports {pattern direction} {
    set found {}
    foreach port [get_ports $pattern] {
        if {[get_property $port direction] eq $direction} { lappend found $port }
    }
    if {![llength $found]} { error "no $direction port matches $pattern" }
    return $found
}

# WORST PATH OF THE MODE
set worst [excerpt "$mode $corner $check: worst path" full]
set session [expr {1e12 * [sta::worst_slack_cmd $side]}]
set report [open $timing/$check.rpt]
set reported {}
foreach {line value} [regexp -all -inline {(-?[0-9.]+)\s+slack \(} [read $report]] { lappend reported [expr {1000 * $value}] }
close $report
if {![llength $reported]} { error "$timing/$check.rpt holds no slack" }
set json [open $signoff/report.json]
if {![regexp "\"${check}_slack_${mode}_${corner}_ns\": (-?\[0-9.e+-\]+)" [read $json] -> figure]} {
    error "report.json has no ${check}_slack_${mode}_${corner}_ns"
}
close $json
foreach {name value} [list "this session" $session "$check.rpt" [tcl::mathfunc::min {*}$reported] report.json [expr {1000 * $figure}]] {
    if {abs($value - $worst) > 0.1} { error "worst $check slack $worst ps in the excerpt, [format %.2f $value] ps in $name" }
}

# PORT PATHS
# axil_clk is a clock in func and is timed as data only in shift. Its data path is the clock
# tree, so its excerpt shows the tree.
if {$mode eq "func"} {
    excerpt "$mode $corner $check: s_axis_ inputs" full -from [ports s_axis_* input]
    excerpt "$mode $corner $check: s_axis_ outputs" full -to [ports s_axis_* output]
    excerpt "$mode $corner $check: det_ inputs" full -from [ports det_* input]
    excerpt "$mode $corner $check: det_ outputs" full -to [ports det_* output]
    excerpt "$mode $corner $check: s_axil_ inputs" full -from [ports s_axil_* input]
    excerpt "$mode $corner $check: s_axil_ outputs" full -to [ports s_axil_* output]
    excerpt "$mode $corner $check: irq" full -to [ports irq output]
} else {
    excerpt "$mode $corner $check: axil_clk" full_clock_expanded -to [ports axil_clk output]
}
close $excerpts
