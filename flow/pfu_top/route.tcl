# ============================================================================
# route.tcl : pfu_top global route and repair on routing parasitics
# ============================================================================

set flow_dir  $::env(FLOW_DIR)
set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)

source $flow_dir/lib/platform.tcl
source $flow_dir/lib/procs.tcl
source $flow_dir/lib/outline.tcl
source $flow_dir/lib/corners.tcl
source $flow_dir/$level/settings.tcl
source $flow_dir/$level/routing.tcl

set_thread_count $route_threads
suppress_message STA 1212
suppress_message STA 1140

# ----------------------------------------------------------------------------
# Database and corners
# ----------------------------------------------------------------------------

read_db $build_dir/cts.odb
load_corners {slow fast}
set ::clock_tree_built 1

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

set_dont_use $dont_use
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer $routing_adjustment

set cells_before [llength [[block] getInsts]]

# One TIEHI drove the 128 write-mask pins of both histogram memories, 649 fF
# at 384 ps of slew, over the kit's limit that the constraints now hold at
# memory pins too (top-route-15 at global route). Each pin gets its own tie.
# After the global route the command stopped in the legalizer (signal 8), so
# it runs ahead of it.
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H
detailed_placement

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

pin_access
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $build_dir/reports/grt.congestion.rpt

# ----------------------------------------------------------------------------
# Repair on routing parasitics
# ----------------------------------------------------------------------------

# The scan-enable trees are repaired again on routing parasitics, with the
# case analysis lifted as at placement. The lane's tree came out 13% over the
# slew limit after extraction while this estimate showed none, so the repair
# keeps a 20% margin.
estimate_parasitics -global_routing

# The port budgets count from the register nearest the mean clock arrival,
# chosen when the constraints are read. Read ahead of the parasitics, they
# took a register that the routed clock reaches 30 ps after the mean, so the
# flow saw every port path 24 to 30 ps better than sign-off did (top-route-14,
# scan_out[22] +5.9 ps against -24.0, scan_in[0] hold at SS +17.7 against
# -6.6). The constraints are read once the clock nets have their routes.
read_sdc_strict [sdc_file]

set test_ports [get_ports -quiet {scan_en test_mode}]
unset_case_analysis $test_ports
repair_design -slew_margin 20
set_case_analysis 0 $test_ports
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -setup -skip_last_gasp -setup_margin $route_setup_margin
# The lane's tile write data lost 15 ps of hold between global route and
# extraction, so the memories' clock pins carry more hold uncertainty than the
# constraints' 8 ps while hold is repaired here.
set memory_clock_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ fake*"] \
  -filter "name =~ *clk"]
# A level can name flops whose hold came out worse once routed, and they
# keep more hold in hand the same way
set extra_hold_pins {}
if {[info exists route_extra_hold_cells]} {
  set extra_hold_pins [get_pins -quiet -of_objects [get_cells -quiet $route_extra_hold_cells] \
    -filter "name == CLK"]
  utl::info FLW 52 "[llength $extra_hold_pins] flops keep $route_extra_hold_margin ps more hold"
}
if {$route_hold_margin ne "off"} {
  if {[llength $memory_clock_pins] > 0} {
    set_clock_uncertainty -hold [expr {8 + $route_memory_hold_margin}] $memory_clock_pins
  }
  if {[llength $extra_hold_pins] > 0} {
    set_clock_uncertainty -hold [expr {8 + $route_extra_hold_margin}] $extra_hold_pins
  }
  repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent 10
  if {[llength $memory_clock_pins] > 0} {
    unset_clock_uncertainty -hold $memory_clock_pins
  }
  if {[llength $extra_hold_pins] > 0} {
    unset_clock_uncertainty -hold $extra_hold_pins
  }
}
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Setup and hold repair and the reroute that follows them left the center with
# 25 pins over the slew limit, all on nets that repair_design had fixed just
# before: their global routes came out about three times as long as the
# placement estimate. One more pass of electrical and hold repair on the new
# routes left 5. The passes are repeated, up to three, until a reroute leaves
# no slew or capacitance violation.
for {set pass 1} {$pass <= 3} {incr pass} {
  estimate_parasitics -global_routing
  unset_case_analysis $test_ports
  set violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  utl::info FLW 36 "electrical pass $pass: $violations slew and capacitance violations"
  if {$violations > 0} {
    repair_design -slew_margin 20
  }
  set_case_analysis 0 $test_ports
  if {$violations == 0} {
    break
  }
  if {$route_hold_margin ne "off"} {
    if {[llength $memory_clock_pins] > 0} {
      set_clock_uncertainty -hold [expr {8 + $route_memory_hold_margin}] $memory_clock_pins
    }
    if {[llength $extra_hold_pins] > 0} {
      set_clock_uncertainty -hold [expr {8 + $route_extra_hold_margin}] $extra_hold_pins
    }
    repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent 10
    if {[llength $memory_clock_pins] > 0} {
      unset_clock_uncertainty -hold $memory_clock_pins
    }
    if {[llength $extra_hold_pins] > 0} {
      unset_clock_uncertainty -hold $extra_hold_pins
    }
  }
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
}
check_placement

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_stage grt
append_summary grt [list cells_added [expr {[llength [[block] getInsts]] - $cells_before}]]
foreach {corner delay} {slow max fast min slow min} {
  set path [lindex [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1] 0]
  append_summary grt [list ${delay}_slack_${corner}_ps [format %.1f [get_property $path slack]]]
}
save_stage grt
