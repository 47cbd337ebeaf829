source flow/common.tcl
set corner $::env(CORNER)
set suffix [dict get {slow SS typical TT fast FF} $corner]
set views $::env(VIEWS)
file mkdir $views
set_thread_count $::env(NUM_CORES)

# LIBRARIES
# One corner a session: with several loaded, a written model takes the slow corner's delays at the
# fast one too.
source $platform/liberty_suppressions.tcl
foreach flavor $threshold_flavors {
    set vt [expr {$flavor eq "L" ? "LVT" : "SLVT"}]
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${suffix}_nldm_*.lib*] {
        read_liberty $lib
    }
}
foreach macro $macro_masters {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $results/8_hold.odb

# CONSTRAINTS
# The model's input arcs must not include the SDC's driving cells, since the parent times its own
# drivers, so set_driving_cell is skipped while the SDC is read.
set ::clock_tree_built 1
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc flow/ifg_func.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

set spef $::env(SPEF_DIR)/$suffix.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# TIMING MODEL
write_timing_model -library_name ifg_$suffix -cell_name ifg $views/ifg_$suffix.lib

# ABSTRACT, NETLIST AND PARASITICS
# Written once, from the slow corner's session; they do not depend on the corner.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/ifg.lef
    set physical_only {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} { lappend physical_only [$master getName] }
        }
    }
    write_verilog $views/ifg.v -remove_cells $physical_only
}
file copy -force $spef $views/ifg_$suffix.spef
