# ============================================================================
# congestion.tcl : global-route congestion map of a placed level
# ============================================================================

source $::env(FLOW_DIR)/lib/setup.tcl

read_db $build_dir/place.odb
source $platform_dir/setRC.tcl

set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer $routing_adjustment

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

global_route -allow_congestion -congestion_iterations 30

# ----------------------------------------------------------------------------
# Map
# ----------------------------------------------------------------------------

save_image -width 1000 \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Clock false} \
  -display_option [list "Heat Maps/Routing Congestion" true] \
  $build_dir/reports/place.congestion.png
