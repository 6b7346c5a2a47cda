# ============================================================================
# procs.tcl : repeated work shared by the stage scripts
# ============================================================================

source [file dirname [info script]]/utilization.tcl

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

proc block {} {
  return [ord::get_db_block]
}

proc insts_of_master {pattern} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_inst_names $found]
}

proc compare_inst_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

proc bterms_matching {pattern} {
  set found {}
  foreach bterm [[block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend found $bterm
    }
  }
  return $found
}

# Bus bits may be stored with escaped brackets
proc port_bterm {name} {
  set bterm [[block] findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [[block] findBTerm [string map {[ \\[ ] \\]} $name]]
  }
  return $bterm
}

proc port_names {pattern} {
  return [lsort -dictionary [lmap bterm [bterms_matching $pattern] {$bterm getName}]]
}

proc um {dbu} {
  return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Unmatched objects are only warnings in OpenSTA, so the log of the read is
# searched and any such warning stops the run.
proc read_sdc_strict {path} {
  utl::teeStringBegin
  read_sdc $path
  set log [utl::teeStringEnd]
  set unmatched {}
  foreach line [split $log "\n"] {
    if {[regexp {WARNING STA-\d+\].*(not found|no valid objects|matched nothing|no .* matched)} $line]} {
      lappend unmatched $line
    }
  }
  if {[llength $unmatched] > 0} {
    utl::error FLW 1 "[llength $unmatched] constraints in $path match nothing"
  }
}

proc sdc_file {} {
  global level
  return $::env(SDC_DIR)/${level}_func.sdc
}

# ----------------------------------------------------------------------------
# Placement helpers
# ----------------------------------------------------------------------------

proc site_width {} {
  return [um [[[lindex [[block] getRows] 0] getSite] getWidth]]
}

proc row_height {} {
  return [um [[[lindex [[block] getRows] 0] getSite] getHeight]]
}

# Snap a coordinate to the placement grid of the core
proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

proc place_macro_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Nearest track of a layer to a coordinate across its direction
proc on_track {layer_name value axis} {
  set layer [[[block] getTech] findLayer $layer_name]
  set grid [[block] findTrackGrid $layer]
  set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set target [dbu $value]
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $target) < abs($best - $target)} {
      set best $track
    }
  }
  return [um $best]
}

# Spread pins of one group evenly along a segment of an edge
proc place_pin_row {names layer edge from to} {
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set die [[block] getDieArea]
  set step [expr {($to - $from) / $count}]

  # Pins are one track wide and two long, along the layer's direction
  set size {0.024 0.048}
  if {$edge in {east west}} {
    set size {0.048 0.024}
  }
  set index 0
  foreach name $names {
    set position [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      north { set location [list [on_track $layer $position x] [um [$die yMax]]] }
      south { set location [list [on_track $layer $position x] [um [$die yMin]]] }
      east  { set location [list [um [$die xMax]] [on_track $layer $position y]] }
      west  { set location [list [um [$die xMin]] [on_track $layer $position y]] }
    }
    place_pin -pin_name $name -layer $layer -location $location \
      -pin_size $size -force_to_die_boundary -placed_status
    incr index
  }
}

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------

# pdngen pins a strap only where it meets the die edge. The parent drops its
# vias anywhere along the straps, so every strap on the layer becomes a pin.
proc pin_supply_straps {layer_name} {
  foreach net_name {VDD VSS} {
    set net [[block] findNet $net_name]
    set bterm [lindex [$net getBTerms] 0]
    set count 0
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer_name} {
          continue
        }
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin [$wire getTechLayer] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
        $pin setPlacementStatus FIRM
        incr count
      }
    }
    utl::info FLW 7 "$count $layer_name straps pinned on $net_name"
  }
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# DFFHQN and SDFH both drive QN = !D, so the swap keeps the logic as it is.
proc swap_scan_flops {} {
  set scan_enable [[[block] findBTerm scan_en] getNet]
  set count 0
  foreach inst [insts_of_master DFFHQNx*] {
    regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt
    set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create [block] $master $name]
    foreach {pin net} $connections {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr count
  }
  set leftover [llength [insts_of_master DFF*]]
  if {$leftover > 0} {
    utl::error FLW 2 "$leftover flops have no scan twin"
  }
  utl::info FLW 3 "$count flops swapped to scan flops"
}

