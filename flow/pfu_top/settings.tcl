# ============================================================================
# settings.tcl : pfu_top settings by flow stage
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

set macros         {fakeregfile_128x64}
set partitions     {pfu_lane pfu_center}
set synth_vt       {LVT RVT}
set synth_delay_ps 1000
set dont_use       {*DFFHQx4* *DFFLQ* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set place_vt        {LVT RVT}
set core_margin     0.54
set macro_halo      {1.08 0.54}
set hist_gap        4.32
set tap_cell        TAPCELL_ASAP7_75t_L
set tap_distance    25
set pin_layer_ns    M5
set pin_layer_ew    M4

# The SoC keeps every third M7 track over the unit: bands of 50 tracks
# (3.2 um) in every 150 (9.6 um) are blocked from x = 0
set soc_band_pitch  9.6
set soc_band_width  3.2

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set strap_pitch     5.4
set m7_strap_width  0.544

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The routability mode inflated the top's few cells by 110% over its wide
# channels and diverged (GPL-0305), so the top is placed for timing only
set place_modes     {-timing_driven}
set place_density   0.6
set scan_chains     8
set scan_column     20.0
set spare_share     0.03
set spare_pitch     24.0
set spare_reach     20.0
set spare_mix       {SDFHx1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L INVx1_ASAP7_75t_L INVx2_ASAP7_75t_L}
set spare_tie       {TIELOx1_ASAP7_75t_L L}

# Lane 0's chain end reaches scan_out[16] across the die, and 84 ps of its
# -28.8 ps in func went to a BUFx2 at the port (top-signoff-3)
set scan_port_buffer BUFx6f_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set top_layer           M7
set routing_adjustment  0.25
