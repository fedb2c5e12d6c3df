include = "signoff/skarn_tile.limits.toml"
name = "skarn_tile-r12"
design = "designs/skarn_tile.json"

[files]
synth = "build/r12/skarn_tile/results/asap7/skarn_tile/base/1_2_yosys.v"
odb = "build/r12/skarn_tile/results/asap7/skarn_tile/hold/6_final.odb"
gds = "build/r12/skarn_tile/results/asap7/skarn_tile/hold/6_final.gds"

# release 1.2: a designed tree of at most 160 ps at SS, less power, and no
# more cells than release 1.1's tile (21,575)
[[goal]]
figure = "clock_arrival_core_clk_func_SS_ns"
max = 0.160

[[goal]]
figure = "power_mw"
max = 13.2

[[goal]]
figure = "placed_cells"
max = 21575

[[mode]]
name = "func"
sdc = ["constraints/skarn_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/skarn_tile/shift.sdc"]

# the tile is tested where it stands, and the top's RTL around it reads the SRAMs
[[macro]]
name = "fakeram_256x128"

[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# clock-domain crossings of the tile, as the plan's table of crossings gives them
[[crossing]]
scheme = "synchroniser"
from = ["core_busy"]
to = ["ring.busy_sync.stage1"]
reason = "core_busy is a level from the band register, taken into ring_clk through two stages"

[[crossing]]
scheme = "synchroniser"
from = ["ring.coefficient_toggle_q"]
reason = "the coefficient toggle enters core_clk through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["ring.coefficient"]
to = ["base_q"]
reason = "the held coefficient is copied into base_q only after the synchronized toggle changes, two core_clk edges after it is seen"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["ring.ring_reset_core.stage1", "ring.ring_reset_core.sync_rst_n"]
reason = "the core end of the coefficient crossing takes the ring reset through a reset synchronizer in core_clk"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["ring.core_reset_ring.stage1", "ring.core_reset_ring.sync_rst_n"]
reason = "the ring end of the crossings takes the core reset through a reset synchronizer in ring_clk"

# port budgets of the tile, from the top's wiring (doc/plan.rst, Timing budgets)
[[timing.port]]
name = "factor_data*"
modes = ["func"]
input_ns = [0.0, 0.76]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "sum_data*"
modes = ["func"]
input_ns = [0.0, 0.75]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "weight_data*"
modes = ["func"]
input_ns = [0.0, 0.75]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 0.54]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "core_busy"
modes = ["func"]
input_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# derived again from the flat arrival of 224.7 ps (doc/plan.rst, Timing budgets)
[[timing.port]]
name = "result_*"
modes = ["func"]
output_ns = [0.0, 0.72]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ring_in*"
modes = ["func"]
input_ns = [0.0, 2.77]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ring_rst_n"
modes = ["func"]
input_ns = [0.0, 2.77]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_ns = [0.0, 2.77]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.72]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# bench at the tile's own ports, for the command timing and the coefficient crossing
[[extra_bench]]
top = "skarn_tile_tb"
files = ["tb/skarn_tile_tb.sv"]
plusargs = ["+test=commands +seed=1", "+test=coefficient +seed=2"]
