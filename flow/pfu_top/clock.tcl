# ============================================================================
# clock.tcl : pfu_top clock trees and timing repair
# ============================================================================

set flow_dir  $::env(FLOW_DIR)
set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)

source $flow_dir/lib/platform.tcl
source $flow_dir/lib/procs.tcl
source $flow_dir/lib/outline.tcl
source $flow_dir/lib/corners.tcl
source $flow_dir/$level/settings.tcl
source $flow_dir/lib/clock_procs.tcl

set_thread_count 4
suppress_message STA 1212
suppress_message STA 1140

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

read_db $build_dir/place.odb
load_corners {slow fast typ}
read_sdc_strict [sdc_file]

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

set_dont_use $dont_use
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer $routing_adjustment

set cells_before [llength [[block] getInsts]]

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------

# No clock wire may cross a partition. The partitions block M1 to M6, so such
# a wire is routed around them, up to 300 um longer than the tree builder
# assumed, and the routed top spread its flops over 735 ps. Every clock net of
# the top therefore stays inside one channel. The top's flops get one tree per
# piece of a channel, and each tree, partition, memory and clock gate is fed
# from a root beside the clock pin by its own chain of repeaters along the
# channels.
set banks [insts_of_master fakeregfile_128x64]
set bank_left [um [[[lindex $banks 0] getBBox] xMin]]
set lane_east_right [expr {$lane_x_east + $lane_width}]
set column_x [dict create \
  west [expr {$west_column / 2}] \
  vcW  [expr {$lane_x_west + $lane_width + $channel / 2}] \
  vcE  [expr {$center_x + $center_width + $channel / 2}] \
  east [expr {($lane_east_right + $bank_left) / 2}]]
set row_y [dict create \
  south [expr {$channel / 2}] \
  mid   [expr {$lane_y_south + $lane_height + $channel / 2}] \
  north [expr {$lane_y_north + $lane_height + $channel / 2}]]

# Pins on a partition's edge count to the channel outside it
proc channel_of {x y} {
  global west_column lane_x_west lane_x_east lane_width lane_height lane_y_south lane_y_north
  global center_x center_width
  set edge 0.2
  if {$x <= $west_column + $edge} {
    return west
  }
  if {$x >= $lane_x_east + $lane_width - $edge} {
    return east
  }
  if {$y <= $lane_y_south + $edge} {
    return south
  }
  if {$y >= $lane_y_north + $lane_height - $edge} {
    return north
  }
  if {$x >= $lane_x_west + $lane_width - $edge && $x <= $center_x + $edge} {
    return vcW
  }
  if {$x >= $center_x + $center_width - $edge && $x <= $lane_x_east + $edge} {
    return vcE
  }
  return [expr {$x < $center_x ? "midW" : "midE"}]
}

proc nearest_column {x names} {
  global column_x
  set best [lindex $names 0]
  foreach name $names {
    if {abs([dict get $column_x $name] - $x) < abs([dict get $column_x $best] - $x)} {
      set best $name
    }
  }
  return [dict get $column_x $best]
}

# Corners of the way from the root along the south channel, up a column and
# along the destination's channel
proc channel_path {x y} {
  global column_x row_y root_x
  set south [dict get $row_y south]
  set points [list [list $root_x $south]]
  set region [channel_of $x $y]
  switch $region {
    south {
    }
    west - vcW - vcE - east {
      set column [dict get $column_x $region]
      lappend points [list $column $south] [list $column $y]
    }
    north {
      set column [nearest_column $x {west vcW vcE east}]
      lappend points [list $column $south] [list $column [dict get $row_y north]] \
        [list $x [dict get $row_y north]]
    }
    midW - midE {
      set names [expr {$region eq "midW" ? {west vcW} : {vcE east}}]
      set column [nearest_column $x $names]
      lappend points [list $column $south] [list $column [dict get $row_y mid]] \
        [list $x [dict get $row_y mid]]
    }
  }
  lappend points [list $x $y]
  return $points
}

