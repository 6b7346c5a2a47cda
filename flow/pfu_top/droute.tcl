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

# Every unbuffered list net joins a lane pin and a center pin on one M4 track
# across the vertical channel. Left to the router, a few of them stopped it
# after its first pass (DRT-0206, "1 pin not visited" at the center's pin,
# top-route-5 and top-route-6), and plain wires put in ahead of it were
# dropped on 972 nets (top-route-7). Each such net therefore gets its
# straight M4 wire here and is held as special wiring, which the router
# routes around and does not take up. The wire goes back onto the net once
# the router is done.
set m4 [[[block] getTech] findLayer M4]
set m4_half_width [expr {[$m4 getWidth] / 2}]
set held {}
foreach net [[block] getNets] {
  set iterms [$net getITerms]
  if {[llength $iterms] != 2 || [llength [$net getBTerms]] != 0 || [$net isSpecial]} {
    continue
  }
  if {[lsort [lmap iterm $iterms {[[$iterm getInst] getMaster] getName}]] ne {pfu_center pfu_lane}} {
    continue
  }
  lassign [lmap iterm $iterms {$iterm getBBox}] first_box second_box
  set y [expr {([$first_box yMin] + [$first_box yMax]) / 2}]
  if {$y != ([$second_box yMin] + [$second_box yMax]) / 2} {
    utl::error FLW 47 "list net [$net getName] has its pins on different tracks"
  }
  set first_x  [expr {([$first_box xMin] + [$first_box xMax]) / 2}]
  set second_x [expr {([$second_box xMin] + [$second_box xMax]) / 2}]

  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath $m4 ROUTED
  $encoder addPoint $first_x $y
  $encoder addPoint $second_x $y
  $encoder end

  # The special copy carries a shape type, because one without is lengthened
  # by half its width at each end by the router
  set special [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $special $m4 \
    [expr {min($first_x, $second_x) - $m4_half_width}] [expr {$y - $m4_half_width}] \
    [expr {max($first_x, $second_x) + $m4_half_width}] [expr {$y + $m4_half_width}] \
    COREWIRE $::odb::dbSBox_HORIZONTAL
  $wire detach
  $net clearGuides
  $net setSpecial
  lappend held [list $net $wire $special]
}
utl::info FLW 48 "[llength $held] list nets held as straight M4 wires"

# The list wires take every second M4 track across the vertical channels, and
# the double spacing of the clock roots there left their vias no room between
# them: the router shorted 16 of them to list wires (top-drt-3). Clock nets
# in those channels are therefore routed on the default rule.
set center_box [[lindex [insts_of_master pfu_center] 0] getBBox]
set channels {}
foreach lane [insts_of_master pfu_lane] {
  set lane_box [$lane getBBox]
  if {[$lane_box xMax] <= [$center_box xMin]} {
    lappend channels [list [$lane_box xMax] [$center_box xMin]]
  } else {
    lappend channels [list [$center_box xMax] [$lane_box xMin]]
  }
}
set plain_clock_nets 0
foreach net [[block] getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} {
    continue
  }
  set box [$net getTermBBox]
  foreach channel [lsort -unique $channels] {
    lassign $channel channel_west channel_east
    if {[$box xMax] > $channel_west && [$box xMin] < $channel_east} {
      $net setNonDefaultRule NULL
      incr plain_clock_nets
      break
    }
  }
}
utl::info FLW 50 "$plain_clock_nets clock nets in the vertical channels on the default rule"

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
set router_violations [detailed_route_num_drvs]

# List wires back onto their nets
foreach entry $held {
  lassign $entry net wire special
  odb::dbSWire_destroy $special
  $net clearSpecial
  odb::dbWire_attach $wire $net
  if {[$net getWire] ne $wire} {
    utl::error FLW 49 "list net [$net getName] did not take back its wire"
  }
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

file mkdir $build_dir/reports
set summary [open $build_dir/reports/route.summary.rpt w]
puts $summary [format "%-24s %s" router_violations $router_violations]
puts $summary [format "%-24s %s" held_list_wires [llength $held]]
close $summary
check_antennas -report_file $build_dir/reports/route.antenna.rpt
save_stage route
