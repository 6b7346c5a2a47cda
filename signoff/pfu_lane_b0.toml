# ============================================================================
# pfu_lane_b0.toml : sign-off configuration of the lane partition, B0
# ============================================================================

include = "signoff/pfu_lane.limits.toml"
design  = "designs/pfu_lane_b0.json"

[files]
synth = "build/b0/pfu_lane/synth.v"
odb   = "build/b0/pfu_lane/final.odb"
gds   = "build/b0/pfu_lane/final.gds"

# ----------------------------------------------------------------------------
# Metal-only change
# ----------------------------------------------------------------------------

# B0 is A0's routed lane with its spares wired in: every cell, place, pin,
# the outline and the clock tree stay as they are, and so do the layers
# below M1
[frozen]
start = "build/pfu_lane/final.odb"
keep  = ["base_layers", "placement", "pins", "outline", "clock_tree"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/pfu_lane_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pfu_lane_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Every port is registered on the lane side, which keeps 40% of the period.
# The top-level wire takes 20% and the register at the other end 40%.
[[timing.port]]
name       = "*"
input_pct  = [0, 60]
output_pct = [0, 60]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

# The testbench runs the whole unit, so the other levels' memories need models
[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after synthesis, so the RTL ties scan_out low"

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "test_mode is part of the partition's scan interface, and no logic of A0 reads it"

# ----------------------------------------------------------------------------
# B0 targets
# ----------------------------------------------------------------------------

# Spares only: no cell added, removed, moved or resized
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
