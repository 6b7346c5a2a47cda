# ============================================================================
# extract.tcl : parasitics of the routed level
# ============================================================================

set flow_dir  $::env(FLOW_DIR)
set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)

source $flow_dir/lib/platform.tcl
source $flow_dir/$level/routing.tcl

set_thread_count $route_threads

# Extraction drops the router's patches from the database, so it runs in a
# session of its own that saves nothing but the SPEF
read_db $build_dir/route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route.spef
