# ============================================================================
# pfu_top_b0.toml : sign-off configuration of the top level, B0
# ============================================================================

include  = "signoff/pfu_top.limits.toml"
design   = "design_b0.json"
patience = 3

# B0's lane views and a copy of A0's center views share one folder, which
# -D views=FOLDER can replace
[vars]
views = "build/b0"

[files]
synth = "build/b0/pfu_top/synth.v"
odb   = "build/b0/pfu_top/final.odb"
gds   = "build/b0/pfu_top/final.gds"

# ----------------------------------------------------------------------------
# Metal-only change
# ----------------------------------------------------------------------------

# B0 is A0's routed top with its spares wired in. LIST_FULL takes the spare
# scan flop spare_31_645, the one nearest its logic in A0's placement, which
# joins a clk leaf and a scan chain through metal, so the clock tree gains
# that one sink. Every other spare is held like any other cell.
[frozen]
start  = "build/pfu_top/final.odb"
keep   = ["base_layers", "placement", "pins", "outline", "clock_tree"]
except = ["spare_31_645"]
reason = "the spare scan flop that holds LIST_FULL joins a clk leaf as a new sink"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/pfu_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pfu_top_shift.sdc"]

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

# ----------------------------------------------------------------------------
# Hardened partitions
# ----------------------------------------------------------------------------

# The center is A0's. The lane is B0's, whose whole run has its own name.
[[macro]]
name   = "pfu_center"
lef    = "$views/pfu_center/pfu_center.lef"
gds    = "build/pfu_center/final.gds"
lib    = { slow = "$views/pfu_center/pfu_center_slow.lib", typical = "$views/pfu_center/pfu_center_typ.lib", fast = "$views/pfu_center/pfu_center_fast.lib" }
report = "build/signoff/pfu_center-full/report.json"

[[macro]]
name   = "pfu_lane"
lef    = "$views/pfu_lane/pfu_lane.lef"
gds    = "build/b0/pfu_lane/final.gds"
lib    = { slow = "$views/pfu_lane/pfu_lane_slow.lib", typical = "$views/pfu_lane/pfu_lane_typ.lib", fast = "$views/pfu_lane/pfu_lane_fast.lib" }
report = "build/signoff/pfu_lane_b0-full/report.json"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["*request_level_reg", "*acknowledge_level_reg"]
reason = "four-phase register handshake, each level into a pfu_sync of the other clock"

[[crossing]]
scheme = "qualified"
from   = ["*request_write_reg", "*request_address*", "*request_data*"]
reason = "write flag, address and data held while the request level is up, taken once its synchronized copy rises"

[[crossing]]
scheme = "qualified"
from   = ["*response_data*"]
reason = "read data held while the acknowledge level is up, taken into reg_rdata once its synchronized copy rises"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "outside resets, each synchronized by two flops in its own domain"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_center.scan_in", "u_lane*.scan_in"]
modes  = ["func"]
reason = "scan inputs into the partitions, whose setup check the functional constraints cut: they reach only SI pins of scan flops, which take them only in shift mode"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["lbl_tdata[6]", "lbl_tdata[7]", "lbl_tdata[22]", "lbl_tdata[23]",
          "lbl_tdata[38]", "lbl_tdata[39]", "lbl_tdata[54]", "lbl_tdata[55]"]
reason = "an instance number is 32 at most, so bits 7:6 of the instance field of every label are 0"

[[allow]]
what   = "unread_input"
names  = [
  "pix_tdata[184]", "pix_tdata[185]", "pix_tdata[186]", "pix_tdata[187]", "pix_tdata[188]", "pix_tdata[189]",
  "pix_tdata[190]", "pix_tdata[191]", "pix_tdata[192]", "pix_tdata[193]", "pix_tdata[194]", "pix_tdata[195]",
  "pix_tdata[196]", "pix_tdata[197]", "pix_tdata[198]", "pix_tdata[199]", "pix_tdata[200]", "pix_tdata[201]",
  "pix_tdata[202]", "pix_tdata[203]", "pix_tdata[204]", "pix_tdata[205]", "pix_tdata[206]", "pix_tdata[207]",
  "pix_tdata[208]", "pix_tdata[209]", "pix_tdata[210]", "pix_tdata[211]", "pix_tdata[212]", "pix_tdata[213]",
  "pix_tdata[214]", "pix_tdata[215]", "pix_tdata[216]", "pix_tdata[217]", "pix_tdata[218]", "pix_tdata[219]",
  "pix_tdata[220]", "pix_tdata[221]", "pix_tdata[222]", "pix_tdata[223]", "pix_tdata[224]", "pix_tdata[225]",
  "pix_tdata[226]", "pix_tdata[227]", "pix_tdata[228]", "pix_tdata[229]", "pix_tdata[230]", "pix_tdata[231]",
  "pix_tdata[232]", "pix_tdata[233]", "pix_tdata[234]", "pix_tdata[235]", "pix_tdata[236]", "pix_tdata[237]",
  "pix_tdata[238]", "pix_tdata[239]", "pix_tdata[240]", "pix_tdata[241]", "pix_tdata[242]", "pix_tdata[243]",
  "pix_tdata[244]", "pix_tdata[245]", "pix_tdata[246]", "pix_tdata[247]", "pix_tdata[248]", "pix_tdata[249]",
  "pix_tdata[250]", "pix_tdata[251]", "pix_tdata[252]", "pix_tdata[253]", "pix_tdata[254]", "pix_tdata[255]",
  "reg_addr[0]", "reg_addr[1]",
  "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]",
]
reason = "pixel bits 255:184 are reserved, register addresses are word aligned, and no register holds data bits 31:28"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after synthesis, so the RTL ties the top's own scan_out low"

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
