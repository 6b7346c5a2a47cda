# ============================================================================
# eco.tcl : pfu_top B0 change on spare cells of the A0 database
# ============================================================================

set flow_dir  $::env(FLOW_DIR)
set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set a0_dir    $::env(ECO_A0_DIR)

source $flow_dir/lib/platform.tcl
source $flow_dir/lib/procs.tcl
source $flow_dir/lib/outline.tcl
source $flow_dir/lib/corners.tcl
source $flow_dir/$level/settings.tcl
source $flow_dir/$level/routing.tcl
source $flow_dir/lib/eco.tcl

set_thread_count $route_threads
suppress_message STA 1212
suppress_message STA 1140
file mkdir $build_dir/eco $build_dir/reports

# The database holds A0's lane abstract, which B0's must equal
foreach partition $partitions {
  if {![eco::same_file $::env(BUILD_ROOT)/$partition/$partition.lef $a0_dir/../$partition/$partition.lef]} {
    error "ECO: the B0 abstract of $partition differs from A0's"
  }
}

read_db $a0_dir/final.odb
set place_vt [eco::used_vt $place_vt]
load_corners {slow fast}
set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# Functional difference
# ----------------------------------------------------------------------------

expr {srand(1)}
eco::read_database_netlist a0
eco::write_blif_copy $build_dir/synth.v $build_dir/eco/b0.blif $build_dir/eco/blif.log
eco::read_blif_netlist b0 $build_dir/eco/b0.blif

set renamed [eco::match_registers a0 b0]
lassign [eco::compare_endpoints a0 b0] changed added lost
utl::info FLW 42 "[llength $renamed] registers renamed, [llength $changed] endpoints changed, [llength $added] added, [llength $lost] lost"
if {[llength $lost] > 0} {
  error "ECO: registers lost: $lost"
}

# LIST_FULL is a new flop, read through bit 7 of the read data.
# PIX_FRAMING also takes the first beat's tlast in the claim cycle.
set expected {response_data[7]_reg/D u_regs.status[1]_reg/D}
eco::expect_changes $changed $expected
foreach key $expected {
  if {$key ni $changed} {
    error "ECO: no change found at $key"
  }
}
eco::expect_changes $added {u_regs.list_full_reg/D}
set list_full_keys [concat [lsearch -all -inline -exact $changed {response_data[7]_reg/D}] $added]
set changed [concat $changed $added]

# A0's parasitics come ahead of the constraints, as in sign-off, because
# the port budgets count from the register nearest the mean clock arrival.
# The B0 figures below keep that register, since the patch leaves the clock
# tree as it is.
foreach corner {slow fast} {
  read_spef -corner $corner $a0_dir/final.spef
}
read_sdc_strict [sdc_file]
set slacks_a0 [eco::endpoint_slacks $changed]

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

eco::index_signatures a0 [eco::signal_nets]

# The new flop goes by the cones of LIST_FULL alone, because the framing
# term reads flops of the west column.
eco::cut_cones a0 b0 $list_full_keys
eco::choose_cuts
set flop_point [eco::patch_center]

set gates [eco::make_patch a0 b0 $changed $build_dir/eco]

set pins_a0 {}
foreach net [[ord::get_db_block] getNets] {
  dict set pins_a0 [$net getName] [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]
}

set eco::touched {}
eco::free_spares
dict for {register clock} [eco::new_registers b0 $added] {
  eco::add_flop $register $clock $flop_point
}
eco::write_rows $build_dir/reports/eco.flops.csv \
  {register spare clock_leaf chain place length_a0 length_b0 after before} \
  [lmap flop $eco::flops {dict values $flop}]

# ----------------------------------------------------------------------------
# Spares under A0 wiring
# ----------------------------------------------------------------------------

# A spare in use is wired on M1 and M2, so every A0 net with M1 or M2 wiring
# over it is routed again (eco::route_changed). Run top-b0-eco-9 released
# 255 nets that way, within 0.1 um of the spares, and one of them, rerouted
# beside a lane's scan-out net, cost that port path 8.9 ps of the 9.9 ps it
# had in A0. Its only M2 near the spare was a jog 36 nm above the spare's
# row. Only nets over a spare's own outline are released here, and in a
# repeater chain such a spare costs four more, as much as a hop of 42 um
# instead of 30 um. The patch's own gates still take the nearest spare of
# their kind, to stay beside the registers that they read.
set release_margin_um 0.0

