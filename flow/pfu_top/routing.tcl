# ============================================================================
# routing.tcl : pfu_top route, fill and extraction settings
# ============================================================================

set route_threads       8
set route_setup_margin  10

# On global-route parasitics the top showed 2,520 hold endpoints (worst
# -275 ps on a scan input) where the tree stage had none, and repair had not
# finished its first pass after 40 minutes. Hold is left to the routed
# database, where extraction replaces the estimate.
set route_hold_margin   off

set fill_cells {
  DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R
  DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
}
