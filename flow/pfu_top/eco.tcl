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

set_thread_count 4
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
read_sdc_strict [sdc_file]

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

# LIST_FULL is a new flop, read through bit 7 of the read data
eco::expect_changes $changed {response_data[7]_reg/D}
eco::expect_changes $added {u_regs.list_full_reg/D}
set changed [concat $changed $added]

foreach corner {slow fast} {
  read_spef -corner $corner $a0_dir/final.spef
}
set slacks_a0 [eco::endpoint_slacks $changed]

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

eco::index_signatures a0 [eco::signal_nets]
set gates [eco::make_patch a0 b0 $changed $build_dir/eco]

set eco::touched {}
eco::free_spares
dict for {register clock} [eco::new_registers b0 $added] {
  eco::add_flop $register $clock [eco::patch_center]
}
eco::write_rows $build_dir/reports/eco.flops.csv \
  {register spare clock_leaf chain place length_a0 length_b0 after before} \
  [lmap flop $eco::flops {dict values $flop}]
set spares [eco::implement_patch $gates]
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

set violations [eco::route_changed $eco::touched $build_dir/reports/eco.drc.rpt $list_nets]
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