# ----------------------------------------------------------------------------
# Trees of the top's flops, one per channel
# ----------------------------------------------------------------------------

# Partitions, memories and clock gates leave the clock net, to be fed by
# chains once the trees stand
set clock_net [[block] findNet clk]
set destinations {}
foreach memory [insts_of_master fakeregfile_128x64] {
  foreach pin_name {rclk wclk} {
    set iterm [$memory findITerm $pin_name]
    $iterm disconnect
    lappend destinations [list $iterm memory]
  }
}
foreach partition $partitions {
  foreach inst [insts_of_master $partition] {
    set iterm [$inst findITerm clk]
    $iterm disconnect
    lappend destinations [list $iterm partition]
  }
}
foreach gate [insts_of_master ICG*] {
  set iterm [$gate findITerm CLK]
  $iterm disconnect
  lappend destinations [list $iterm gate]
}

# A tree over a whole channel left leaves 190 um long with 126 ps of slew,
# so each channel is cut into pieces of at most 50 um along it
set piece_length 50.0
set region_sinks [dict create]
foreach iterm [$clock_net getITerms] {
  lassign [$iterm getAvgXY] found x y
  set region [channel_of [um $x] [um $y]]
  set along [expr {$region in {south north midW midE} ? [um $x] : [um $y]}]
  dict lappend region_sinks ${region}_[expr {int($along / $piece_length)}] $iterm
}

set tree_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set tree_nets {}
foreach region [dict keys $region_sinks] {
  set sinks [dict get $region_sinks $region]
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set buffer [odb::dbInst_create [block] $tree_master clkbuf_region_$region]
  $buffer setLocation [expr {int($sum_x / [llength $sinks])}] [expr {int($sum_y / [llength $sinks])}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create [block] clk_region_$region]
  $net setSigType CLOCK
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $clock_net
  [$buffer findITerm Y] connect $net
  lappend tree_nets clk_region_$region
  lappend destinations [list [$buffer findITerm A] region]
  utl::info FLW 26 "piece $region: [llength $sinks] clock pins"
}

# The builder looks nets up by plain names, which the gated nets lack
set gate_index 0
foreach gate [insts_of_master ICG*] {
  set gated [[$gate findITerm GCLK] getNet]
  $gated rename clk_gated_$gate_index
  lappend tree_nets clk_gated_$gate_index
  incr gate_index
}
lappend tree_nets [[[port_bterm reg_clk] getNet] getName]

set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L}
clock_tree_synthesis -clk_nets $tree_nets -root_buf BUFx12f_ASAP7_75t_L -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -apply_ndr root_only -dont_use_dummy_load

estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc_strict [sdc_file]

# The builder left a reg_clk leaf under the register pins with 290 ps of slew
# at TT, so every tree buffer whose loads see more than 45 ps is upsized
proc upsize_clock_buffers {} {
  set typical [sta::find_scene typ]
  set upsized 0
  foreach inst [[block] getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set worst 0.0
    foreach sink [[[$inst findITerm Y] getNet] getITerms] {
      if {[$sink isOutputSignal]} {
        continue
      }
      set pin [get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]]
      set slew [[lindex [$pin vertices] 0] slew_scenes_string rise [list $typical] max 0 3]
      set worst [expr {max($worst, $slew)}]
    }
    if {$worst > 45.0 && [[$inst getMaster] getName] ne "BUFx16f_ASAP7_75t_L"} {
      $inst swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
      incr upsized
    }
  }
  utl::info FLW 24 "$upsized clock buffers upsized for slew"
}

upsize_clock_buffers
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Latency behind each destination
# ----------------------------------------------------------------------------

proc view_insertion {partition {corner slow}} {
  set text [exec cat $::env(BUILD_ROOT)/$partition/${partition}_$corner.lib]
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> late]} {
    utl::error FLW 22 "no clock tree path in the $corner view of $partition"
  }
  return $late
}

