# ============================================================================
# check_floorplan.tcl : floorplan and scan targets of a placed level
# ============================================================================

set failures 0

proc result {item ok figure} {
  global failures
  if {!$ok} {
    incr failures
  }
  puts [format "%-5s %-20s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $figure]
}

proc note {item figure} {
  puts [format "%-5s %-20s %s" NOTE $item $figure]
}

# Anything that cannot be read ends the check as a failure
proc give_up {message} {
  puts [format "%-5s %-20s %s" FAIL read $message]
  exit 1
}

if {![info exists ::env(LEVEL)]} {
  give_up "LEVEL names no level"
}
set level     $::env(LEVEL)
set flow_dir  [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "flow"}]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$level"}]

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# Utilization is standard-cell area, taps and spares included, over the rows
# left by macros and halos. The outline is sized for the routed level, which
# adds the clock tree, hold buffers and repair to the placement (lane 49.7%
# placed, 54.0% routed), so the target is judged on the routed database
# alone, within 2 points.
set utilization_target(pfu_lane)   54.0
set utilization_target(pfu_center) 52.0
set utilization_tolerance          2.0

set layer_target(pfu_lane)   M6
set layer_target(pfu_center) M6
set layer_target(pfu_top)    M7

set spare_radius       25.0
set spare_share        3.0
set spare_share_min    2.7
set chain_length_max   1000
set channel_max        12.0
set pin_strip_depth    10.0

set legal_orientations {R0 MY MX R180}

# Pin sides: the first pattern that matches a port gives its edge, and an
# optional half of that edge (upper or lower on west and east, west or east
# half on north and south). A pattern with escaped brackets is braced, so that
# the list keeps its backslashes.
set pin_sides(pfu_lane) {
  list_*       east
  *            north
}
set pin_sides(pfu_center) {
  list0_coord* west:upper
  list2_coord* west:lower
  list1_coord* east:upper
  list3_coord* east:lower
  hmin_*       west
  list_*       west
  *            south
}
set pin_sides(pfu_top) {
  reg_*          north:east
  {scan_in\[7\]}  north:east
  {scan_out\[7\]} north:east
  clk            south
  rst_n          south
  scan_*         south
  test_mode      south
  pix_*          west
  hm_*           west
  lbl_*          east
}

# ----------------------------------------------------------------------------
# Database and settings
# ----------------------------------------------------------------------------

if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
} elseif {[file exists $build_dir/place.odb]} {
  set database $build_dir/place.odb
} else {
  set database $build_dir/gpl.odb
}
if {![file readable $database]} {
  give_up "no placed database at $database"
}
if {[catch {read_db $database} message]} {
  give_up "$database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  give_up "$database holds no block named $level"
}

# The flow's settings are read in an interpreter of their own, so that none
# of them can replace a target above
interp create settings
if {[catch {
  settings eval [list source $flow_dir/lib/outline.tcl]
  settings eval [list source $flow_dir/$level/settings.tcl]
} message]} {
  give_up "flow settings of $level: $message"
}
foreach setting {macro_halo top_layer spare_mix scan_chains} {
  if {![settings eval [list info exists $setting]]} {
    give_up "flow settings of $level have no $setting"
  }
  set flow_$setting [settings eval [list set $setting]]
}

puts "Floorplan check of $level on $database"

set scale [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} {
  return [expr {$value / $::scale}]
}

