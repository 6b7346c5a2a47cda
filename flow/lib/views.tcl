# ============================================================================
# views.tcl : abstract and timing model of a routed partition
# ============================================================================

source $::env(FLOW_DIR)/lib/setup.tcl

read_db $build_dir/final.odb
foreach lib [cell_libs $corner SLVT] {
  read_liberty $lib
}
set ::writing_views 1
set ::clock_tree_built 1
read_sdc_strict [sdc_file]
read_spef $build_dir/final.spef

# The timing model would count the port driver into every arc, clock port
# included, and the top would then read hold 25 ps too optimistic.
set_drive 0 [all_inputs]

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

write_timing_model -library_name ${level}_$corner -cell_name $level \
  $build_dir/${level}_$corner.lib
