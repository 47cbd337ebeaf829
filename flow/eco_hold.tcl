source flow/common.tcl
source flow/checks.tcl
set reports $results/reports
file mkdir $reports
set_thread_count $::env(NUM_CORES)

# FAST CORNER ALONE
# After the ECO stage, sign-off still read hold at FF 2 to 5 ps short of the margin on scan input
# ports and SRAM inputs (run S4). The ECO stage's session has both corners loaded and reads its SDC
# before the extraction, so its port budgets and fast-corner latencies are not sign-off's. This
# stage times the ECO database as sign-off does, at FF alone with the extraction read first, and
# repairs hold there.
source $platform/liberty_suppressions.tcl
foreach flavor $threshold_flavors {
    set vt [expr {$flavor eq "L" ? "LVT" : "SLVT"}]
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_FF_nldm_*.lib*] {
        read_liberty $lib
    }
}
foreach macro $macro_masters {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $results/7_eco.odb
set block [ord::get_db_block]

set spef $::env(SPEF_DIR)/FF.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set ::clock_tree_built 1
read_constraints $func_sdc
free_scan_enable
set_propagated_clock [all_clocks]

# SHIFT PORT BUDGETS
# In shift (flow/ifg_shift.sdc) the AXI4-Lite ports are timed against clk's mean arrival, not
# clk_axil's, and the open clock gates make every register a clk register. With scan_en free, the
# func session already times the scan paths, and a hold check between clk and clk_axil lies at the
# same edge as one within clk. What shift adds for hold is the port budgets, so the session adds
# them here as second minimum delays against clk, and the repair below meets both modes' port
# budgets at FF. One session cannot read both SDCs, since the port-budget helper refuses a second
# input delay with another reference clock.
set shift_reference [at_mean_arrival clk]
set shift_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
    s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set shift_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
    s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid irq}]
set_input_delay {*}$shift_reference -min -add_delay 0 $shift_inputs
set_output_delay {*}$shift_reference -min -add_delay 0 $shift_outputs
set_parasitics
set_flow_dont_use
report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 20 -format end

set original {}
foreach inst [$block getInsts] { dict set original [$inst getName] [[$inst getMaster] getName] }

set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_macro_extension 2
remove_fillers
global_route -start_incremental

# HOLD
# One picosecond over the 5 ps that the block keeps for flat timing at the parent.
repair_timing -hold -hold_margin 6 -max_buffer_percent 1
report_worst_slack -min -digits 1

# PLACEMENT
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $original $name] && [dict get $original $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    } else {
        lappend moved $inst
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement -verbose
puts "ECO HOLD [llength $moved] cells added or resized"

set rerouted {}
foreach inst $moved {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set rerouted [$net getName] $net
    }
}
dict for {name net} $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO HOLD [dict size $rerouted] nets routed again"
global_route -end_incremental -congestion_report_file $reports/eco_hold_congestion.rpt

# FILL AND DETAILED ROUTE
set fill_cells {}
foreach flavor {L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavor
    }
}
filler_placement $fill_cells
check_placement -verbose
global_connect
detailed_route -output_drc $reports/eco_hold_drc.rpt -output_maze $results/eco_hold_maze.log -droute_end_iter 64 \
    -verbose 1 -drc_report_iter_step 10
check_antennas -report_file $reports/eco_hold_antennas.rpt
global_connect
check_supplies

# FINAL DATABASE
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} { lappend physical_only [$master getName] }
    }
}
write_verilog $results/8_hold.v -remove_cells $physical_only
write_def $results/8_hold.def
write_stage 8_hold.odb
