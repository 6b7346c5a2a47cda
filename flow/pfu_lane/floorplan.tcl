# ============================================================================
# floorplan.tcl : pfu_lane outline, tiles, pins and taps
# ============================================================================

source $::env(FLOW_DIR)/lib/setup.tcl

read_verilog $build_dir/synth.v
link_design pfu_lane
read_sdc_strict [sdc_file]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set die_width  $lane_width
set die_height $lane_height
initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] \
                [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------

# Both tiles hang from the record edge with their pin edges facing each other
# across the channel that holds the ring's write and read logic. Each tile has
# 520 pins on every M4 track of the lower half of its pin edge. With both
# tiles upright the two buses met head-on across the channel and the router
# stalled at 16,000 violations, so the west tile is turned R180 and its pins
# lie in the upper half.
set tiles [insts_of_master fakeram7_64x256]
set tile_width  [um [[[lindex $tiles 0] getMaster] getWidth]]
set tile_height [um [[[lindex $tiles 0] getMaster] getHeight]]

# Pins are on M4 tracks where an upright tile's y is a multiple of both the
# row height (0.27 um) and the M4 pitch (0.048 um), and a turned tile's lies
# half that multiple further
set macro_grid 2.16
set tile_y [snap [expr {$die_height - $tile_north_gap - $tile_height}] $macro_grid]
set tile_x_west [snap $tile_west_gap [site_width]]
set tile_x_east [snap [expr {$tile_x_west + $tile_width + $tile_channel}] [site_width]]

place_macro_at [lindex $tiles 0] $tile_x_west [expr {$tile_y - $macro_grid / 2}] R180
place_macro_at [lindex $tiles 1] $tile_x_east $tile_y R0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Records enter over the tile channel, results and control leave further east
set record_pins [concat [port_names rec_valid] [port_names rec_last] [port_names rec_x*] \
  [port_names rec_y*] [port_names rec_data*] [port_names rec_credit]]
set record_from [expr {$tile_x_west + $tile_width / 2}]
set record_to   [expr {$tile_x_east + $tile_width / 2}]
place_pin_row $record_pins $pin_layer_ns north $record_from $record_to

set result_pins [concat [port_names res_*] [port_names clk] [port_names rst_n] \
  [port_names scan_*] [port_names test_mode]]
place_pin_row $result_pins $pin_layer_ns north [expr {$record_to + 2.0}] [expr {$die_width - 2.0}]

# List pins at fixed positions, so the center can put its own level with them
set list_pins [concat [port_names list_coord*] [port_names list_count*] \
  [port_names list_mask*] [port_names list_load] [port_names list_done]]
set list_to [expr {$list_pin_base + [llength $list_pins] * $list_pin_pitch}]
place_pin_row $list_pins $pin_layer_ew east $list_pin_base $list_to

# ----------------------------------------------------------------------------
# Taps and scan flops
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

swap_scan_flops

report_stage floorplan
save_stage floorplan
