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
