# Telluride-PFU top level: the specification's limits

kind = "block"
kit  = "asap7"
cells = 20000                     # twice the top's own estimate of 10,000

[timing]

# Functional mode: main clock 900 MHz, register port clock 200 MHz
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name           = "reg_clk"
modes          = ["func"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.033]

# Scan shift at 100 MHz on every clock
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.033]

# Pixel and heatmap streams, west edge
[[timing.port]]
name      = ["pix_*", "hm_*"]
modes     = ["func"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# Label stream, east edge
[[timing.port]]
name      = ["lbl_*"]
modes     = ["func"]
input_ns  = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# Register port, north edge, on reg_clk
[[timing.port]]
name      = ["reg_*"]
modes     = ["func"]
input_ns  = [0.0, 2.25]
output_ns = [0.0, 2.25]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# Clocks, resets and scan ports in functional mode
[[timing.port]]
name       = "*"
modes      = ["func"]
input_pct  = [0, 50]
output_pct = [0, 50]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10

# Every port in scan shift
[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0, 50]
output_pct = [0, 50]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10

[routing]
top_layer        = "M7"
top_supply_layer = "M7"

[limits]
ir_drop_pct = 2.0                 # of the 3% per rail, 1% is left to each partition

[power]
macro_mw = { fakeregfile_128x64 = 3.0 }

# Sustained workload at one pixel per cycle
[[goal]]
figure = "bench_pixels_per_cycle"
min    = 0.99

# Outline at RTL freeze: the NPU's 2:1 slot of 421.20 x 210.60 um, sized so
# that the routed partitions fill 54% (lane) and 52% (center) of their rows
[[goal]]
figure = "die_area_um2"
min    = 88260
max    = 89150

[[goal]]
figure = "die_aspect"
value  = "die_width_um / die_height_um"
min    = 1.995
max    = 2.005