proc mean_arrival {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "-INF"} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [expr {$total / max(1, $count)}]
}

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Flops reached from a pin through clock buffers only
proc sinks_behind {iterm} {
  set sinks {}
  set inst [$iterm getInst]
  set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
  set nets [list [[$inst findITerm $output] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach sink [$net getITerms] {
      if {[$sink isOutputSignal]} {
        continue
      }
      set master [[[$sink getInst] getMaster] getName]
      if {[string match SDFH* $master]} {
        lappend sinks [sta_pin $sink]
      } elseif {[string match BUF* $master] && [[$sink getMTerm] getName] eq "A"} {
        lappend nets [[[$sink getInst] findITerm Y] getNet]
      }
    }
  }
  return $sinks
}

# A gate's or a channel tree's latency is measured with its chain in place,
# because the slew at its input changes it
proc latency_behind {destination} {
  lassign $destination iterm kind
  switch $kind {
    memory {
      return 0.0
    }
    partition {
      return [view_insertion [[[$iterm getInst] getMaster] getName]]
    }
  }
  set latency [expr {[mean_arrival [sinks_behind $iterm]] - [get_property [sta_pin $iterm] arrival_max_rise]}]
  if {![string is double -strict $latency] || abs($latency) > 1e6} {
    utl::error FLW 29 "no latency behind [[$iterm getInst] getName]/[[$iterm getMTerm] getName] ($latency)"
  }
  return $latency
}

# ----------------------------------------------------------------------------
# Root and chains
# ----------------------------------------------------------------------------

set clock_box [[port_bterm clk] getBBox]
set root_x [um [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]]
set root [odb::dbInst_create [block] [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] clkbuf_root]
$root setLocation [dbu $root_x] [dbu [dict get $row_y south]]
$root setPlacementStatus PLACED
set root_net [odb::dbNet_create [block] clk_root]
$root_net setSigType CLOCK
[$root findITerm A] connect $clock_net
[$root findITerm Y] connect $root_net

# A chain has a repeater every 60 um of its way and, where its destination
# needs a later clock, extra delay stages. All stages are spread evenly along
# the way. Stacked beside the root, the 400 extra stages of top-route-4 made
# the root net detour, and its routed wires added up to 42 ps to some chains.
# Stages along a way of corner points, from a net: a repeater starts every
# 60 um stretch, and extra stages are delay stages between them
proc place_stages {points extra start_net name} {
  set repeat 60.0
  set stage_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set length 0.0
  for {set i 1} {$i < [llength $points]} {incr i} {
    lassign [lindex $points [expr {$i - 1}]] x0 y0
    lassign [lindex $points $i] x1 y1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  set count [expr {max(1, int(ceil($length / $repeat)))}]
  set stages [expr {$count + $extra}]

  # Stage k is a repeater where it starts a new 60 um stretch, else a delay
  # stage. The first stage stands at the start and the last at the end. The
  # router takes a net into a partition's clock pin for a leaf net, free of
  # the clock's M4 floor, and with the last stage a stretch short of the pin
  # it ran 32 um of M2 at 105 ps of slew into u_lane1 (top-signoff-4).
  set spots {}
  for {set step 0} {$step < $stages} {incr step} {
    set along [expr {$stages > 1 ? $length * $step / ($stages - 1) : 0.0}]
    set stretch [expr {($step * $count) / $stages}]
    set previous [expr {$step == 0 ? -1 : (($step - 1) * $count) / $stages}]
    set master [expr {$stretch != $previous ? $stage_master : $delay_master}]
    for {set i 1} {$i < [llength $points]} {incr i} {
      lassign [lindex $points [expr {$i - 1}]] x0 y0
      lassign [lindex $points $i] x1 y1
      set piece [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$along <= $piece || $i == [llength $points] - 1} {
        set fraction [expr {$piece > 0 ? min(1.0, $along / $piece) : 0.0}]
        lappend spots [list [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}] $master]
        break
      }
      set along [expr {$along - $piece}]
    }
  }
  set net $start_net
  set step 0
  foreach spot $spots {
    lassign $spot x y master
    set buffer [odb::dbInst_create [block] $master clkbuf_${name}_$step]
    $buffer setLocation [dbu $x] [dbu $y]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create [block] clknet_${name}_$step]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    incr step
  }
  return $net
}

