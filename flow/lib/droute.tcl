# ============================================================================
# droute.tcl : fill cells and detailed route
# ============================================================================

set flow_dir  $::env(FLOW_DIR)
set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)

source $flow_dir/lib/platform.tcl
source $flow_dir/lib/procs.tcl
source $flow_dir/lib/outline.tcl
source $flow_dir/$level/settings.tcl
source $flow_dir/$level/routing.tcl

set_thread_count $route_threads

read_db $build_dir/grt.odb
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# ----------------------------------------------------------------------------
# Fill cells
# ----------------------------------------------------------------------------

# Fill goes in before detailed routing, so that no later cell can come near
# a routed wire. Each threshold voltage has its own implant layer, so every
# kind of fill cell is used in each flavor that the rows hold.
set fill_masters {}
foreach cell $fill_cells {
  foreach vt $place_vt {
    lappend fill_masters [regsub {_[A-Z]+$} $cell _$vt_tag($vt)]
  }
}
filler_placement $fill_masters
global_connect
check_placement

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $build_dir/reports/droute.drc.rpt \
  -droute_end_iter 64 -drc_report_iter_step 8 -verbose 1

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

file mkdir $build_dir/reports
set summary [open $build_dir/reports/route.summary.rpt w]
puts $summary [format "%-24s %s" router_violations [detailed_route_num_drvs]]
close $summary
check_antennas -report_file $build_dir/reports/route.antenna.rpt
save_stage route
