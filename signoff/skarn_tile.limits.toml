kind = "block"
kit = "asap7"
cells = 40000                  # twice the planned 20,000-cell tile

[limits]
ir_drop_pct = 0.5              # the tile's share of the 3% static drop per rail, beside the top's 2.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[goal]]
figure = "die_area_um2"
max = 6369.2                   # outline at RTL freeze, 88.020 x 72.360 um, for 54% utilization; never grows