proc box_list {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlap_area {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set width  [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
  return [expr {$width > 0 && $height > 0 ? $width * $height : 0.0}]
}

# Bus bits are escaped in a netlist whose ports were split
proc find_port {name index} {
  foreach candidate [list "$name\[$index\]" "$name\\\[$index\\\]"] {
    set bterm [$::block findBTerm $candidate]
    if {$bterm ne "NULL"} {
      return $bterm
    }
  }
  return "NULL"
}

proc center_of {box} {
  lassign $box x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

# Edge of a box that a point lies nearest to
proc nearest_edge {box x y} {
  lassign $box x0 y0 x1 y1
  set distances [list west [expr {abs($x - $x0)}] east [expr {abs($x1 - $x)}] \
    south [expr {abs($y - $y0)}] north [expr {abs($y1 - $y)}]]
  set best ""
  foreach {edge distance} $distances {
    if {$best eq "" || $distance < $best_distance} {
      set best $edge
      set best_distance $distance
    }
  }
  return $best
}

set die [box_list [$block getDieArea]]
set core [box_list [$block getCoreArea]]

set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {![$master isFiller]} {
    lappend cells $inst
  }
}
set memories {}
foreach inst $macros {
  if {[string match fake* [[$inst getMaster] getName]]} {
    lappend memories $inst
  }
}

# ----------------------------------------------------------------------------
# Bad-input demonstration
# ----------------------------------------------------------------------------

# CHECK_BREAK damages the loaded copy only, never the file, so that a run can
# show the check failing on a turned memory or a pin on the wrong edge

if {[info exists ::env(CHECK_BREAK)]} {
  switch $::env(CHECK_BREAK) {
    macro_r90 {
      set victim [lindex $macros 0]
      set status [$victim getPlacementStatus]
      $victim setPlacementStatus PLACED
      $victim setOrient R90
      $victim setPlacementStatus $status
      note break "[$victim getName] turned to R90 in the loaded copy"
    }
    pin_side {
      set pattern [lindex $pin_sides($level) 0]
      set victim [lindex [lsearch -all -inline -glob [lmap bterm [$block getBTerms] {$bterm getName}] $pattern] 0]
      set bpin [lindex [[$block findBTerm $victim] getBPins] 0]
      set shape [lindex [$bpin getBoxes] 0]
      set layer [$shape getTechLayer]
      set width [expr {[$shape xMax] - [$shape xMin]}]
      set height [expr {[$shape yMax] - [$shape yMin]}]
      set corner [$block getDieArea]
      odb::dbBox_destroy $shape
      odb::dbBox_create $bpin $layer [$corner xMin] [$corner yMin] \
        [expr {[$corner xMin] + $width}] [expr {[$corner yMin] + $height}]
      note break "$victim moved to the south-west corner in the loaded copy"
    }
    default {
      give_up "unknown CHECK_BREAK $::env(CHECK_BREAK)"
    }
  }
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

lassign $die x0 y0 x1 y1
set die_width [expr {$x1 - $x0}]
set die_height [expr {$y1 - $y0}]

if {$level eq "pfu_top"} {
  set ratio [expr {$die_width / $die_height}]
  result outline [expr {abs($ratio - 2.0) < 0.01}] \
    [format "%.3f x %.3f um, ratio %.3f (target 2:1)" $die_width $die_height $ratio]
} else {
  note outline [format "%.3f x %.3f um" $die_width $die_height]
}

set row_area 0.0
foreach row [$block getRows] {
  lassign [box_list [$row getBBox]] rx0 ry0 rx1 ry1
  set row_area [expr {$row_area + ($rx1 - $rx0) * ($ry1 - $ry0)}]
}
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $cell_area / max($row_area, 1e-9)}]
if {[info exists utilization_target($level)] && ![string match *final.odb $database]} {
  note utilization [format "%.1f%% (%.0f um2 of %.0f um2 rows, placed; the target of %.0f%% applies once routed)" \
    $utilization $cell_area $row_area $utilization_target($level)]
} elseif {[info exists utilization_target($level)]} {
  set target $utilization_target($level)
  result utilization [expr {abs($utilization - $target) <= $utilization_tolerance}] \
    [format "%.1f%% (%.0f um2 of %.0f um2 rows, target %.0f +/- %.0f)" \
      $utilization $cell_area $row_area $target $utilization_tolerance]
} else {
  note utilization [format "%.1f%% (%.0f um2 of %.0f um2 rows, no target)" \
    $utilization $cell_area $row_area]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set wrong {}
foreach inst $macros {
  if {[$inst getOrient] ni $legal_orientations || ![$inst isPlaced]} {
    lappend wrong "[$inst getName] [$inst getOrient] [$inst getPlacementStatus]"
  }
}
result orientation [expr {[llength $wrong] == 0}] \
  [expr {[llength $wrong] ? [join $wrong ", "] : "[llength $macros] macros placed in $legal_orientations"}]

# No row may reach into a memory or its halo, and once the cells are
# legalized no cell may sit there. Global placement still spreads cells over
# halos, so an unlegalized database is judged by its rows alone.
set row_heights {}
foreach row [$block getRows] {
  dict set row_heights [lindex [$row getOrigin] 1] 1
}
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set site_phase [expr {[lindex [$first_row getOrigin] 0] % $site_width}]
set legalized 1
foreach cell $cells {
  lassign [$cell getLocation] cx cy
  if {![dict exists $row_heights $cy] || $cx % $site_width != $site_phase} {
    set legalized 0
    break
  }
}

lassign $flow_macro_halo halo_x halo_y
set crowded {}
foreach inst $memories {
  lassign [box_list [$inst getBBox]] mx0 my0 mx1 my1
  set keep_out [list [expr {$mx0 - $halo_x + 0.001}] [expr {$my0 - $halo_y + 0.001}] \
    [expr {$mx1 + $halo_x - 0.001}] [expr {$my1 + $halo_y - 0.001}]]
  set rows 0
  foreach row [$block getRows] {
    if {[overlap_area $keep_out [box_list [$row getBBox]]] > 0} {
      incr rows
    }
  }
  set intruders 0
  if {$legalized} {
    foreach cell $cells {
      if {[overlap_area $keep_out [box_list [$cell getBBox]]] > 0} {
        incr intruders
      }
    }
  }
  if {$rows + $intruders > 0} {
    lappend crowded "[$inst getName] ($rows rows, $intruders cells)"
  }
}
set judged [expr {$legalized ? "rows and cells" : "rows only, cells not legalized yet"}]
result keep_out [expr {[llength $crowded] == 0}] \
  [expr {[llength $crowded] ? [join $crowded ", "] \
    : "[llength $memories] memories clear by $halo_x x $halo_y um ($judged)"}]

# A memory faces logic when the strip beyond its pin edge is mostly rows
set blind {}
set facing {}
foreach inst $memories {
  set box [box_list [$inst getBBox]]
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set pin_box [$iterm getBBox]
    lappend xs [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    lappend ys [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  }
  set mean_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set mean_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set edge [nearest_edge $box $mean_x $mean_y]
  lassign $box mx0 my0 mx1 my1
  set depth $pin_strip_depth
  switch $edge {
    west  { set strip [list [expr {$mx0 - $halo_x - $depth}] $my0 [expr {$mx0 - $halo_x}] $my1] }
    east  { set strip [list [expr {$mx1 + $halo_x}] $my0 [expr {$mx1 + $halo_x + $depth}] $my1] }
    south { set strip [list $mx0 [expr {$my0 - $halo_y - $depth}] $mx1 [expr {$my0 - $halo_y}]] }
    north { set strip [list $mx0 [expr {$my1 + $halo_y}] $mx1 [expr {$my1 + $halo_y + $depth}]] }
  }
  set strip_area [overlap_area $strip $strip]
  set covered 0.0
  foreach row [$block getRows] {
    set covered [expr {$covered + [overlap_area $strip [box_list [$row getBBox]]]}]
  }
  set share [expr {$covered / $strip_area}]
  if {$share < 0.5} {
    lappend blind [format "%s %s pins face %.0f%% rows" [$inst getName] $edge [expr {100 * $share}]]
  } else {
    lappend facing "[$inst getName] $edge"
  }
}
result pin_edge [expr {[llength $blind] == 0}] \
  [expr {[llength $blind] ? [join $blind ", "] : "pins face logic: [join $facing {, }]"}]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set wanted ""
  foreach {pattern side} $pin_sides($level) {
    if {[string match $pattern $name]} {
      set wanted $side
      break
    }
  }
  if {$wanted eq ""} {
    continue
  }
  incr counted
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    lappend misplaced "$name unplaced"
    continue
  }
  lassign [center_of [box_list [[lindex $bpins 0] getBBox]]] px py
  set edge [nearest_edge $die $px $py]
  lassign [split $wanted :] wanted_edge wanted_half
  set half ""
  if {$edge in {west east}} {
    set half [expr {$py > ($y0 + $y1) / 2 ? "upper" : "lower"}]
  } else {
    set half [expr {$px > ($x0 + $x1) / 2 ? "east" : "west"}]
  }
  if {$edge ne $wanted_edge || ($wanted_half ne "" && $half ne $wanted_half)} {
    lappend misplaced "$name on $edge $half, wanted $wanted"
  }
}
result pin_sides [expr {[llength $misplaced] == 0 && $counted > 0}] \
  [expr {[llength $misplaced] ? "[llength $misplaced] of $counted: [join [lrange $misplaced 0 4] {, }]" \
    : "$counted pins on their edges"}]

# ----------------------------------------------------------------------------
# Partitions at the top
# ----------------------------------------------------------------------------

# List pins of each lane face the center, and those of the center face the
# lane they feed
proc pin_side_toward {inst pattern other} {
  set xs {}
  foreach iterm [$inst getITerms] {
    if {[string match $pattern [[$iterm getMTerm] getName]]} {
      lappend xs [lindex [center_of [box_list [$iterm getBBox]]] 0]
    }
  }
  if {[llength $xs] == 0} {
    return "no $pattern pins"
  }
  set pins_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set inst_x [lindex [center_of [box_list [$inst getBBox]]] 0]
  set other_x [lindex [center_of [box_list [$other getBBox]]] 0]
  if {($pins_x - $inst_x) * ($other_x - $inst_x) > 0} {
    return ""
  }
  return "[$inst getName] $pattern pins face away from [$other getName]"
}

if {$level eq "pfu_top"} {
  set center [$block findInst u_center]
  if {$center eq "NULL"} {
    give_up "no instance u_center"
  }
  set turned {}
  for {set lane 0} {$lane < 4} {incr lane} {
    set inst [$block findInst u_lane$lane]
    if {$inst eq "NULL"} {
      give_up "no instance u_lane$lane"
    }
    lappend turned [pin_side_toward $inst list_coord* $center]
    lappend turned [pin_side_toward $center list${lane}_coord* $inst]
  }
  set turned [lsearch -all -inline -not $turned ""]
  result list_edges [expr {[llength $turned] == 0}] \
    [expr {[llength $turned] ? [join $turned ", "] : "every list edge faces its partner"}]

  # Plain channels: gaps between partitions, and between a partition and
  # the north or south die edge. The memories stand in the east column,
  # whose logic makes it no plain channel.
  set partitions {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] in {pfu_lane pfu_center}} {
      lappend partitions $inst
    }
  }
  set boxes [lmap inst $partitions {box_list [$inst getBBox]}]
  set widest 0.0
  set where ""
  foreach a $boxes {
    lassign $a ax0 ay0 ax1 ay1
    foreach gap [list [expr {$ay0 - $y0}] [expr {$y1 - $ay1}]] {
      set blocked 0
      foreach b $boxes {
        lassign $b bx0 by0 bx1 by1
        if {$b ne $a && $bx0 < $ax1 && $bx1 > $ax0} {
          set blocked 1
        }
      }
      if {!$blocked && $gap > $widest} {
        set widest $gap
        set where "die edge"
      }
    }
    foreach b $boxes {
      lassign $b bx0 by0 bx1 by1
      if {$b eq $a} {
        continue
      }
      if {$by0 < $ay1 && $by1 > $ay0 && $bx0 >= $ax1} {
        set gap [expr {$bx0 - $ax1}]
      } elseif {$bx0 < $ax1 && $bx1 > $ax0 && $by0 >= $ay1} {
        set gap [expr {$by0 - $ay1}]
      } else {
        continue
      }
      if {$gap > $widest && $gap < 40.0} {
        set widest $gap
        set where "partitions"
      }
    }
  }
  result channels [expr {$widest <= $channel_max + 1e-6}] \
    [format "widest %.2f um between %s (at most %.0f)" $widest $where $channel_max]
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set tech [[ord::get_db] getTech]
set target $layer_target($level)
set target_level [[$tech findLayer $target] getRoutingLevel]

