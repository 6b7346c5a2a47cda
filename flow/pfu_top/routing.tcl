# ============================================================================
# routing.tcl : pfu_top route, fill and extraction settings
# ============================================================================

set route_threads              8
set route_setup_margin         10

# Hold repair at global route did not finish while the clock tree crossed
# the partitions (2,520 endpoints, worst -275 ps). With every clock net kept
# in its channel it runs as at the partitions.
set route_hold_margin          6
set route_memory_hold_margin   15

set fill_cells {
  DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R
  DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
}
