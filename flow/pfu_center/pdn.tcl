# ============================================================================
# pdn.tcl : pfu_center power grid from M1 rails to M6 straps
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

# The M6 straps run edge to edge and become the pins the top drops onto
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# Line buffers
# ----------------------------------------------------------------------------

# M5 straps cross the line buffers' M4 supply rails
# The core straps stop at the macro's sides only. With the placement halo
# above and below as well, they ended 1.6 um short of the line buffers, and the
# rails of the rows just outside the halo were fed from 17 um away along the
# row (the lane's clock root there dropped 1.22% of VSS).
define_pdn_grid -name lines -voltage_domains CORE -macro -cells fakeram_256x64 \
  -orient {R0 MY MX R180} -halo [list [lindex $macro_halo 0] 0]
add_pdn_stripe -grid lines -layer M5 -width 0.12 -spacing 0.072 -pitch [expr {$strap_pitch / 2}] -offset 1.0
add_pdn_connect -grid lines -layers {M4 M5}
add_pdn_connect -grid lines -layers {M5 M6}

pdngen
pin_supply_straps M6

check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