# Chains run in serpentine order over columns of the core, one clock domain
# to a chain so that shift needs no lockup latch. Every chain inverts at each
# SDFH, which the shift test takes into account.
proc stitch_scan_chains {chains column_width} {
  set domains {}
  foreach inst [insts_of_master SDFH*] {
    if {[string match spare_* [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set column [expr {int([um $x] / $column_width)}]
    set key [expr {$column % 2 ? -$y : $y}]
    dict lappend domains [clock_root $inst] [list $column $key $inst]
  }

  # Every smaller domain gets one chain, the largest gets the rest
  set order [lsort -command [list compare_domain_size $domains] -decreasing [dict keys $domains]]
  set major_chains [expr {$chains - [llength $order] + 1}]
  set chain 0
  set total 0
  foreach domain $order {
    set flops [lsort -integer -index 1 [dict get $domains $domain]]
    set flops [lsort -integer -index 0 $flops]
    set count [expr {$domain eq [lindex $order 0] ? $major_chains : 1}]
    set per_chain [expr {([llength $flops] + $count - 1) / $count}]
    utl::info FLW 9 "[llength $flops] flops of clock $domain on $count chains from $chain"
    for {set index 0} {$index < $count} {incr index} {
      set members [lrange $flops [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]]
      link_chain $chain [lmap entry $members {lindex $entry 2}]
      incr chain
    }
    incr total [llength $flops]
  }
  utl::info FLW 4 "$total scan flops stitched into $chains chains"
}

proc compare_domain_size {domains a b} {
  return [expr {[llength [dict get $domains $a]] - [llength [dict get $domains $b]]}]
}

# Walk from a flop's clock pin back through gates and buffers to its source
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set next "NULL"
    foreach pin {CLK A} {
      set input [$driver findITerm $pin]
      if {$input ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    if {$next eq "NULL"} {
      return [$net getName]
    }
    set net $next
  }
  return [expr {$net eq "NULL" ? "none" : [$net getName]}]
}

proc link_chain {chain members} {
  set members [move_synchronizer_stage_off_end $members]
  set previous [[port_bterm "scan_in\[$chain\]"] getNet]
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create [block] "scan_q_[$inst getId]"]
      [$inst findITerm QN] connect $previous
    }
  }
  set scan_out [port_bterm "scan_out\[$chain\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  remove_dangling_tie $tie_net
}

# A chain must not end on the first stage of a synchronizer
proc move_synchronizer_stage_off_end {members} {
  if {[llength $members] > 1 && [string match *meta* [[lindex $members end] getName]]} {
    set members [linsert [lrange $members 0 end-1] end-1 [lindex $members end]]
  }
  return $members
}

# Remove what drove a port that is now driven elsewhere (tie cell, buffer)
proc remove_dangling_tie {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
    set upstream "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set upstream [$input getNet]
        }
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# One cluster per grid point, each a copy of the mix repeated as often as the
# area share needs. Gates are dont_touch, flops are not because a dont_touch
# flop stops the clock tree builder.
proc insert_spare_cells {area_share pitch mix} {
  set logic_area 0.0
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] eq "CORE"} {
      set logic_area [expr {$logic_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
    }
  }
  set mix_area 0.0
  foreach name $mix {
    set master [[ord::get_db] findMaster $name]
    set mix_area [expr {$mix_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }

  set core [[block] getCoreArea]
  set columns [expr {int(ceil([um [$core dx]] / $pitch))}]
  set rows [expr {int(ceil([um [$core dy]] / $pitch))}]
  set step_x [expr {[um [$core dx]] / $columns}]
  set step_y [expr {[um [$core dy]] / $rows}]
  set points {}
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set x [expr {[um [$core xMin]] + ($column + 0.5) * $step_x}]
      set y [expr {[um [$core yMin]] + ($row + 0.5) * $step_y}]
      if {![on_macro $x $y]} {
        lappend points [list $x $y]
      }
    }
  }
  set clusters [llength $points]
  set copies [expr {max(1, int(ceil($area_share * $logic_area / ($clusters * $mix_area))))}]

  set count 0
  set cluster_index 0
  foreach point $points {
    lassign $point x y
    set cluster "spare_[incr cluster_index]"
    set tie_net [spare_tie $cluster $x $y]
    for {set copy 0} {$copy < $copies} {incr copy} {
      foreach name $mix {
        spare_cell ${cluster}_[incr count] $name $tie_net $x $y
      }
    }
  }
  utl::info FLW 5 [format "%d spare cells in %d clusters of %d mixes, %.1f um2 of %.1f um2 logic" \
    $count $clusters $copies [expr {$count / [llength $mix] * $mix_area}] $logic_area]
}

# Clusters pushed off macros leave gaps, so one more mix goes next to every
# flop still farther than the reach from a spare flop
proc fill_spare_gaps {reach mix} {
  set spares {}
  set flops {}
  foreach inst [insts_of_master SDFH*] {
    lassign [$inst getLocation] x y
    if {[string match spare_* [$inst getName]]} {
      lappend spares [list [um $x] [um $y]]
    } else {
      lappend flops [list [um $x] [um $y]]
    }
  }
  set added 0
  set index 0
  foreach flop $flops {
    lassign $flop fx fy
    set covered 0
    foreach spare $spares {
      lassign $spare sx sy
      if {abs($fx - $sx) + abs($fy - $sy) <= $reach} {
        set covered 1
        break
      }
    }
    if {$covered} {
      continue
    }
    set cluster "spare_gap_[incr added]"
    set tie_net [spare_tie $cluster $fx $fy]
    foreach name $mix {
      spare_cell ${cluster}_[incr index] $name $tie_net $fx $fy
    }
    lappend spares [list $fx $fy]
  }
  utl::info FLW 8 "$added spare clusters added in gaps"
}

