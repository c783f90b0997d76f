# Global route settings

# Set the routing layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# Reserve track capacity
# M2 carries most pin access beside the rails, so it keeps the most in hand.
# At 0.35 the 1.6 GHz layout overflowed M2 by one track on a few edges in
# front of the triangle buffers' pins, where their hold cells stand (run 30),
# and the router cleared the same spots on a layout with 18 such edges
# (run 29), so M2 keeps 0.30.
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.20

# Let the stage's hold repair use the HB delay cells
# At this stage the repair pads mostly scan paths, 2,321 cells in run 29,
# and the delay cells are smaller than buffers for the same delay.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_R}]

# Delete the congestion reports of an earlier run
foreach stale_report [list $::global_route_congestion_report \
                     $::env(REPORTS_DIR)/congestion_post_repair_design.rpt \
                     $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt \
                     $::env(REPORTS_DIR)/congestion_post_recover_power.rpt] {
  file delete -force $stale_report
}
