# ============================================================================
# place.tcl : spares, repair and legal placement of a level
# ============================================================================

source $::env(FLOW_DIR)/lib/setup.tcl

read_db $build_dir/gpl.odb
read_sdc_strict [sdc_file]
source $platform_dir/setRC.tcl

set_dont_use $dont_use
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer $routing_adjustment

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

insert_spare_cells $spare_share $spare_pitch $spare_mix
fill_spare_gaps $spare_reach $spare_mix
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Test-enable leaves
# ----------------------------------------------------------------------------

# Left to repair_design alone, the lane's scan-enable tree had a BUFx24
# driving 72 enable pins along the record edge, 12 ps over the slew limit
# after extraction. The enable pins are first split into leaves of at most
# a given number of pins within a given span in x and in y, each with its own
# buffer, and repair then drives the top of the tree.
proc split_sinks {sinks max_loads max_span} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $max_loads && $width <= $max_span && $height <= $max_span} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $max_loads $max_span] \
            [split_sinks [lrange $sorted $half end] $max_loads $max_span]]
}

proc build_test_enable_leaves {port_name kind max_loads max_span master} {
  set bterm [[block] findBTerm $port_name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return 0
  }
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[string match port_buffer_* [[$iterm getInst] getName]]} {
      set net [[[$iterm getInst] findITerm Y] getNet]
    }
  }

  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {[llength $sinks] <= $max_loads} {
    return 0
  }

  set leaf_master [[ord::get_db] findMaster $master]
  set core [[block] getCoreArea]
  set index 0
  foreach group [split_sinks $sinks $max_loads [dbu $max_span]] {
    set buffer [odb::dbInst_create [block] $leaf_master ${port_name}_${kind}_buffer_$index]
    set leaf_net [odb::dbNet_create [block] ${port_name}_${kind}_$index]
    foreach sink $group {
      [lindex $sink 0] connect $leaf_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $leaf_net
    set x [expr {int([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group])}]
    set y [expr {int([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group])}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$leaf_master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$leaf_master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr index
  }
  utl::info FLW 31 "$port_name: [llength $sinks] pins on $index $kind buffers"
  return $index
}

# The leaf buffers are grouped once more under branch buffers of at most 8
# leaves within 40 um, because repair alone then drove 39 leaf buffers along
# 82 um of the center's west edge from one BUFx24, and the far ones saw
# 345 ps after extraction.
set test_leaf_buffer BUFx4_ASAP7_75t_L
foreach port {scan_en test_mode} {
  build_test_enable_leaves $port leaf   24 30.0 $test_leaf_buffer
  build_test_enable_leaves $port branch  8 40.0 $test_leaf_buffer
}
global_connect

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

# scan_en and test_mode are constant in the functional constraints, so repair
# would pass over them. They are released for this step to get buffer trees
# for their thousands of scan-enable and test-enable pins.
estimate_parasitics -placement
set test_ports [get_ports -quiet {scan_en test_mode}]
unset_case_analysis $test_ports
repair_design
set_case_analysis 0 $test_ports
repair_tie_fanout -separation 2 [lindex $spare_tie 0]/[lindex $spare_tie 1]
detailed_placement

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_stage place
append_summary place [spare_coverage]
save_stage place

report_congestion place
save_layout_image place
