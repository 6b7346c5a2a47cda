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

check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