set database_layer [$block getMaxRoutingLayer]
set database_name [expr {$database_layer > 0 ? [[$tech findRoutingLayer $database_layer] getName] : "unset"}]
result routing_setting [expr {$flow_top_layer eq $target && ($database_layer <= 0 || $database_layer == $target_level)}] \
  "flow top_layer $flow_top_layer, database $database_name (target $target)"

set above {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $target_level} {
        lappend above "pin [$bterm getName] on [$layer getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $target_level} {
        lappend above "[$net getName] strap on [$layer getName]"
      }
    }
  }
}
set above [lsort -unique $above]
result routing_layers [expr {[llength $above] == 0}] \
  [expr {[llength $above] ? [join [lrange $above 0 4] ", "] : "no pin or supply shape above $target"}]

# The SoC keeps a third of the M7 tracks over the unit for its own buses
if {$level eq "pfu_top"} {
  set m7 [$tech findLayer M7]
  set grid [$block findTrackGrid $m7]
  if {$grid eq "NULL"} {
    give_up "no M7 track grid"
  }
  set obstructions {}
  foreach obstruction [$block getObstructions] {
    set shape [$obstruction getBBox]
    if {[$shape getTechLayer] eq $m7} {
      lappend obstructions [box_list $shape]
    }
  }
  set vertical [expr {[$m7 getDirection] eq "VERTICAL"}]
  set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
  set span [expr {$vertical ? $die_height : $die_width}]
  set blocked 0
  foreach track $tracks {
    set position [um $track]
    set covered 0.0
    foreach shape $obstructions {
      lassign $shape ox0 oy0 ox1 oy1
      if {$vertical && $ox0 <= $position && $position <= $ox1} {
        set covered [expr {$covered + min($oy1, $y1) - max($oy0, $y0)}]
      } elseif {!$vertical && $oy0 <= $position && $position <= $oy1} {
        set covered [expr {$covered + min($ox1, $x1) - max($ox0, $x0)}]
      }
    }
    if {$covered >= 0.99 * $span} {
      incr blocked
    }
  }
  set total [llength $tracks]
  result m7_reservation [expr {$total > 0 && $blocked >= $total / 3}] \
    [format "%d of %d M7 tracks blocked over the die (%.1f%%, at least a third)" \
      $blocked $total [expr {100.0 * $blocked / max($total, 1)}]]
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

proc is_flop {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match DFF* $name] || [string match SDF* $name] || [string match ASYNC_DFF* $name]}]
}