# Tie nets, the spares' own among them, lie over the spares and carry no
# timing
proc tie_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc covered_spares {margin_um bin_um} {
  set margin [dbu $margin_um]
  set bin [dbu $bin_um]
  set bins {}
  foreach master [array names eco::free] {
    foreach inst $eco::free($master) {
      set box [$inst getBBox]
      set area [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
      lassign $area x1 y1 x2 y2
      for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
        for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
          dict lappend bins $bx,$by [list $inst $area]
        }
      }
    }
  }

  set covered {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [tie_net $net]} {
      continue
    }
    foreach shape [eco::wire_shapes $wire] {
      lassign $shape layer sx1 sy1 sx2 sy2
      if {$layer ni {M1 M2}} {
        continue
      }
      for {set bx [expr {$sx1 / $bin}]} {$bx <= $sx2 / $bin} {incr bx} {
        for {set by [expr {$sy1 / $bin}]} {$by <= $sy2 / $bin} {incr by} {
          if {![dict exists $bins $bx,$by]} {
            continue
          }
          foreach entry [dict get $bins $bx,$by] {
            lassign $entry inst area
            lassign $area x1 y1 x2 y2
            if {$sx1 < $x2 && $sx2 > $x1 && $sy1 < $y2 && $sy2 > $y1} {
              dict set covered $inst 1
            }
          }
        }
      }
    }
  }
  return $covered
}

set covered [covered_spares $release_margin_um 5.0]
set covered_cost 4.0
utl::info FLW 56 "[dict size $covered] free spares lie under A0 wiring on M1 or M2"
set spares [eco::implement_patch $gates]

# ----------------------------------------------------------------------------
# Repeaters
# ----------------------------------------------------------------------------

# The patch reads A0 registers in the center column and writes in the east
# column, and its first routing drove spares over up to 130 um of new wire:
# 748 ps of slew at a NAND input, and 580 ps on every pin of list_count[0],
# whose flop then drove the new branch besides its A0 loads (top-b0-signoff-1).
# Each signal net whose new loads lie more than 40 um from its driver
# reaches them through a chain of an even number of spare inverters, so
# that the A0 driver sees one inverter input close by. One pair at a third
# and two thirds of up to 127 um, each taken nearest its point, left hops
# of up to 210 um, 545 ps of slew, and the read of bit 7 35 ps short of
# setup (top-b0-trial-3), because no spare lies inside the partitions. The
# chain is therefore searched over the free spares with hops of about 30 um.
# The cheapest chain of an even number of free spare inverters from the
# driver to the far loads. A hop costs the fourth power of its length over
# the stage length, so that a hop across a partition, where no spare lies,
# costs more than the way round it, and each inverter costs one more, an
# INVx1 two.
# Wire length between two points, with the way round a partition that lies
# across the straight path between them, since no top wire crosses one
set partition_boxes {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $partitions} {
    set box [$inst getBBox]
    lappend partition_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc wire_distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  set length [eco::distance $a $b]
  foreach box $::partition_boxes {
    lassign $box x1 y1 x2 y2
    if {min($ax, $bx) <= $x1 && max($ax, $bx) >= $x2 && min($ay, $by) > $y1 && max($ay, $by) < $y2} {
      set length [expr {$length + 2 * min(min($ay, $by) - $y1, $y2 - max($ay, $by))}]
    }
    if {min($ay, $by) <= $y1 && max($ay, $by) >= $y2 && min($ax, $bx) > $x1 && max($ax, $bx) < $x2} {
      set length [expr {$length + 2 * min(min($ax, $bx) - $x1, $x2 - max($ax, $bx))}]
    }
  }
  return $length
}

