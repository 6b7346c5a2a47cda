# ============================================================================
# gpl.tcl : global placement and scan stitching of one level
# ============================================================================

source $::env(FLOW_DIR)/lib/setup.tcl

read_db $build_dir/pdn.odb
read_sdc_strict [sdc_file]
source $platform_dir/setRC.tcl

set_dont_use $dont_use
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer $routing_adjustment

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

buffer_ports

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -density $place_density {*}$place_modes -pad_left 1 -pad_right 1

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Chains follow the placed flops, so they are stitched here and not in
# synthesis
stitch_scan_chains $scan_chains $scan_column

# ----------------------------------------------------------------------------
# Test port buffers
# ----------------------------------------------------------------------------

# buffer_ports ran before the chains reached their ports, and it passes over
# scan_en and test_mode, which the constraints hold constant. These ports get
# their buffer here, at the pin.
proc buffer_test_port {bterm master} {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    return 0
  }
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $master] port_buffer_$name]
  set buffered [odb::dbNet_create [block] ${name}_buffered]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      $iterm connect $buffered
    }
  } else {
    $bterm disconnect
    $bterm connect $buffered
    # At the top the driver's net carries the port's own name, which the
    # written netlist then joins to the port: 40 scan outputs of top-route-7
    # read as loops through their buffers and as fighting drivers
    if {[$net getName] eq [$bterm getName]} {
      $net rename ${name}_driver
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered

  set core [[block] getCoreArea]
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return 1
}

set port_buffer_cell        BUFx2_ASAP7_75t_L
set test_enable_buffer_cell BUFx4_ASAP7_75t_L
if {[info exists scan_port_buffer]} {
  set port_buffer_cell $scan_port_buffer
}
set test_buffers            0
foreach bterm [[block] getBTerms] {
  if {[regexp {^(scan_in|scan_out)\[} [$bterm getName]]} {
    incr test_buffers [buffer_test_port $bterm $port_buffer_cell]
  } elseif {[$bterm getName] in {scan_en test_mode}} {
    incr test_buffers [buffer_test_port $bterm $test_enable_buffer_cell]
  }
}
utl::info FLW 12 "$test_buffers test ports buffered"

global_connect
estimate_parasitics -placement

report_stage gpl
save_stage gpl
