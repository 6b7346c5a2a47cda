# ============================================================================
# clock.tcl : pfu_center clock tree and timing repair
# ============================================================================

# The partitions share one clock-tree script; their own settings come from
# settings.tcl through the library's setup.
source $::env(FLOW_DIR)/lib/clock.tcl