set flops {}
set spare_flops {}
set spare_area 0.0
set logic_area 0.0
array set cluster_masters {}
foreach inst $cells {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set spare [string match spare_* [$inst getName]]
  if {$spare} {
    if {[$master getName] in $flow_spare_mix} {
      set spare_area [expr {$spare_area + $area}]
      set cluster [regsub {_\d+$} [$inst getName] ""]
      lappend cluster_masters($cluster) [$master getName]
    }
  } elseif {[$master getType] eq "CORE"} {
    set logic_area [expr {$logic_area + $area}]
  }
  if {[is_flop $inst]} {
    if {$spare} {
      lappend spare_flops [center_of [box_list [$inst getBBox]]]
    } else {
      lappend flops $inst
    }
  }
}

# Spares are 3% of the logic area when they are inserted. Repair grows the
# logic by up to a tenth afterwards, and every cluster holds whole copies of
# the mix, so the share may lie from 2.7% up to 3% plus one mix per cluster.
set mix_area 0.0
foreach name $flow_spare_mix {
  set master [[ord::get_db] findMaster $name]
  set mix_area [expr {$mix_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set share [expr {100.0 * $spare_area / max($logic_area, 1e-9)}]
set share_max [expr {$spare_share + 100.0 * [array size cluster_masters] * $mix_area / max($logic_area, 1e-9)}]
result spare_area [expr {$share >= $spare_share_min && $share <= $share_max}] \
  [format "%.2f%% of logic area (%.1f um2, from %.1f to %.2f%%)" $share $spare_area $spare_share_min $share_max]

set incomplete {}
foreach cluster [array names cluster_masters] {
  foreach wanted [lsort -unique $flow_spare_mix] {
    if {$wanted ni $cluster_masters($cluster)} {
      lappend incomplete "$cluster lacks $wanted"
    }
  }
}
result spare_mix [expr {[array size cluster_masters] > 0 && [llength $incomplete] == 0}] \
  [expr {[llength $incomplete] ? [join [lrange $incomplete 0 4] ", "] \
    : "[array size cluster_masters] clusters, each with [llength [lsort -unique $flow_spare_mix]] kinds of cell"}]

set farthest 0.0
set lonely {}
foreach inst $flops {
  lassign [center_of [box_list [$inst getBBox]]] fx fy
  set nearest 1e9
  foreach spot $spare_flops {
    lassign $spot sx sy
    set distance [expr {hypot($fx - $sx, $fy - $sy)}]
    if {$distance < $nearest} {
      set nearest $distance
    }
  }
  set farthest [expr {max($farthest, $nearest)}]
  if {$nearest > $spare_radius} {
    lappend lonely [$inst getName]
  }
}
if {[llength $spare_flops] == 0} {
  set farthest inf
}
result spare_reach [expr {[llength $flops] > 0 && [llength $lonely] == 0}] \
  [format "%d of %d flops beyond %.0f um of a spare flop, farthest %.1f um%s" \
    [llength $lonely] [llength $flops] $spare_radius $farthest \
    [expr {[llength $lonely] ? " ([join [lrange $lonely 0 2] {, }])" : ""}]]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set plain [lsearch -all -inline -not -glob [lmap inst $flops {[$inst getMaster] getName}] SDF*]
result scan_flops [expr {[llength $plain] == 0}] \
  "[llength $plain] of [llength $flops] flops without a scan twin [lsort -unique $plain]"

# Root clock port of a register, followed back through buffers, inverters
# and clock gates
proc clock_root {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64 && $iterm ne "NULL"} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return "none"
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return "none"
    }
    set source [$driver getInst]
    set iterm [$source findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$source findITerm A]
    }
  }
  return "none"
}

