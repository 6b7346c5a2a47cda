# ============================================================================
# settings.tcl : pfu_lane settings by flow stage
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

set macros         {fakeram7_64x256}
set partitions     {}
set synth_vt       {LVT RVT}
set synth_delay_ps 1000
set dont_use       {*DFFHQx4* *DFFLQ* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set place_vt        {LVT RVT}
set core_margin     0.54
set tile_north_gap   3.24
set tile_west_gap    1.08
set tile_channel    21.6
set macro_halo      {2.16 1.08}
set tap_cell        TAPCELL_ASAP7_75t_L
set tap_distance    25
set pin_layer_ns    M5
set pin_layer_ew    M4

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set strap_pitch     5.4

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_modes     {-timing_driven -routability_driven}
set place_density   0.62
set scan_chains     8
set scan_column     20.0
set spare_share     0.03
set spare_pitch     24.0
set spare_reach     20.0
set spare_mix       {SDFHx1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L INVx1_ASAP7_75t_L INVx2_ASAP7_75t_L}
set spare_tie       {TIELOx1_ASAP7_75t_L L}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set top_layer           M6
set routing_adjustment  0.25
