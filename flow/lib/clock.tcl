# ============================================================================
# clock.tcl : partition clock tree and timing repair
# ============================================================================

set flow_dir  $::env(FLOW_DIR)
set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)

source $flow_dir/lib/platform.tcl
source $flow_dir/lib/procs.tcl
source $flow_dir/lib/outline.tcl
source $flow_dir/$level/settings.tcl
source $flow_dir/lib/clock_procs.tcl

set_thread_count 4
suppress_message STA 1212
suppress_message STA 1140

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# Setup is repaired at SS and hold at FF in one session. TT is loaded only for
# the clock-pin slew limit.
read_db $build_dir/place.odb
define_corners slow fast typ
foreach corner {slow fast typ} {
  foreach lib [cell_libs $corner $place_vt] {
    read_liberty -corner $corner $lib
  }
  foreach macro $macros {
    read_liberty -corner $corner [macro_lib $macro]
  }
}
read_sdc_strict [sdc_file]

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

set_dont_use $dont_use
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer $routing_adjustment

set cells_before [llength [[block] getInsts]]

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The builder would put the memories on a macro tree of their own, clocked
# well ahead of the flops. Their clock pins leave the root here and go onto
# the nearest register leaf once the tree stands.
set memory_pins {}
foreach macro $macros {
  foreach memory [insts_of_master $macro] {
    set iterm [$memory findITerm clk]
    lappend memory_pins $iterm [$iterm getNet]
    $iterm disconnect
  }
}

set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L}

# Leaves are kept to 16 sinks within 30 um, because a 21-sink leaf 44 um tall
# reached 77 ps of slew at TT once routed.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 30 \
  -apply_ndr root_only -repair_clock_nets -dont_use_dummy_load

# Memory clocks
foreach {iterm root} $memory_pins {
  connect_to_nearest_leaf $iterm $root
}

# The builder left some leaves of the center's list copies 46 to 93 um long
# along the list edges, and their far sinks reached 79 to 87 ps of routed
# slew at TT. A leaf longer than 40 um is cut along its longer side into runs
# of at most 30 um, and every buffer stands at its run's centroid. Each run
# after the first gets a copy of the leaf buffer, fed from the net of the
# same tree and level that lies nearest to the run. Copies fed from the cut
# leaf's own parent stretched that net to 57 um in center-route-11, and the
# leaves left on it arrived 75 ps late once routed.
set parent_nets [dict create]
foreach net [[block] getNets] {
  if {![regexp {^clknet_leaf_[0-9]+_(.*)$} [$net getName] -> tree]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set parent_nets $tree [[[$iterm getInst] findITerm A] getNet] 1
    }
  }
}

set split_leaves 0
foreach net [[block] getNets] {
  if {![string match clknet_leaf_* [$net getName]]} {
    continue
  }
  set box [$net getTermBBox]
  if {max([$box dx], [$box dy]) <= [dbu 40.0]} {
    continue
  }
  set axis [expr {[$box dx] >= [$box dy] ? 1 : 2}]
  set driver {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      continue
    }
    set sink_box [[$iterm getInst] getBBox]
    lappend sinks [list $iterm [expr {([$sink_box xMin] + [$sink_box xMax]) / 2}] \
      [expr {([$sink_box yMin] + [$sink_box yMax]) / 2}]]
  }
  if {$driver eq {}} {
    continue
  }

  set runs {}
  set run {}
  foreach sink [lsort -integer -index $axis $sinks] {
    if {[llength $run] > 0 && [lindex $sink $axis] - $run_start > [dbu 30.0]} {
      lappend runs $run
      set run {}
    }
    if {[llength $run] == 0} {
      set run_start [lindex $sink $axis]
    }
    lappend run $sink
  }
  lappend runs $run

  regexp {^clknet_leaf_[0-9]+_(.*)$} [$net getName] -> tree
  set index 0
  foreach run $runs {
    set x [expr {int([tcl::mathop::+ {*}[lmap sink $run {lindex $sink 1}]] / [llength $run])}]
    set y [expr {int([tcl::mathop::+ {*}[lmap sink $run {lindex $sink 2}]] / [llength $run])}]
    if {$index == 0} {
      set buffer $driver
    } else {
      set input_net {}
      set nearest {}
      foreach candidate [dict keys [dict get $parent_nets $tree]] {
        set box [$candidate getTermBBox]
        set distance [expr {max([$box xMin] - $x, $x - [$box xMax], 0) + max([$box yMin] - $y, $y - [$box yMax], 0)}]
        if {$nearest eq {} || $distance < $nearest} {
          set nearest $distance
          set input_net $candidate
        }
      }
      set buffer [odb::dbInst_create [block] [$driver getMaster] [$driver getName]_split_$index]
      set run_net [odb::dbNet_create [block] [$net getName]_split_$index]
      $run_net setSigType CLOCK
      [$buffer findITerm A] connect $input_net
      [$buffer findITerm Y] connect $run_net
      foreach sink $run {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $run_net
      }
      utl::info FLW 46 "[$buffer getName] fed from [$input_net getName], [um $nearest] um from its run"
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr index
  }
  incr split_leaves
}
utl::info FLW 40 "$split_leaves clock leaves cut into runs of at most 30 um"

# Routed clock slew came out up to 19% above this estimate (center: 66.6 ps
# estimated, 79.1 ps routed on a gated leaf of a list copy, against the 60 ps
# limit at TT), so every tree buffer whose sinks see more than 48 ps takes
# the next size up
estimate_parasitics -placement
set typical [sta::find_scene typ]
set larger [dict create BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L]
set upsized 0
foreach inst [[block] getInsts] {
  if {![string match clkbuf_* [$inst getName]] || ![dict exists $larger [[$inst getMaster] getName]]} {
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
  if {$worst > 48.0} {
    $inst swapMaster [[ord::get_db] findMaster [dict get $larger [[$inst getMaster] getName]]]
    incr upsized
  }
}
utl::info FLW 39 "$upsized clock buffers upsized for slew"

# Port budgets count from the mean register arrival, so the constraints are
# read again once the tree gives one
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc_strict [sdc_file]

detailed_placement
estimate_parasitics -placement
report_stage tree

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

repair_timing -setup -skip_last_gasp
detailed_placement
estimate_parasitics -placement

# Hold keeps 12 ps in hand, because extraction took up to 9 ps of a 6 ps
# margin and flat timing at the top reads a block's hold a few ps worse than
# the block alone.
repair_timing -hold -hold_margin 12 -max_buffer_percent 20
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

set flop_pins [get_pins -of_objects [get_cells * -filter "ref_name =~ SDFH*"] -filter "name == CLK"]
set flop_figures [clock_pin_figures $flop_pins]
append_summary cts $flop_figures

set register_means [list [dict get $flop_figures latency_ss_mean_ps] [dict get $flop_figures latency_ff_mean_ps]]
set memory_pins [get_pins -of_objects [get_cells * -filter "ref_name =~ fakeram*"] -filter "name == clk"]
foreach {prefix pins} [list port_ [port_register_clock_pins] memory_ $memory_pins] {
  foreach {name value} [clock_pin_figures $pins $register_means] {
    append_summary cts [list $prefix$name $value]
  }
}
save_stage cts

set report $build_dir/reports/cts.clock.rpt
file delete $report
foreach corner {slow fast typ} {
  report_clock_latency -scenes $corner -digits 1 >> $report
  report_clock_skew -setup -scenes $corner -digits 1 >> $report
  report_clock_skew -hold -scenes $corner -digits 1 >> $report
}
report_clock_min_period >> $report
