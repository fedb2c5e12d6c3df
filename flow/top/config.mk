export SKARN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
top_flow = $(SKARN_ROOT)/flow/top

export PLATFORM = asap7
export DESIGN_NAME = skarn_mle
export DESIGN_NICKNAME = skarn_mle

# design
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(addprefix $(SKARN_ROOT)/rtl/,skarn_mle.sv skarn_top_ring.sv skarn_sequencer.sv \
  skarn_witness_buffer.sv skarn_table_load.sv skarn_lookup.sv skarn_weight_shifter.sv \
  skarn_output_buffer.sv skarn_sram.sv skarn_sync.sv skarn_reset_sync.sv skarn_clock_gate.sv)
export FUNC_SDC = $(SKARN_ROOT)/constraints/skarn_mle/func.sdc
export FLOW_SDC = $(top_flow)/flow.sdc
export SDC_FILE = $(FLOW_SDC)
export ABC_CLOCK_PERIOD_IN_PS = 1000

# The platform's adder map builds ripple chains of half adders, which are too
# slow for the witness counters behind wit_valid. Without it Yosys builds
# Kogge-Stone carries.
export ADDER_MAP_FILE =

# hardened tile, from the tile flow
TILE_VIEWS ?= $(SKARN_ROOT)/build/skarn_tile/views
export TILE_LEF ?= $(TILE_VIEWS)/skarn_tile.lef
export TILE_LIB_SLOW ?= $(TILE_VIEWS)/skarn_tile_slow.lib
export TILE_LIB_FAST ?= $(TILE_VIEWS)/skarn_tile_fast.lib
export TILE_GDS ?= $(TILE_VIEWS)/skarn_tile.gds

SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

export ADDITIONAL_LEFS = $(SRAM_LEF) $(TILE_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIB) $(TILE_LIB_SLOW)
export ADDITIONAL_GDS = $(TILE_GDS)

# corners
# synthesis maps at the slow corner, the later stages repair both
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(TILE_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(TILE_LIB_FAST)
export LAYER_PARASITICS_FILE = $(top_flow)/parasitics.tcl

# floorplan
# the die, the macros and the pins follow from the tile and SRAM outlines
export PRE_FLOORPLAN_TCL = $(top_flow)/floorplan.tcl
export FOOTPRINT_TCL = $(top_flow)/pins.tcl
export POST_FLOORPLAN_TCL = $(top_flow)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(top_flow)/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(top_flow)/pdn.tcl

# the top routes on M2 to M7 and keeps M8 and M9 for supply
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(top_flow)/fastroute.tcl

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(top_flow)/place_prepare.tcl
export PLACE_DENSITY = 0.55
# Repair can put a wire buffer over a tile, a hard blockage, far from its
# edge (wire11699, 24 um inside u_tile4 on the ring_out[11] wire), so
# legalization may move a cell as far as it needs (the values are in um,
# in place of the default 500 sites and 100 rows).
export DETAIL_PLACEMENT_ARGS = -max_displacement {1000 200}
export POST_DETAIL_PLACE_TCL = $(top_flow)/place_repair.tcl

# Long band nets extract 20 to 40% over their estimate (runs/top_rc.rst), so
# repair keeps that much margin on slew and capacitance. Top run 11 repaired
# slew with 20% margin after global route (0.256 ns), and net17060 extracted
# at 0.341 ns after routing, 1.33 times over: 35% (0.208 ns) leaves that net
# at about 0.28 ns.
export SLEW_MARGIN = 35
export CAP_MARGIN = 20

# clock tree
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels -sink_clustering_max_diameter 40 \
  -sink_clustering_size 16 -distance_between_buffers 60 -buf_list {$(CTS_BUF_LIST)}
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(top_flow)/cts_pre.tcl
export POST_CTS_TCL = $(top_flow)/cts_post.tcl
export HOLD_SLACK_MARGIN = 10

# reports
export PRE_FINAL_REPORT_TCL = $(top_flow)/final_pre.tcl
