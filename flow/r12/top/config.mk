# the tile views of release 1.2, unless given
release_root := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../../..)
TILE_VIEWS ?= $(release_root)/build/r12/skarn_tile/views
include $(dir $(lastword $(MAKEFILE_LIST)))../../top/config.mk
release_flow = $(SKARN_ROOT)/flow/r12/top

# floorplan
export PDN_TCL = $(release_flow)/pdn.tcl

# The clock's long nets run on the two upper layers, whose resistance is a
# third of the lower ones' (runs/top_clock_r12.rst).
export MIN_CLK_ROUTING_LAYER = M6

# repair
# The margins cover the 99.9th percentile of extracted over estimated slew
# once the layer values of parasitics.tcl are used (runs/top_rc_r12.rst).
export LAYER_PARASITICS_FILE = $(release_flow)/parasitics.tcl
export SLEW_MARGIN = 30
export CAP_MARGIN = 25
# No power recovery after global route: repair_timing -recover_power had
# resized 8,591 cells for 0.1% of area after 50 minutes, still running,
# and the unit's power is mostly switching, which a Vt swap does not touch
# (top_grt_r12_recover). The flow's own step would also stop on its power
# report with two corners (STA-0103).
export RECOVER_POWER = 0

# clock tree
# Branches under the top's gates and free registers are built before the
# tree step (clock_pre.tcl), which then builds nothing, and the spines and
# the tile pins' drivers after it (clock_spine.tcl).
export PRE_CTS_TCL = $(release_flow)/clock_pre.tcl
export POST_CTS_TCL = $(release_flow)/clock_spine.tcl
# mean core_clk and ring_clk register arrival of the tile at SS, midway
# between early and late, in ps, on the routed tile (tile_r12_2)
export TILE_INSERTION_CORE = 148
export TILE_INSERTION_RING = 149
# spines and taps
export TOP_SPINE_CELL = BUFx16f_ASAP7_75t_SL
export TOP_SPINE_STEP = 95
export TOP_TILE_DRIVER_CELL = BUFx12f_ASAP7_75t_SL
# spine nets: 0.16 um wide on M6 and M7. The rule keeps the default spacing:
# the detailed router applies the layers' wide-wire spacing (0.072 um) from
# the technology's spacing table anyway, while a rule spacing of 0.072 made
# the global router charge the spines far beyond their tracks where they
# pass the macros' edges (capacity 15 to 24, usage 300), take 30 rounds
# (34 min) to clear it and send signal nets round over the tiles to the
# die's edge, where no repeater can be placed (runs/top_clock_r12.rst,
# wide spines in the build).
export TOP_SPINE_NDR_LAYERS = M6 M7
export TOP_SPINE_NDR_WIDTH = 0.16
export TOP_SPINE_NDR_SPACING = 0.032
export TOP_SPINE_PAD_CELL = BUFx4f_ASAP7_75t_SL
export TOP_SPINE_PAD_PS = 15
export TOP_TAP_SINKS = 6
export TOP_TAP_SPAN = 80
# SRAMs are clocked 40 ps ahead of the registers, for their input hold
export TOP_SRAM_CLOCK_CELL = BUFx4f_ASAP7_75t_SL
export TOP_SRAM_CLOCK_LEAD = 40

# branches under the top's clock gates and free registers
export TOP_CLOCK_GATE = ICGx5_ASAP7_75t_SL
export TOP_CLOCK_DRIVER = BUFx16f_ASAP7_75t_SL
export TOP_CLOCK_TRUNK = BUFx16f_ASAP7_75t_SL
export TOP_CLOCK_LEAF = BUFx12f_ASAP7_75t_SL
export TOP_CLOCK_FREE = BUFx4f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL
export TOP_CLOCK_LEAF_SINKS = 32
export TOP_CLOCK_LEAF_SPAN = 20
export TOP_CLOCK_TRUNK_LEAVES = 8
export TOP_CLOCK_TRUNK_SPAN = 60
export TOP_CLOCK_FREE_SPAN = 150
export TOP_CLOCK_SMALL_GROUP = 4
# gates and their drivers stand at the centre of the branch's top level
export TOP_CLOCK_DRIVER_AT = trunks
export TOP_CLOCK_MOVE_GATES = 1