# With WIDEN above 0, only spares whose way from the driver to the far loads
# is at most WIDEN times three times the direct distance, or that plus
# 120 um, take part, and no chain, or one that costs more than MAX_COST, is
# an empty result.
proc chain_spares {source target stage_um widen {max_cost 0}} {
  set stage [dbu $stage_um]
  set direct [eco::distance $source $target]
  set reach [expr {$widen * max(3 * $direct, $direct + 4 * $stage)}]
  set nodes {}
  foreach master {INVx2_ASAP7_75t_L INVx1_ASAP7_75t_L} {
    if {[info exists eco::free($master)]} {
      foreach inst $eco::free($master) {
        set point [eco::center $inst]
        if {$widen > 0 && [eco::distance $source $point] + [eco::distance $point $target] > $reach} {
          continue
        }
        set weight [expr {$master eq "INVx1_ASAP7_75t_L" ? 2.0 : 1.0}]
        if {[dict exists $::covered $inst]} {
          set weight [expr {$weight + $::covered_cost}]
        }
        lappend nodes [list $inst $master $point $weight]
      }
    }
  }
  set count [llength $nodes]
  # A state is a node and the parity of the inverters up to it
  set tentative [dict create source,0 0.0]
  set from {}
  set done {}
  set goal ""
  while {[dict size $tentative] > 0} {
    set key ""
    dict for {candidate candidate_cost} $tentative {
      if {$key eq "" || $candidate_cost < $cost} {
        set key $candidate
        set cost $candidate_cost
      }
    }
    dict unset tentative $key
    if {$goal ne "" && $cost >= [lindex $goal 0]} {
      break
    }
    dict set done $key 1
    lassign [split $key ,] node parity
    set point [expr {$node eq "source" ? $source : [lindex $nodes $node 2]}]
    if {$node ne "source" && $parity == 0} {
      set final [expr {$cost + pow(double([wire_distance $point $target]) / $stage, 4)}]
      if {$goal eq "" || $final < [lindex $goal 0]} {
        set goal [list $final $node]
      }
    }
    set next_parity [expr {1 - $parity}]

    # Spares already on the way to this state, which a chain cannot take twice
    set behind [dict create $node 1]
    set back $key
    while {[dict exists $from $back]} {
      lassign [dict get $from $back] back_node back_parity
      dict set behind $back_node 1
      set back $back_node,$back_parity
    }

    for {set next 0} {$next < $count} {incr next} {
      set next_key $next,$next_parity
      if {[dict exists $behind $next] || [dict exists $done $next_key]} {
        continue
      }
      set hop [wire_distance $point [lindex $nodes $next 2]]
      if {$hop > 4 * $stage} {
        continue
      }
      set next_cost [expr {$cost + pow(double($hop) / $stage, 4) + [lindex $nodes $next 3]}]
      if {![dict exists $tentative $next_key] || $next_cost < [dict get $tentative $next_key]} {
        dict set tentative $next_key $next_cost
        dict set from $next_key [list $node $parity]
      }
    }
  }
  if {($goal eq "" || ($max_cost > 0 && [lindex $goal 0] > $max_cost)) && $widen > 0} {
    return {}
  }
  if {$goal eq ""} {
    error "ECO: no chain of spare inverters reaches the far loads"
  }
  set chain {}
  set key [lindex $goal 1],0
  while {1} {
    lassign [split $key ,] node parity
    if {$node eq "source"} {
      break
    }
    set chain [linsert $chain 0 [lindex $nodes $node]]
    lassign [dict get $from $key] previous previous_parity
    set key $previous,$previous_parity
  }
  if {[llength [lsort -unique [lmap entry $chain {lindex $entry 0}]]] != [llength $chain]} {
    if {$widen > 0} {
      return {}
    }
    error "ECO: a chain of spare inverters takes one spare twice"
  }
  set inverters {}
  foreach entry $chain {
    lassign $entry inst master
    set position [lsearch -exact $eco::free($master) $inst]
    set eco::free($master) [lreplace $eco::free($master) $position $position]
    lappend inverters $inst
  }
  return $inverters
}

