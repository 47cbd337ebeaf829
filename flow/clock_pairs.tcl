# HOLD BY CLOCK PAIR
# With two corners in one session, OpenSTA gives the generated clk_axil the slow corner's latency up
# to its gate at the fast corner too, so hold between clk and clk_axil reads up to 70 ps worse in one
# direction, and better in the other, than in sign-off's sessions of one corner each. A session of
# both corners therefore repairs hold only within each clock, and a session of the fast corner alone
# repairs hold between the two. The AXI4-Lite ports, timed against the generated axil_clk at its
# port, count as between clocks too. Both procs only take paths out of the session's hold repair.
proc hold_within_clocks {} {
    set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_axil]
    set_false_path -hold -from [get_clocks clk_axil] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks {clk clk_axil}] -to [get_clocks axil_clk]
    set_false_path -hold -from [get_clocks axil_clk] -to [get_clocks {clk clk_axil}]
}

proc hold_between_clocks {} {
    set_false_path -hold -from [get_clocks clk] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks clk_axil] -to [get_clocks clk_axil]
}