# The top's own destinations in one column share a trunk up that column, so
# that paths between them share its clock buffers. Partitions keep their
# own chains from the root, because their flops sit a tree deeper.
proc column_of {x y} {
  global row_y
  set region [channel_of $x $y]
  switch $region {
    west - vcW - vcE - east {
      return [list $region $y]
    }
    north {
      return [list [nearest_column_name $x {west vcW vcE east}] [dict get $row_y north]]
    }
    midW {
      return [list [nearest_column_name $x {west vcW}] [dict get $row_y mid]]
    }
    midE {
      return [list [nearest_column_name $x {vcE east}] [dict get $row_y mid]]
    }
  }
  return {}
}

proc nearest_column_name {x names} {
  global column_x
  set best [lindex $names 0]
  foreach name $names {
    if {abs([dict get $column_x $name] - $x) < abs([dict get $column_x $best] - $x)} {
      set best $name
    }
  }
  return $best
}

# Way of a destination's chain: from its trunk's end when it has one, else
# from the root
proc destination_points {destination} {
  global trunk_end column_x
  lassign $destination iterm kind
  lassign [$iterm getAvgXY] found pin_x pin_y
  set x [um $pin_x]
  set y [um $pin_y]
  set column [column_of $x $y]
  if {$kind eq "partition" || $column eq {} || ![dict exists $trunk_end [lindex $column 0]]} {
    return [channel_path $x $y]
  }
  lassign $column name row
  set column_position [dict get $column_x $name]
  set start_y [lindex [dict get $trunk_end $name] 1]
  return [list [list $column_position $start_y] [list $column_position $row] [list $x $row] [list $x $y]]
}

proc start_net_of {destination} {
  global root_net late_net trunk_end
  lassign $destination iterm kind
  if {$kind eq "partition"} {
    return $root_net
  }
  lassign [$iterm getAvgXY] found pin_x pin_y
  set column [column_of [um $pin_x] [um $pin_y]]
  if {$column ne {} && [dict exists $trunk_end [lindex $column 0]]} {
    return [lindex [dict get $trunk_end [lindex $column 0]] 0]
  }
  return $late_net
}

proc build_chain {destination index extra} {
  set iterm [lindex $destination 0]
  set net [place_stages [destination_points $destination] $extra [start_net_of $destination] chain_$index]
  $iterm disconnect
  $iterm connect $net
}

proc remove_chain {iterm index} {
  global clock_net
  $iterm disconnect
  for {set step 0} {1} {incr step} {
    set buffer [[block] findInst clkbuf_chain_${index}_$step]
    if {$buffer eq "NULL"} {
      break
    }
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}

# The partitions' own trees are about 250 ps deep at SS, so everything else
# must be clocked that much later. With a chain of delay stages for each of
# about 40 destinations, top-route-4 had 400 stages, and two of the top's own
# flops shared no clock buffer but the root. The common part of that delay
# now sits in one shared line of stages after the root, which feeds every
# destination but the partitions. Only the differences between chains are
# left to each chain's own extra stages.
proc build_delay_line {stages} {
  global root_net root_x row_y
  set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set net $root_net
  for {set step 0} {$step < $stages} {incr step} {
    set buffer [odb::dbInst_create [block] $delay_master clkbuf_line_$step]
    $buffer setLocation [dbu [expr {$root_x + 4.0 * ($step + 1)}]] [dbu [dict get $row_y south]]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create [block] clknet_line_$step]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
  }
  return $net
}

