# ============================================================================
# gpl.tcl : global placement and scan stitching of one level
# ============================================================================

source $::env(FLOW_DIR)/lib/setup.tcl

read_db $build_dir/pdn.odb
read_sdc_strict [sdc_file]
source $platform_dir/setRC.tcl

set_dont_use $dont_use
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer $routing_adjustment

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

buffer_ports

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -density $place_density {*}$place_modes -pad_left 1 -pad_right 1

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Chains follow the placed flops, so they are stitched here and not in
# synthesis
stitch_scan_chains $scan_chains $scan_column
global_connect
estimate_parasitics -placement

report_stage gpl
save_stage gpl
