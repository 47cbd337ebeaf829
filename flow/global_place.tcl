source flow/common.tcl
source flow/checks.tcl
read_stage 3_scan.odb
set block [ord::get_db_block]

read_constraints $func_sdc
free_scan_enable
set_parasitics
set_flow_dont_use

# CHECKS
check_constrained
check_macros
check_supplies

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1

write_stage 4_1_global.odb