# Each destination's arrival plus the latency behind it must meet the latest
# of them. After the first round the shared line takes the delay that every
# destination but the partitions lacks, and stages are then added to the
# early chains over a few rounds.
set extras [lrepeat [llength $destinations] 0]
set stage_delay 27.0

# The center's list copies sit on a shallow branch of its tree, so its list
# outputs reached the list flops of lane 1 95 ps before those flops' clock at
# FF. Flat timing, which derates the lanes' own trees, read -16.5 ps of hold
# there, against -0.5 ps on the timing views (top-route-14). The center is
# balanced 50 ps later than the other destinations, two delay stages at SS.
# Its outputs had at least 103 ps of setup and its inputs 60 ps of hold.
set balance_offsets {u_center 50.0}
proc balance_offset {destination} {
  global balance_offsets
  set name [[[lindex $destination 0] getInst] getName]
  if {[dict exists $balance_offsets $name]} {
    return [dict get $balance_offsets $name]
  }
  return 0.0
}
set late_net $root_net
set line_stages 0

# Trunks, one for each column that holds two or more of the top's own
# destinations, up to the middle of their rows
set trunk_end [dict create]
set column_rows [dict create]
foreach destination $destinations {
  lassign $destination iterm kind
  if {$kind eq "partition"} {
    continue
  }
  lassign [$iterm getAvgXY] found pin_x pin_y
  set column [column_of [um $pin_x] [um $pin_y]]
  if {$column ne {}} {
    dict lappend column_rows [lindex $column 0] [lindex $column 1]
  }
}
foreach name [dict keys $column_rows] {
  set rows [lsort -real [dict get $column_rows $name]]
  if {[llength $rows] < 2} {
    continue
  }
  set trunk_y [lindex $rows [expr {[llength $rows] / 2}]]
  set column_position [dict get $column_x $name]
  set net [place_stages [channel_path $column_position $trunk_y] 0 $root_net trunk_$name]
  dict set trunk_end $name [list $net $trunk_y]
  utl::info FLW 38 "trunk up column $name to y [format %.1f $trunk_y] um for [llength $rows] destinations"
}

for {set round 1} {$round <= 5} {incr round} {
  set index 0
  foreach destination $destinations extra $extras {
    build_chain $destination $index $extra
    incr index
  }
  estimate_parasitics -placement
  upsize_clock_buffers
  estimate_parasitics -placement
  set totals {}
  foreach destination $destinations {
    set latency [latency_behind $destination]
    set iterm [lindex $destination 0]
    set arrival [get_property [sta_pin $iterm] arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      utl::error FLW 28 "no clock arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName] ($arrival)"
    }
    lappend totals [expr {$arrival + $latency - [balance_offset $destination]}]
  }
  set target [tcl::mathfunc::max {*}$totals]
  set spread [expr {$target - [tcl::mathfunc::min {*}$totals]}]
  utl::info FLW 27 "round $round: latest [format %.1f $target] ps, spread [format %.1f $spread] ps"
  if {$round == 5 || $spread < 8.0} {
    break
  }
  if {$round == 1} {
    set partition_totals {}
    set other_totals {}
    foreach destination $destinations total $totals {
      if {[lindex $destination 1] eq "partition"} {
        lappend partition_totals $total
      } else {
        lappend other_totals $total
      }
    }
    if {[llength $partition_totals] > 0 && [llength $other_totals] > 0} {
      set lack [expr {[tcl::mathfunc::max {*}$partition_totals] - [tcl::mathfunc::max {*}$other_totals]}]
      set line_stages [expr {max(0, int(floor($lack / $stage_delay)))}]
    }
  }

  set next {}
  foreach extra $extras total $totals destination $destinations {
    set wanted [expr {$extra + round(($target - $total) / $stage_delay)}]
    if {$round == 1 && [lindex $destination 1] ne "partition"} {
      set wanted [expr {max(0, $wanted - $line_stages)}]
    }
    lappend next $wanted
  }

  # The latest chain keeps no extra stage, so the target does not creep up
  set least [tcl::mathfunc::min {*}$next]
  set next [lmap extra $next {expr {$extra - $least}}]
  set index 0
  foreach destination $destinations {
    remove_chain [lindex $destination 0] $index
    incr index
  }
  set extras $next
  if {$round == 1 && $line_stages > 0} {
    set late_net [build_delay_line $line_stages]
    dict for {name end} $trunk_end {
      set first [[[block] findInst clkbuf_trunk_${name}_0] findITerm A]
      $first disconnect
      $first connect $late_net
    }
    utl::info FLW 32 "shared delay line of $line_stages stages"
  }
}
foreach destination $destinations extra $extras total $totals {
  lassign $destination iterm kind
  utl::info FLW 23 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] ($kind): $extra extra stages, [format %.1f $total] ps"
}

