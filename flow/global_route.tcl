# Global route settings

# Set the routing layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# Reserve track capacity
# M2 carries most pin access beside the rails, so it keeps the most in hand.
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.20

# Delete the congestion reports of an earlier run
foreach stale_report [list $::global_route_congestion_report \
                     $::env(REPORTS_DIR)/congestion_post_repair_design.rpt \
                     $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt \
                     $::env(REPORTS_DIR)/congestion_post_recover_power.rpt] {
  file delete -force $stale_report
}
