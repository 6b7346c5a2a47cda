# ============================================================================
# floorplan.tcl : pfu_center outline, line buffers, pins and taps
# ============================================================================

source $::env(FLOW_DIR)/lib/setup.tcl

read_verilog $build_dir/synth.v
link_design pfu_center
read_sdc_strict [sdc_file]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set die_width  $center_width
set die_height $center_height
initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] \
                [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Line buffers
# ----------------------------------------------------------------------------

# Two columns of three with their pin edges facing the window logic between
# them, and the list registers in the bands along the west and east edges.
set lines [insts_of_master fakeram_256x64]
set line_width  [um [[[lindex $lines 0] getMaster] getWidth]]
set line_height [um [[[lindex $lines 0] getMaster] getHeight]]

set stack_height [expr {3 * $line_height + 2 * $line_gap}]
set stack_y [snap [expr {($die_height - $stack_height) / 2}] [row_height]]
set column_x_west [snap $list_band [site_width]]
set column_x_east [snap [expr {$die_width - $list_band - $line_width}] [site_width]]

# A memory's pins lie on M4 tracks only where its y is a multiple of both the
# row height (0.27 um) and the M4 pitch (0.048 um). Off the grid, the router
# found no path to the pins of the lowest pair.
set macro_grid 2.16
foreach index {0 1 2} {
  set y [snap [expr {$stack_y + $index * ($line_height + $line_gap)}] $macro_grid]
  place_macro_at [lindex $lines $index] $column_x_west $y MY
  place_macro_at [lindex $lines [expr {$index + 3}]] $column_x_east $y R0
}

# ----------------------------------------------------------------------------
# List pins
# ----------------------------------------------------------------------------

# Each copy of the list faces its lane, every bit level with the lane's own
# list_coord pin: R0 and MY lanes above the mid channel, MX and R180 below.
proc place_list_copy {copy edge mirrored} {
  global lane_y_north lane_y_south center_y lane_height list_pin_base list_pin_pitch pin_layer_ew
  set die [[block] getDieArea]
  set x [expr {$edge eq "west" ? [um [$die xMin]] : [um [$die xMax]]}]
  foreach name [port_names list${copy}_coord*] {
    regexp {\[(\d+)\\?\]$} $name -> bit
    set lane_y [expr {$list_pin_base + ($bit + 0.5) * $list_pin_pitch}]
    if {$mirrored} {
      set y [expr {$lane_y_south - $center_y + $lane_height - $lane_y}]
    } else {
      set y [expr {$lane_y_north - $center_y + $lane_y}]
    }
    place_pin -pin_name $name -layer $pin_layer_ew -location [list $x [on_track $pin_layer_ew $y y]] \
      -pin_size {0.048 0.024} -force_to_die_boundary -placed_status
  }
}

place_list_copy 0 west 0
place_list_copy 2 west 1
place_list_copy 1 east 0
place_list_copy 3 east 1

# ----------------------------------------------------------------------------
# Heatmap, handshake and test pins
# ----------------------------------------------------------------------------

# The heatmap and the list handshake use the gap between the two west copies,
# which faces the mid channel
set middle_pins [concat [port_names hmin_*] [port_names list_valid] [port_names list_taken] \
  [port_names list_count*] [port_names list_camera*] [port_names list_width*] \
  [port_names list_height*]]
set gap_low  [expr {$lane_y_south - $center_y + $lane_height - $list_pin_base + 0.5}]
set gap_high [expr {$lane_y_north - $center_y + $list_pin_base - 0.5}]
place_pin_row $middle_pins $pin_layer_ew west $gap_low $gap_high

set test_pins [concat [port_names clk] [port_names rst_n] [port_names scan_*] [port_names test_mode]]
place_pin_row $test_pins $pin_layer_ns south [expr {$die_width / 2 - 5.0}] [expr {$die_width / 2 + 5.0}]

# ----------------------------------------------------------------------------
# Taps and scan flops
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

swap_scan_flops

report_stage floorplan
save_stage floorplan
