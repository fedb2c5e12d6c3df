include = "signoff/skarn_mle.limits.toml"
name = "skarn_mle-eco"
design = "design.json"
patience = 4

[files]
synth = "build/skarn_mle/results/asap7/skarn_mle/base/1_2_yosys.v"
odb = "build/skarn_mle/results/asap7/skarn_mle/hold/6_final.odb"
gds = "build/skarn_mle/results/asap7/skarn_mle/hold/6_final.gds"

# The final top is the Vt stage's routed top with two ECO stages on it: a
# clock buffer beside each tile clock pin (eco/), then a delay buffer before
# each hold endpoint under the hold stage's margin (flow/top_hold.mk). Both
# stages place their buffers on free sites with every other cell locked, so
# no cell of the Vt stage's result moves, and they route again only the nets
# that feed or leave the buffers.
[frozen]
start = "build/skarn_mle/results/asap7/skarn_mle/vt/6_final.odb"
keep = ["logic", "pins", "pin_order", "outline", "placement"]
reason = "an ECO after hand-off must leave the unit's logic, pins, pin order and outline as the cluster placed them, and the new buffers fit into free sites, so the Vt stage's placement stays too"

# the ECO stages' own targets: the clock ECO's sixteen buffers and at most
# TOP_HOLD_MAX_BUFFERS (80) from the hold stage, which stops above that;
# the nets that feed or leave them routed again, with the neighbours that
# the router moves where the new wires meet them: 94 for the clock ECO
# (24 nets routed, 70 neighbours), and for the hold stage at most 160 split
# nets with about three neighbours each, the clock ECO's ratio
[[goal]]
figure = "cells_added"
max = 96

[[goal]]
figure = "nets_rerouted"
max = 750

