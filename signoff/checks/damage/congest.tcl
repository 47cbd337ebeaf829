read_db $::env(ODB)

# GLOBAL ROUTE
# The adjustment withholds 70% of the tracks, so the router must leave overflow. At 85% and 80% the
# router stopped on release 1.2's placement with an edge usage beyond its counter (GRT-0228, GRT-0229).
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.70
global_route -allow_congestion -congestion_iterations 5
puts "damage: global route with 70% of the tracks on M2 to M7 withheld"

write_db $::env(DAMAGED)
