set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# M8 and M9 carry only the grid, but the drop analysis needs their resistance
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set place_density 0.55

# scan chains of each clock net
# The five clk_pm flops of the power-manager interface shift on a chain of their own. Bands of
# 20 rows keep each chain's walk inside the spine, which the slices leave to the top's cells.
set scan_chains {clk_core {32 33 34} clk_pm {35}}
set scan_band_height 5.4

# clamps
# Repairs would buffer the wire from a slice output to its clamp gate, or resize or remove the
# gate, and the slice output would then reach top logic unclamped. Both are kept as synthesized.
foreach slice [get_cells u_slice*] {
  foreach pin [get_pins -of_objects $slice -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set_dont_touch $net
    set_dont_touch [get_cells -of_objects [get_pins -of_objects $net -filter "direction == input"]]
  }
}
set_dont_touch [get_cells u_clamp*.u_open]
