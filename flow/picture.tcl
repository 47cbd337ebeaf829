# Pictures of the final database for the README: the whole die without the supply straps, with the
# signal and clock wires, and the clock nets alone. Written to PICTURE_DIR.
source flow/common.tcl
read_db [expr {[info exists ::env(FINAL_ODB)] ? $::env(FINAL_ODB) : "$results/8_hold.odb"}]
set out $::env(PICTURE_DIR)
file mkdir $out
save_image -resolution 0.2 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $out/ifg_routed.png
save_image -resolution 0.2 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} $out/ifg_clock.png
