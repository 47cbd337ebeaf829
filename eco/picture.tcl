# Picture of the layout ECO of release 1.1: the window around the two nets that the ECO routed again
# (reports/eco_change.txt), with those nets highlighted, written to PICTURE_DIR as ifg_eco_nets.png.
source flow/common.tcl
read_db $::env(FINAL_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(PICTURE_DIR)
file mkdir $out

set change [open $results/reports/eco_change.txt]
set names {}
foreach line [split [read $change] "\n"] {
    if {[lindex $line 0] eq "nets_routed_again"} { set names [lrange $line 1 end] }
}
close $change
if {$names eq ""} { error "reports/eco_change.txt names no net" }

# The window holds every pin of the two nets, with 5 um around them.
set box {}
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "no net $name" }
    foreach iterm [$net getITerms] {
        set rect [$iterm getBBox]
        set pin [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        if {$box eq ""} {
            set box $pin
        } else {
            set box [list [expr {min([lindex $box 0], [lindex $pin 0])}] [expr {min([lindex $box 1], [lindex $pin 1])}] \
                [expr {max([lindex $box 2], [lindex $pin 2])}] [expr {max([lindex $box 3], [lindex $pin 3])}]]
        }
    }
    select -type Net -name $name -highlight 0
}
set area [lmap value $box sign {-1 -1 1 1} { expr {double($value) / $dbu + $sign * 5.0} }]
puts "ECO picture window [format {%.1f %.1f %.1f %.1f} {*}$area] um"
save_image -area $area -resolution 0.02 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    $out/ifg_eco_nets.png