[[mode]]
name = "func"
sdc = ["constraints/skarn_mle/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/skarn_mle/shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "skarn_tile"
lef = "build/skarn_tile/views/skarn_tile.lef"
gds = "build/skarn_tile/views/skarn_tile.gds"
lib = { slow = "build/skarn_tile/views/skarn_tile_slow.lib", typical = "build/skarn_tile/views/skarn_tile_typical.lib", fast = "build/skarn_tile/views/skarn_tile_fast.lib" }

[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
# bump sites on M9, staggered at 43.2 um on each rail, ten columns a rail
# across the die, the outer ones on the straps at the die edges
sources.VDD = [["M9", 29.88, 29.34], ["M9", 29.88, 72.54], ["M9", 29.88, 115.74], ["M9", 29.88, 158.94], ["M9", 29.88, 202.14], ["M9", 29.88, 245.34], ["M9", 73.08, 29.34], ["M9", 73.08, 72.54], ["M9", 73.08, 115.74], ["M9", 73.08, 158.94], ["M9", 73.08, 202.14], ["M9", 73.08, 245.34], ["M9", 116.28, 29.34], ["M9", 116.28, 72.54], ["M9", 116.28, 115.74], ["M9", 116.28, 158.94], ["M9", 116.28, 202.14], ["M9", 116.28, 245.34], ["M9", 159.48, 29.34], ["M9", 159.48, 72.54], ["M9", 159.48, 115.74], ["M9", 159.48, 158.94], ["M9", 159.48, 202.14], ["M9", 159.48, 245.34], ["M9", 202.68, 29.34], ["M9", 202.68, 72.54], ["M9", 202.68, 115.74], ["M9", 202.68, 158.94], ["M9", 202.68, 202.14], ["M9", 202.68, 245.34], ["M9", 245.88, 29.34], ["M9", 245.88, 72.54], ["M9", 245.88, 115.74], ["M9", 245.88, 158.94], ["M9", 245.88, 202.14], ["M9", 245.88, 245.34], ["M9", 289.08, 29.34], ["M9", 289.08, 72.54], ["M9", 289.08, 115.74], ["M9", 289.08, 158.94], ["M9", 289.08, 202.14], ["M9", 289.08, 245.34], ["M9", 332.28, 29.34], ["M9", 332.28, 72.54], ["M9", 332.28, 115.74], ["M9", 332.28, 158.94], ["M9", 332.28, 202.14], ["M9", 332.28, 245.34], ["M9", 375.48, 29.34], ["M9", 375.48, 72.54], ["M9", 375.48, 115.74], ["M9", 375.48, 158.94], ["M9", 375.48, 202.14], ["M9", 375.48, 245.34], ["M9", 418.68, 29.34], ["M9", 418.68, 72.54], ["M9", 418.68, 115.74], ["M9", 418.68, 158.94], ["M9", 418.68, 202.14], ["M9", 418.68, 245.34]]
sources.VSS = [["M9", 5.08, 26.14], ["M9", 5.08, 69.34], ["M9", 5.08, 112.54], ["M9", 5.08, 155.74], ["M9", 5.08, 198.94], ["M9", 5.08, 242.14], ["M9", 48.28, 26.14], ["M9", 48.28, 69.34], ["M9", 48.28, 112.54], ["M9", 48.28, 155.74], ["M9", 48.28, 198.94], ["M9", 48.28, 242.14], ["M9", 91.48, 26.14], ["M9", 91.48, 69.34], ["M9", 91.48, 112.54], ["M9", 91.48, 155.74], ["M9", 91.48, 198.94], ["M9", 91.48, 242.14], ["M9", 134.68, 26.14], ["M9", 134.68, 69.34], ["M9", 134.68, 112.54], ["M9", 134.68, 155.74], ["M9", 134.68, 198.94], ["M9", 134.68, 242.14], ["M9", 177.88, 26.14], ["M9", 177.88, 69.34], ["M9", 177.88, 112.54], ["M9", 177.88, 155.74], ["M9", 177.88, 198.94], ["M9", 177.88, 242.14], ["M9", 221.08, 26.14], ["M9", 221.08, 69.34], ["M9", 221.08, 112.54], ["M9", 221.08, 155.74], ["M9", 221.08, 198.94], ["M9", 221.08, 242.14], ["M9", 264.28, 26.14], ["M9", 264.28, 69.34], ["M9", 264.28, 112.54], ["M9", 264.28, 155.74], ["M9", 264.28, 198.94], ["M9", 264.28, 242.14], ["M9", 307.48, 26.14], ["M9", 307.48, 69.34], ["M9", 307.48, 112.54], ["M9", 307.48, 155.74], ["M9", 307.48, 198.94], ["M9", 307.48, 242.14], ["M9", 350.68, 26.14], ["M9", 350.68, 69.34], ["M9", 350.68, 112.54], ["M9", 350.68, 155.74], ["M9", 350.68, 198.94], ["M9", 350.68, 242.14], ["M9", 393.88, 26.14], ["M9", 393.88, 69.34], ["M9", 393.88, 112.54], ["M9", 393.88, 155.74], ["M9", 393.88, 198.94], ["M9", 393.88, 242.14]]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan chains are stitched after placement"

# clock-domain crossings of the top, as the plan's table of crossings gives them
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.start_toggle_q", "u_ring.done_toggle_q"]
reason = "START, CONFIG and LOAD events and the operation-complete event cross as toggles through two-stage synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_sequencer.busy"]
to = ["u_ring.u_busy_sync.stage1"]
reason = "busy is a level from a core_clk register, taken into ring_clk through two stages"

[[crossing]]
scheme = "qualified"
from = ["u_ring.load_sram", "u_ring.load_first", "u_ring.load_count", "u_ring.config_size", "u_ring.config_op", "u_ring.config_jstar"]
reason = "held LOAD and CONFIG data, written before the start toggle flips and read by the core only after the synchronized toggle changes; writes are refused while busy, and a ring reset keeps them while a START is in flight"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.sync_rst_n", "u_ring_core_sync.stage1"]
reason = "the core reset enters the core's reset synchronizer, and the ring domain takes it as a level through a two-stage synchronizer that asserts and releases on ring_clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.stage1", "u_ring_reset.sync_rst_n"]
reason = "the ring reset enters only the ring's reset synchronizer, since the core domain does not use it"

[[crossing]]
scheme = "other"
from = ["u_sequencer.busy"]
to = ["u_tile*.core_busy"]
reason = "core_busy is synchronized into ring_clk inside each tile by two stages, a crossing that the tile's own sign-off checks"

[[crossing]]
scheme = "other"
from = ["tile_core_rst_n_q", "tile_ring_rst_n_q"]
to = ["u_tile*.core_rst_n", "u_tile*.ring_rst_n"]
reason = "each tile reset pin is synchronous to its own clock and reaches the other clock inside the tile only through a reset synchronizer, which the tile's own sign-off checks"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_tile*.scan_in"]
reason = "scan_in is driven only while shifting, which shift.sdc times; in func mode the tile chain heads hold their data path with scan_en at 0"

# coverage
[[coverage.exclude]]
module = "skarn_sequencer"
text = ["default: phase_d = PHASE_FINISH;"]
reason = "the ring node refuses a START of op 3, and CONFIG cannot change between an accepted START and the core taking it, so the sequencer never starts op 3"