# A chain is searched near the direct way first, with the bound doubled
# once. Unbounded, a 45 um branch in the north channel, whose nearby
# inverters were in use, went round a lane through 18 inverters and put
# spares in use among the egress flops, where the router then found no
# access to a flop's SI pin (DRT-1231). A branch of up to DIRECT_UM takes a
# chain only where it costs less than the direct wire and two inverters, and
# is otherwise wired without one.
proc repeat_long_wires {pins_a0 limit_um stage_um direct_um} {
  set limit [dbu $limit_um]
  set chains {}
  set index 0
  foreach net [dict values $eco::touched] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }
    set driver_point ""
    set scan_or_clock 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] in {CLK SE}} {
        set scan_or_clock 1
      }
      if {[$iterm isOutputSignal]} {
        set driver_point [eco::center [$iterm getInst]]
      }
    }
    if {$scan_or_clock || $driver_point eq ""} {
      continue
    }
    set old_pins {}
    if {[dict exists $pins_a0 [$net getName]]} {
      set old_pins [dict get $pins_a0 [$net getName]]
    }
    set far {}
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && $name ni $old_pins \
          && [eco::distance [eco::center [$iterm getInst]] $driver_point] > $limit} {
        lappend far $iterm
      }
    }
    if {[llength $far] == 0} {
      continue
    }
    set target [eco::centroid [lmap iterm $far {eco::center [$iterm getInst]}]]
    set length_um [expr {[wire_distance $driver_point $target] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    if {$length_um <= $direct_um} {
      set direct_cost [expr {pow($length_um / $stage_um, 4) + 4.0}]
      set inverters [chain_spares $driver_point $target $stage_um 2 $direct_cost]
      if {$inverters eq ""} {
        lappend chains [list [$net getName] [llength $far] [format %.1f $length_um] 0 ""]
        continue
      }
    } else {
      set inverters [chain_spares $driver_point $target $stage_um 1]
      if {$inverters eq ""} {
        set inverters [chain_spares $driver_point $target $stage_um 2]
      }
      if {$inverters eq ""} {
        set inverters [chain_spares $driver_point $target $stage_um 0]
      }
    }
    set stages [llength $inverters]

    incr index
    set input_net $net
    set chain_nets {}
    foreach inverter $inverters {
      set output_net [eco::new_net eco_repeat_${index}_[expr {[llength $chain_nets] + 1}]]
      lappend chain_nets $output_net
      eco::connect_pin [$inverter findITerm A] $input_net
      eco::connect_pin [$inverter findITerm Y] $output_net
      lappend eco::used [list [$inverter getName] [[$inverter getMaster] getName] [$output_net getName]]
      set input_net $output_net
    }
    foreach iterm $far {
      eco::connect_pin $iterm $input_net
    }
    lappend chains [list [$net getName] [llength $far] [format %.1f $length_um] $stages \
      [join [lmap inverter $inverters {$inverter getName}] " "]]
  }
  return $chains
}

set repeaters [repeat_long_wires $pins_a0 40.0 30.0 60.0]
eco::write_rows $build_dir/reports/eco.repeaters.csv {net far_loads distance_um stages inverters} $repeaters
set spares $eco::used
eco::write_rows $build_dir/reports/eco.spares.csv {spare master net} $spares

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# A0's detailed route held every list net, lane pin to center pin, as a
# straight special M4 wire, and so does this one. Put back as plain wiring,
# the list wires showed the router A0's shorts to the supply stacks in the
# vertical channels, which it cannot clear (1,884 violations at 70% of its
# first pass, against 760 with the list nets held).
set list_nets {}
foreach net [[ord::get_db_block] getNets] {
  set iterms [$net getITerms]
  if {[llength $iterms] != 2 || [llength [$net getBTerms]] != 0 || [$net isSpecial]} {
    continue
  }
  if {[lsort [lmap iterm $iterms {[[$iterm getInst] getMaster] getName}]] eq {pfu_center pfu_lane}} {
    lappend list_nets [$net getName]
  }
}

set violations [eco::route_changed $eco::touched $build_dir/reports/eco.drc.rpt $list_nets $release_margin_um]
set antenna_nets [check_antennas -report_file $build_dir/reports/eco.antenna.rpt]
check_placement

# ----------------------------------------------------------------------------
# Hand-off files and timing at the changed endpoints
# ----------------------------------------------------------------------------

eco::write_handoff $build_dir
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/final.spef
}
eco::write_rows $build_dir/reports/eco.slack.csv \
  {endpoint pin a0_setup_ss_ps a0_hold_ff_ps b0_setup_ss_ps b0_hold_ff_ps} \
  [eco::join_slacks $slacks_a0 [eco::endpoint_slacks $changed]]

set summary [open $build_dir/reports/eco.summary.rpt w]
foreach {name value} [list \
    renamed_registers [llength $renamed] \
    changed_endpoints [llength $changed] \
    spares_used       [expr {[llength $spares] + [llength $eco::flops]}] \
    repeater_chains   [llength [lsearch -all -not -exact -index 3 $repeaters 0]] \
    nets_rerouted     $eco::rerouted \
    nets_released     $eco::released \
    router_violations $violations \
    antenna_nets      $antenna_nets] {
  puts $summary [format "%-24s %s" $name $value]
}
foreach {corner delay} {slow max fast min} {
  set path [lindex [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1] 0]
  puts $summary [format "%-24s %.1f" ${delay}_slack_${corner}_ps [get_property $path slack]]
}
close $summary
utl::info FLW 43 [exec cat $build_dir/reports/eco.summary.rpt]
