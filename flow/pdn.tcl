# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# The cell rails run east to west, so the vertical M9 straps drop a via stack onto the M2
# rails at every crossing. Horizontal M8 would shadow the rails under it, and a stack's pads
# reach about 0.7 um either side, so M8 ties the M9 straps only in a ring in the die margin,
# outside the rows. M9 straps every 2.7 um reach the rows in the macro channels.
define_pdn_grid -name core -pins {M9}
add_pdn_ring -grid core -layers {M8 M9} -widths {0.6 0.6} -spacings {0.3 0.3} -core_offsets {0.9 0.9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 0.64 -spacing [expr {2.7 - 0.64}] -pitch 5.4 -offset 1.08 \
    -extend_to_core_ring
add_pdn_connect -grid core -layers {M1 M2}
# Two columns of cuts keep each stack narrow, so that it blocks few M3 to M7 tracks, and the
# wider cut pitch keeps the arrays within the deck's spacing.
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRID
# Stacks from the M9 straps land on each macro's horizontal M4 rails.
define_pdn_grid -name sram -macro -cells $macro_masters -halo {2.16 2.16 2.16 2.16}
add_pdn_connect -grid sram -layers {M4 M9} -max_columns 2 -cut_pitch 0.114

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net
}
