# ============================================================================
# pfu_center.toml : sign-off configuration of the center partition
# ============================================================================

include = "signoff/pfu_center.limits.toml"
design  = "designs/pfu_center.json"

[files]
synth = "build/pfu_center/synth.v"
odb   = "build/pfu_center/final.odb"
gds   = "build/pfu_center/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/pfu_center_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pfu_center_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Every port is registered on the center side, which keeps 40% of the period.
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
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# The testbench runs the whole unit, so the other levels' memories need models
[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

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
