# ============================================================================
# views.tcl : abstract and timing model of a placed partition
# ============================================================================

source $::env(FLOW_DIR)/lib/setup.tcl

read_db $build_dir/place.odb
read_sdc_strict [sdc_file]
source $platform_dir/setRC.tcl

# The timing model would count the port driver into every arc, clock port
# included, and the top would then read hold 25 ps too optimistic.
set_drive 0 [all_inputs]

# ----------------------------------------------------------------------------
# Estimated clock tree
# ----------------------------------------------------------------------------

# Without a tree the model takes the latency of one unbuffered net to every
# flop (over 2 ns). A tree built in this session only, and never saved, gives
# the top a latency near the final one.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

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