global_connect
detailed_placement
estimate_parasitics -placement
report_stage tree

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

repair_timing -setup -skip_last_gasp
detailed_placement
estimate_parasitics -placement

repair_timing -hold -hold_margin 6 -max_buffer_percent 20
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_stage cts
append_summary cts [list cells_added [expr {[llength [[block] getInsts]] - $cells_before}]]
foreach {corner delay} {slow max fast min typ min slow min} {
  set path [lindex [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1] 0]
  append_summary cts [list ${delay}_slack_${corner}_ps [format %.1f [get_property $path slack]]]
}

foreach clock_name {clk reg_clk} {
  set pins {}
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock_name]] {
    if {[string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend pins $pin
    }
  }
  set figures [clock_pin_figures $pins]
  foreach {name value} $figures {
    append_summary cts [list ${clock_name}_$name $value]
  }
  if {$clock_name eq "clk"} {
    set register_means [list [dict get $figures latency_ss_mean_ps] [dict get $figures latency_ff_mean_ps]]
  }
}

# Gated branches and partitions against the mean of the top's own flops. A
# partition's flops see its pin's arrival plus the insertion delay that its
# view states.
set gate_off 0.0
foreach gate [insts_of_master ICG*] {
  set sinks [sinks_behind [$gate findITerm CLK]]
  set off [expr {[mean_arrival $sinks] - [lindex $register_means 0]}]
  if {abs($off) > abs($gate_off)} {
    set gate_off $off
  }
}
append_summary cts [list gated_off_mean_ss_ps [format %.1f $gate_off]]
foreach partition $partitions {
  foreach inst [insts_of_master $partition] {
    set pin [get_pins [$inst getName]/clk]
    set late [expr {[get_property $pin arrival_max_rise] + [view_insertion $partition]}]
    append_summary cts [list [$inst getName]_insertion_ss_ps [format %.1f $late]]
    append_summary cts [list [$inst getName]_off_mean_ss_ps [format %.1f [expr {$late - [lindex $register_means 0]}]]]
  }
}

# Delay stages of the shared line and of the chains
set delay_stages 0
set delay_area 0.0
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[string match clkbuf_line_* $name] ||
      ([string match clkbuf_chain_* $name] && [[$inst getMaster] getName] eq "BUFx4_ASAP7_75t_L")} {
    incr delay_stages
    set delay_area [expr {$delay_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
  }
}
append_summary cts [list delay_stages $delay_stages delay_stage_area_um2 [format %.2f $delay_area] \
  line_stages $line_stages]
save_stage cts

set report $build_dir/reports/cts.clock.rpt
file delete $report
foreach corner {slow fast typ} {
  report_clock_latency -scenes $corner -digits 1 >> $report
  report_clock_skew -setup -scenes $corner -digits 1 >> $report
  report_clock_skew -hold -scenes $corner -digits 1 >> $report
}
