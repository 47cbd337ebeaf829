set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(RESULTS)
set macro_masters {fakeram7_256x256 fakeram_256x128 fakeram7_128x64 fakeram7_256x32}
set threshold_flavors {L SL}

# CONSTRAINTS
# The flow builds the layout at the 1.25 GHz grade: its file sets the clk period of the func SDC.
set func_sdc {flow/grade_1250mhz.sdc flow/ifg_func.sdc}

# LIBRARIES
proc read_libraries {} {
    global platform macro_masters threshold_flavors
    source $platform/liberty_suppressions.tcl
    define_corners slow fast
    foreach {corner suffix} {slow SS fast FF} {
        foreach flavor $threshold_flavors {
            set vt [expr {$flavor eq "L" ? "LVT" : "SLVT"}]
            foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${suffix}_nldm_*.lib*] {
                read_liberty -corner $corner $lib
            }
        }
        # The SRAM views are typical only, so both corners read the same file.
        foreach macro $macro_masters {
            read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
        }
    }
}

proc read_stage {odb} {
    global results
    read_libraries
    read_db $results/$odb
}

# Cells that the flow must not add: sub-unit drives, DFFHQx4 (no scan twin), and scan
# flops and clock gates, which come only from the scan swap and the RTL.
proc set_flow_dont_use {} {
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
}

# PARASITICS
# The platform gives M8 and M9 no resistance, which stops the power grid analysis.
proc set_parasitics {} {
    global platform
    source $platform/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-01
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-01
}

proc write_stage {odb} {
    global results
    write_db $results/$odb
}

# PIN ORDER
# Returns {edge pin edge pin ...} in the order of flow/ifg.pins, with buses expanded.
proc read_pin_order {path} {
    set order {}
    set file [open $path]
    foreach line [split [read $file] "\n"] {
        set line [string trim [regsub {#.*} $line ""]]
        if {$line eq ""} continue
        set edge [lindex $line 0]
        foreach name [lrange $line 1 end] {
            if {[regexp {^(.*)\[(\d+):(\d+)\]$} $name -> base first last]} {
                set step [expr {$last >= $first ? 1 : -1}]
                for {set bit $first} {$bit != $last + $step} {incr bit $step} {
                    lappend order $edge "$base\[$bit\]"
                }
            } else {
                lappend order $edge $name
            }
        }
    }
    close $file
    return $order
}

proc um {value} { return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}] }
proc to_um {dbu} { return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}] }
proc snap {value grid} { return [expr {floor($value / $grid + 1e-6) * $grid}] }

# Scan enable is held at 0 in the func SDC, and repair leaves a constant net alone. The flow frees
# it, so that repair buffers its tree of some 9,000 SE pins and hold repair will see the shift
# paths. Its timing belongs to shift, where it has 7.5 ns of a 10 ns period, so here its paths are
# bounded by that instead of by the func clock.
proc free_scan_enable {} {
    unset_case_analysis [get_ports scan_en]
    set_input_delay 0 -clock clk [get_ports scan_en]
    set_max_delay 7500 -from [get_ports scan_en]
}
