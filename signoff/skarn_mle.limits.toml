kind = "block"
kit = "asap7"
cells = 30000                  # twice the planned 15,000-cell top, tiles excluded

[limits]
ir_drop_pct = 2.5              # the top's share of the 3% static drop per rail, beside the tile's 0.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 3.0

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

# witness interface, from the cluster scratchpad
[[timing.port]]
name = "wit_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# output interface, to the abutting sumcheck unit
[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# configuration ring
[[timing.port]]
name = "ring_in*"
modes = ["func"]
input_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# scan shift at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# clocks, resets and scan pins in functional mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[goal]]
figure = "bench_eval_cycles"
max = 65600                    # a 2^22-bit column: 65,536 words and at most 64 cycles of drain

[[goal]]
figure = "bench_expand_cycles"
max = 65536                    # a 2^19-entry table: one 8-entry beat every cycle, first beat to last

[[goal]]
figure = "die_area_um2"
max = 113945                   # outline at RTL freeze, 420.336 x 271.080 um, set by the tile outline; never grows
