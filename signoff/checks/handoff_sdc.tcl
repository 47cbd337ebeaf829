set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
sta::set_thread_count 4

# LIBRARIES
# The kit's warning 1212 (a timing group from an output port) is suppressed as in the flow.
suppress_msg 1212
foreach flavor {LVT SLVT} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavor}_${corner}_nldm_*.lib*] {
        read_liberty $lib
    }
}
foreach macro {fakeram7_256x256 fakeram_256x128 fakeram7_128x64 fakeram7_256x32} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
if {abs([sta::unit_scale time] / 1e-12 - 1) > 1e-6} { error "time unit is [sta::unit_scale time] s, not 1 ps" }

# NETLIST AND PARASITICS
# The Verilog names keep their slashes as plain characters, so the SPEF reads with the default
# divider, whatever its own DIVIDER line says.
read_verilog $::env(NETLIST)
link_design ifg
read_spef $::env(SPEF)

# A driver with loads but no parasitics would shorten its paths.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
if {[regexp -all {Found \d+} $report] != 2} { error "cannot read report_parasitic_annotation" }
set bare 0
foreach line [split $report \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} { error "cannot find the unannotated driver $name" }
    if {[$pin is_top_level_port]} {
        set loads [llength [get_pins -quiet -of_objects [get_nets -quiet $name]]]
    } elseif {[set net [$pin net]] eq "NULL"} {
        set loads 0
    } else {
        set loads [expr {[llength [get_pins -of_objects $net]] - 1 + [llength [get_ports -quiet -of_objects $net]]}]
    }
    if {$loads > 0} {
        puts "unannotated driver with loads: $name"
        incr bare
    }
}
if {$bare} { error "$bare loaded drivers have no parasitics in $::env(SPEF)" }

# CONSTRAINTS
read_sdc $::env(SDC)
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Every register clocked and every input constrained. The forwarded clock port axil_clk is an
# unconstrained endpoint by design, so endpoints are left to the slack comparison.
sta::redirect_string_begin
check_setup -verbose -no_clock -no_input_delay -multiple_clock -loops -generated_clocks
set report [string trim [sta::redirect_string_end]]
if {$report ne ""} {
    puts $report
    error "check_setup reports the constraints as incomplete"
}

# SLACK
puts [format "worst setup %.4f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts [format "worst hold %.4f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
