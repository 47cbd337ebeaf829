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
read_db [expr {[info exists ::env(FINAL_ODB)] ? $::env(FINAL_ODB) : "$results/8_hold.odb"}]

# CONSTRAINTS
# The model's input arcs must not include the SDC's driving cells, since the parent times its own
# drivers, and its output tables are indexed by load, so set_driving_cell and set_load are skipped
# while the SDC is read. A load present when the SPEF is read stays in the parasitics after
# write_timing_model removes it, and the tables would then count it twice. Port delays are skipped
# too, because write_timing_model sets its own, and because OpenSTA crashes when a clock named by
# an input delay with a reference pin is deleted.
set ::clock_tree_built 1
set skipped {set_driving_cell set_load set_input_delay set_output_delay}
foreach command $skipped {
    rename $command sdc_$command
    proc $command {args} {}
}
foreach file $func_sdc { read_sdc $file }
foreach command $skipped {
    rename $command {}
    rename sdc_$command $command
}
set_propagated_clock [all_clocks]

set spef $::env(SPEF_DIR)/$suffix.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# CLOCKS OF THE MODEL
# write_timing_model relates an arc only to a clock defined on a port of the model, and clk_axil
# is defined on the clock gate's output. Its edges are edges 1, 2 and 5 of clk, so every edge of
# clk_axil and axil_clk comes from a clk edge of the same direction. With both generated clocks
# deleted, clk itself reaches their registers and the axil_clk port through the gate, with the
# same latency, and the arcs are related to the clk pin.
delete_generated_clock [get_clocks {clk_axil axil_clk}]

# TIMING MODEL
set model $views/ifg_$suffix.lib
write_timing_model -library_name ifg_$suffix -cell_name ifg $model
source flow/timing_model_edit.tcl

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