proc on_macro {x y} {
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {$x > [um [$box xMin]] && $x < [um [$box xMax]] && $y > [um [$box yMin]] && $y < [um [$box yMax]]} {
        return 1
      }
    }
  }
  return 0
}

# Tie cell whose low output holds every input of one cluster
proc spare_tie {cluster x y} {
  set tie [odb::dbInst_create [block] [[ord::get_db] findMaster [lindex $::spare_tie 0]] ${cluster}_tie]
  set tie_net [odb::dbNet_create [block] ${cluster}_low]
  [$tie findITerm [lindex $::spare_tie 1]] connect $tie_net
  place_spare $tie $x $y
  return $tie_net
}

proc spare_cell {name master_name tie_net x y} {
  set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master_name] $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $tie_net
    }
  }
  if {![string match SDF* $master_name]} {
    $inst setDoNotTouch 1
  }
  place_spare $inst $x $y
}

proc place_spare {inst x y} {
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
}

# Longest distance (Manhattan) from a flop to its nearest spare flop
proc spare_coverage {} {
  set spares {}
  set flops {}
  foreach inst [insts_of_master SDFH*] {
    set box [$inst getBBox]
    set point [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    if {[string match spare_* [$inst getName]]} {
      lappend spares $point
    } else {
      lappend flops $point
    }
  }
  set worst 0.0
  set beyond 0
  foreach flop $flops {
    lassign $flop fx fy
    set nearest 1e9
    foreach spare $spares {
      lassign $spare sx sy
      set nearest [expr {min($nearest, abs($fx - $sx) + abs($fy - $sy))}]
    }
    set worst [expr {max($worst, $nearest)}]
    if {$nearest > 25.0} {
      incr beyond
    }
  }
  return [list spare_flops [llength $spares] spare_distance_max_um [format %.1f $worst] \
    flops_beyond_25um $beyond]
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

proc report_stage {stage} {
  global build_dir
  set report $build_dir/reports/$stage
  file mkdir $build_dir/reports

  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout input_pin net} -digits 1 > $report.paths_max.rpt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout input_pin} -digits 1 > $report.paths_min.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical.rpt

  set summary [open $report.summary.rpt w]
  puts $summary [format "%-24s %s" stage $stage]
  puts $summary [format "%-24s %.1f ps" wns [expr {1e12 * [sta::worst_slack_cmd max]}]]
  puts $summary [format "%-24s %.1f ps" tns [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
  puts $summary [format "%-24s %.1f ps" hold_wns [expr {1e12 * [sta::worst_slack_cmd min]}]]
  foreach {name value} [cell_summary] {
    puts $summary [format "%-24s %s" $name $value]
  }
  close $summary
  utl::info FLW 6 [exec cat $report.summary.rpt]
}

proc append_summary {stage pairs} {
  global build_dir
  set summary [open $build_dir/reports/$stage.summary.rpt a]
  foreach {name value} $pairs {
    puts $summary [format "%-24s %s" $name $value]
  }
  close $summary
}

# Global route on a scratch copy of the placement, for its overflow only
proc report_congestion {stage} {
  global build_dir
  utl::teeStringBegin
  global_route -allow_congestion -congestion_iterations 30 -verbose \
    -congestion_report_file $build_dir/reports/$stage.congestion.rpt
  set log [utl::teeStringEnd]
  set overflow unknown
  foreach line [split $log "\n"] {
    if {[regexp {^Total\s.*\s(\d+)$} [string trim $line] -> total]} {
      set overflow $total
    }
  }
  append_summary $stage [list overflow $overflow]
  set report [open $build_dir/reports/$stage.grt.rpt w]
  puts $report $log
  close $report
}

proc save_layout_image {stage} {
  global build_dir
  save_image -width 1400 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $build_dir/reports/$stage.png
}

proc cell_summary {} {
  set cells 0
  set slvt 0
  set flops 0
  set area 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    incr cells
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
    if {[string match SDF* [$master getName]] || [string match DFF* [$master getName]]} {
      incr flops
    }
  }
  return [list cells $cells flops $flops \
    cell_area_um2 [format %.1f $area] \
    slvt_pct [format %.1f [expr {100.0 * $slvt / max(1, $cells)}]] \
    utilization_pct [format %.1f [measure_utilization]]]
}

proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
}
