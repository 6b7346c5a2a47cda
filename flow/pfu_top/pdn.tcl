# ============================================================================
# pdn.tcl : pfu_top grid of M7 straps over partitions and channels
# ============================================================================

source $::env(FLOW_DIR)/lib/setup.tcl

read_db $build_dir/floorplan.odb
read_sdc_strict [sdc_file]

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Every free band holds one VDD and one VSS strap, each a quarter of the
# band from its edge. With one strap a band, alternating, each net had a strap
# every 19.2 um only, and the histogram banks at the east end drew their VSS
# current over 2 to 10 um of M6 from the nearest one (2.32% of drop in
# top-signoff-2).
set free_band_width [expr {$soc_band_pitch - $soc_band_width}]
set m7_offset [expr {$soc_band_width + $free_band_width / 4 - $m7_strap_width / 2 - $core_margin}]
set m7_spacing [expr {$free_band_width / 2 - $m7_strap_width}]

# Vias from M6 to M7 at the default 34 nm cut pitch break the V6 spacing rule
set m6_m7_cut_pitch 0.078

define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_spacing \
  -pitch $soc_band_pitch -offset $m7_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# With the placement halo of 0.54 um the channel's M5 straps stopped short of
# the rail next to a partition, and that VSS rail fed 297 cells from its far
# ends (13.6% of drop). Straps now run to within one row of the partition.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {pfu_lane pfu_center} \
  -orient {R0 MY MX R180} -halo [list [lindex $macro_halo 0] 0.27]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# ----------------------------------------------------------------------------
# Histogram memories
# ----------------------------------------------------------------------------

define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -orient {R0 MY MX R180} -halo $macro_halo
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch [expr {$strap_pitch / 2}] -offset 1.0
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
# Vertical channels
# ----------------------------------------------------------------------------

# The list wires cross the vertical channels on every second M4 track. The
# stacks from the M5 straps down to the rails put a 46 nm M4 pad on every
# rail there, and the held list wires shorted to 497 of them (top-signoff-4).
# In these channels the rails therefore reach each M5 strap through an M3
# strap beneath it, and M3 joins M5 only by single vias on M4 tracks that no
# partition pin uses.
set m3 [[[block] getTech] findLayer M3]
set m4 [[[block] getTech] findLayer M4]
set via34 [[[block] getTech] findVia VIA34]
set via45 [[[block] getTech] findVia VIA45]
set join_pitch [dbu 1.08]

set center_box [[lindex [insts_of_master pfu_center] 0] getBBox]
set channels {}
foreach lane [insts_of_master pfu_lane] {
  set lane_box [$lane getBBox]
  if {[$lane_box xMax] <= [$center_box xMin]} {
    lappend channels [list [$lane_box xMax] [$center_box xMin]]
  } else {
    lappend channels [list [$center_box xMax] [$lane_box xMin]]
  }
}
set channels [lsort -unique $channels]
set channel_bottom [$center_box yMin]
set channel_top    [$center_box yMax]

proc in_channel {x y} {
  global channels channel_bottom channel_top
  if {$y < $channel_bottom || $y > $channel_top} {
    return 0
  }
  foreach channel $channels {
    if {$x > [lindex $channel 0] && $x < [lindex $channel 1]} {
      return 1
    }
  }
  return 0
}

# M4 tracks taken by partition pins
set m4_grid [[block] findTrackGrid $m4]
set m4_tracks [$m4_grid getGridY]
array set pin_track {}
foreach inst [concat [insts_of_master pfu_lane] [insts_of_master pfu_center]] {
  foreach iterm [$inst getITerms] {
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[$geometry getTechLayer] eq $m4} {
          set box [$iterm getBBox]
          set pin_track([expr {([$box yMin] + [$box yMax]) / 2}]) 1
        }
      }
    }
  }
}

# Stacks out, straps and rail vias kept
array set straps {}
set removed 0
foreach net_name {VDD VSS} {
  set net [[block] findNet $net_name]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      if {![in_channel $x $y]} {
        continue
      }
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        if {[regexp {^VIA(34|45)} [$via getName]]} {
          odb::dbSBox_destroy $sbox
          incr removed
        } elseif {[regexp {^VIA23} [$via getName]]} {
          lappend rail_vias($net_name,$x) $y
        }
      } elseif {[$sbox getTechLayer] eq $m3} {
        odb::dbSBox_destroy $sbox
        incr removed
      } elseif {[[$sbox getTechLayer] getName] eq "M5"} {
        set straps($net_name,$x) $swire
      }
    }
  }
}

set joins 0
set m3_half_width [dbu 0.045]
foreach key [lsort [array names straps]] {
  lassign [split $key ,] net_name x
  set swire $straps($key)
  if {![info exists rail_vias($net_name,$x)]} {
    continue
  }
  set rails [lsort -integer $rail_vias($net_name,$x)]
  set bottom [expr {[lindex $rails 0] - [dbu 0.02]}]
  set top    [expr {[lindex $rails end] + [dbu 0.02]}]
  odb::dbSBox_create $swire $m3 [expr {$x - $m3_half_width}] $bottom \
    [expr {$x + $m3_half_width}] $top STRIPE $::odb::dbSBox_VERTICAL

  # One join every few rows, on the nearest free track
  set target [expr {$bottom + $join_pitch / 2}]
  foreach track $m4_tracks {
    if {$track < $target || $track > $top - [dbu 0.05]} {
      continue
    }
    if {[info exists pin_track($track)]} {
      continue
    }
    odb::dbSBox_create $swire $via34 $x $track STRIPE
    odb::dbSBox_create $swire $via45 $x $track STRIPE
    incr joins
    set target [expr {$track + $join_pitch}]
  }
}
utl::info FLW 53 "vertical channels: $removed stack shapes removed, [array size straps] M3 straps, $joins joins to M5"

check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
