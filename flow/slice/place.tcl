# routing stays on M1 to M6, so the top can route M7 beside the supply straps
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

set place_density 0.60

# scan chains of each clock net
set scan_chains {clk {0 1 2 3}}