# A chain ends where its net reaches the scan_out port, directly or through
# the port buffers of the flow
proc reaches_port {net port {depth 0}} {
  if {$net eq [$port getNet]} {
    return 1
  }
  if {$depth >= 24} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_port [$output getNet] $port [expr {$depth + 1}]]} {
        return 1
      }
    }
  }
  return 0
}

# Next flop of a chain, on the net itself or behind repair buffers
proc next_scan_flop {net {depth 0}} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  # Hold repair on a scan path can string a dozen buffers (center: more
  # than 6 between two list registers)
  if {$depth >= 24} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set found [next_scan_flop [$output getNet] [expr {$depth + 1}]]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return ""
}

# Chains are followed from each scan_in port through SI and QN
set chains {}
set stitched 0
foreach inst $flops {
  set si [$inst findITerm SI]
  if {$si ne "NULL" && [$si getNet] ne "NULL"} {
    incr stitched
  }
}
if {$stitched == 0} {
  note scan_chains "not stitched in this database, so only scan flops were checked"
} else {
  set own_chains $flow_scan_chains
  set problems {}
  set lengths {}
  set visited [dict create]
  for {set chain 0} {$chain < $own_chains} {incr chain} {
    set port [find_port scan_in $chain]
    set out_port [find_port scan_out $chain]
    if {$port eq "NULL" || $out_port eq "NULL"} {
      lappend problems "no scan ports for chain $chain"
      continue
    }
    set net [$port getNet]
    set length 0
    set roots {}
    set last ""
    while {$net ne "NULL" && ![reaches_port $net $out_port]} {
      set next [next_scan_flop $net]
      if {$next eq "" || [dict exists $visited [$next getName]]} {
        lappend problems "chain $chain breaks after $length flops"
        break
      }
      dict set visited [$next getName] $chain
      lappend roots [clock_root $next]
      set last [$next getName]
      incr length
      set net [[$next findITerm QN] getNet]
    }
    lappend lengths $length
    if {$length > $chain_length_max} {
      lappend problems "chain $chain holds $length flops"
    }
    if {[llength [lsort -unique $roots]] > 1} {
      lappend problems "chain $chain mixes clocks [lsort -unique $roots]"
    }
    if {"reg_clk" in $roots && $chain != 7} {
      lappend problems "reg_clk flops on chain $chain, where the constraints expect chain 7"
    }
    if {[string match *meta* $last]} {
      lappend problems "chain $chain ends on synchronizer stage $last"
    }
  }
  set missing [expr {[llength $flops] - [dict size $visited]}]
  if {$missing > 0} {
    lappend problems "$missing flops on no chain"
  }
  result scan_chains [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 4] ", "] \
      : "$own_chains chains of [join $lengths /] flops, each on one clock"}]
}

puts [expr {$failures ? "FLOORPLAN CHECK FAIL ($failures items)" : "FLOORPLAN CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]
