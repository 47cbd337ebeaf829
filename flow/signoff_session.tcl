set signoff $::env(SIGNOFF_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)
set timing $signoff/timing/$mode/$corner
set root [file dirname [file dirname [file normalize [info script]]]]
set work [pwd]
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
