source [file join [file dirname [file normalize [info script]]] signoff_session.tcl]
set side [dict get {SS max FF min} $corner]
set check [dict get {max setup min hold} $side]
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
# The AXI4-Lite budgets count from the axil_clk port, so their excerpts show the clock paths.
if {$mode eq "func"} {
    excerpt "$mode $corner $check: s_axis_ inputs" full -from [ports s_axis_* input]
    excerpt "$mode $corner $check: s_axis_ outputs" full -to [ports s_axis_* output]
    excerpt "$mode $corner $check: det_ inputs" full -from [ports det_* input]
    excerpt "$mode $corner $check: det_ outputs" full -to [ports det_* output]
    excerpt "$mode $corner $check: s_axil_ inputs" full_clock_expanded -from [ports s_axil_* input]
    excerpt "$mode $corner $check: s_axil_ outputs" full_clock_expanded -to [ports s_axil_* output]
    excerpt "$mode $corner $check: irq" full_clock_expanded -to [ports irq output]
}
close $excerpts
