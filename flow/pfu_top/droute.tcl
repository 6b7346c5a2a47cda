# ============================================================================
# droute.tcl : pfu_top list wires, fill cells and detailed route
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
# List wires
# ----------------------------------------------------------------------------

# Every list net joins a lane pin and a center pin on one M4 track across the
# 11.88 um channel. Left to the router, 8 of the 2,816 were reported unjoined
# at the center's pin after its second pass (DRT-0206, top-route-5), so each
# gets its straight M4 wire here and the router keeps it.
set m4 [[[block] getTech] findLayer M4]
set list_wires 0
foreach net [[block] getNets] {
  set iterms [$net getITerms]
  if {[llength $iterms] != 2 || [llength [$net getBTerms]] != 0} {
    continue
  }
  if {[lsort [lmap iterm $iterms {[[$iterm getInst] getMaster] getName}]] ne {pfu_center pfu_lane}} {
    continue
  }
  lassign [lmap iterm $iterms {$iterm getBBox}] first_box second_box
  set y [expr {([$first_box yMin] + [$first_box yMax]) / 2}]
  if {$y != ([$second_box yMin] + [$second_box yMax]) / 2} {
    utl::error FLW 42 "list net [$net getName] has its pins on different tracks"
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath $m4 ROUTED
  $encoder addPoint [expr {([$first_box xMin] + [$first_box xMax]) / 2}] $y
  $encoder addPoint [expr {([$second_box xMin] + [$second_box xMax]) / 2}] $y
  $encoder end
  incr list_wires
}
utl::info FLW 43 "$list_wires list nets wired straight on M4"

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
