# Telluride-PFU lane partition: the specification's limits

kind = "block"
kit  = "asap7"
cells = 40000                     # twice the lane's estimate of 20,000

[timing]

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.033]

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[limits]
ir_drop_pct = 1.0                 # the partition's share of the 3% per rail

[power]
macro_mw = { fakeram7_64x256 = 4.0 }
