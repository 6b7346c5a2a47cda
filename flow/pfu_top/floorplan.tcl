# ============================================================================
# floorplan.tcl : pfu_top outline, partitions, memories, pins and M7 bands
# ============================================================================

source $::env(FLOW_DIR)/lib/setup.tcl

read_verilog $build_dir/synth.v
link_design pfu_top
read_sdc_strict [sdc_file]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $top_width $top_height] \
  -core_area [list $core_margin $core_margin [expr {$top_width - $core_margin}] \
                [expr {$top_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# Every lane turns its list edge to the center and its record edge to the
# north or south channel
place_macro_at [[block] findInst u_lane0] $lane_x_west $lane_y_north R0
place_macro_at [[block] findInst u_lane1] $lane_x_east $lane_y_north MY
place_macro_at [[block] findInst u_lane2] $lane_x_west $lane_y_south MX
place_macro_at [[block] findInst u_lane3] $lane_x_east $lane_y_south R180
place_macro_at [lindex [insts_of_master pfu_center] 0] $center_x $center_y R0

# A partition's pins lie on its own tracks, which fall between the top's
# where its origin, or its far edge when mirrored, is off the track pitch.
# The router then found no access to a few of them (DRT-0073), so each
# partition moves up and right onto the top's M4 and M5 tracks. Every lane and
# the center move the same way in y, so the list pins stay level.
proc shift_to_track {inst layer_name axis} {
  set grid [[block] findTrackGrid [[[block] getTech] findLayer $layer_name]]
  set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  foreach iterm [$inst getITerms] {
    set geometry [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    if {[[$geometry getTechLayer] getName] ne $layer_name} {
      continue
    }
    set box [$iterm getBBox]
    set center [expr {$axis eq "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
    foreach track $tracks {
      if {$track >= $center} {
        return [expr {$track - $center}]
      }
    }
  }
  return 0
}

foreach inst [concat [insts_of_master pfu_lane] [insts_of_master pfu_center]] {
  set shift_x [shift_to_track $inst M5 x]
  set shift_y [shift_to_track $inst M4 y]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $shift_x}] [expr {$y + $shift_y}]
  $inst setPlacementStatus FIRM
  utl::info FLW 25 "[$inst getName] moved [um $shift_x] um in x and [um $shift_y] um in y onto the top's tracks"
}

# ----------------------------------------------------------------------------
# Histogram memories
# ----------------------------------------------------------------------------

# Both banks stand against the east edge with their pins facing the
# read-modify-write logic in the east column
set banks [insts_of_master fakeregfile_128x64]
set bank_width  [um [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [um [[[lindex $banks 0] getMaster] getHeight]]
set bank_x [snap [expr {$top_width - $core_margin - [lindex $macro_halo 0] - $bank_width}] [site_width]]
# Pins are on M4 tracks where a bank's y is a multiple of both the row height
# and the M4 pitch
set macro_grid 2.16
set bank_y [snap [expr {($top_height - $hist_gap) / 2 - $bank_height}] $macro_grid]
place_macro_at [lindex $banks 0] $bank_x $bank_y R0
place_macro_at [lindex $banks 1] $bank_x [snap [expr {$bank_y + $bank_height + $hist_gap}] $macro_grid] R0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set column_east [expr {$lane_x_east + $lane_width}]

place_pin_row [concat [port_names pix_*] [port_names hm_*]] $pin_layer_ew west \
  2.0 [expr {$top_height - 2.0}]
place_pin_row [port_names lbl_*] $pin_layer_ew east \
  [expr {$top_height / 2 - 20.0}] [expr {$top_height / 2 + 20.0}]

# The register port keeps its clock, its reset and the ends of scan chain 7,
# which holds the reg_clk flops, beside its data pins. With them on the south
# edge the reg_clk tree spanned the die and a leaf reached 290 ps of slew.
set register_pins [concat [port_names reg_*] [port_names {scan_in\[7\]}] [port_names {scan_out\[7\]}]]
place_pin_row $register_pins $pin_layer_ns north \
  [expr {$column_east + 0.5}] [expr {$top_width - 1.0}]

set test_pins {}
foreach name [concat [port_names clk] [port_names rst_n] [port_names scan_*] [port_names test_mode]] {
  if {$name ni $register_pins} {
    lappend test_pins $name
  }
}
place_pin_row $test_pins $pin_layer_ns south \
  [expr {$center_x - 20.0}] [expr {$center_x + $center_width + 20.0}]

# ----------------------------------------------------------------------------
# SoC tracks on M7
# ----------------------------------------------------------------------------

set m7 [[[block] getTech] findLayer M7]
for {set x 0.0} {$x < $top_width} {set x [expr {$x + $soc_band_pitch}]} {
  set band_end [expr {min($x + $soc_band_width, $top_width)}]
  odb::dbObstruction_create [block] $m7 [dbu $x] 0 [dbu $band_end] [dbu $top_height]
}

# ----------------------------------------------------------------------------
# Taps and scan flops
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

swap_scan_flops

report_stage floorplan
save_stage floorplan
