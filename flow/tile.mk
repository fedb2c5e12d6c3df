tile_root := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

FLOW_HOME ?= /opt/orfs/flow
TILE_WORK ?= $(tile_root)/build/skarn_tile
TILE_CORES ?= 8

# The platform sets DONT_USE_CELLS with '=', so only the command line can change it. DFFHQx4 has no
# scan twin. SDFH is left usable, so that repair can size the scan flops that the flow puts in.
tile_dont_use = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7*

tile_make = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(tile_root)/flow/tile/config.mk \
  WORK_HOME=$(TILE_WORK) NUM_CORES=$(TILE_CORES) DONT_USE_CELLS='$(tile_dont_use)'

tile_results = $(TILE_WORK)/results/asap7/skarn_tile/base
tile_eco_results = $(TILE_WORK)/results/asap7/skarn_tile/eco

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-route tile-final tile-eco tile-clean tile-slices

tile-synth:
	$(tile_make) synth

tile-floorplan:
	$(tile_make) floorplan

tile-place:
	$(tile_make) place

tile-cts:
	$(tile_make) cts

tile-route:
	$(tile_make) route

tile-final:
	$(tile_make) finish
	$(MAKE) -f $(tile_root)/flow/tile.mk tile-eco

# The last setup, slew and hold misses of the routed tile are fixed on its final database, which the
# flow's own final report and GDS steps then take as their input (FLOW_VARIANT eco).
tile-eco: $(tile_eco_results)/6_final.gds

$(tile_eco_results)/6_final.gds: $(tile_results)/6_final.odb $(tile_root)/flow/tile/eco.tcl $(tile_root)/flow/tile/eco_vt.tcl
	mkdir -p $(tile_eco_results)
	$(tile_make) FLOW_VARIANT=eco run RUN_SCRIPT=$(tile_root)/flow/tile/eco.tcl RUN_LOG_NAME_STEM=6_eco \
	  TILE_ECO_SOURCE=$(tile_results)
	cp $(tile_results)/6_final.sdc $(tile_eco_results)/6_1_fill.sdc
	cp $(tile_results)/6_final.sdc $(tile_eco_results)/6_final.sdc
	cp $(tile_results)/scan_chains.txt $(tile_eco_results)/scan_chains.txt
	$(tile_make) FLOW_VARIANT=eco do-6_report do-gds
	$(MAKE) -f $(tile_root)/flow/tile.mk tile-eco-vt

# Vt swaps on the extracted ECO tile, which keep every wire, then the final
# report and GDS again
.PHONY: tile-eco-vt
tile-eco-vt:
	$(tile_make) FLOW_VARIANT=eco run RUN_SCRIPT=$(tile_root)/flow/tile/eco_vt.tcl RUN_LOG_NAME_STEM=6_eco_vt \
	  TILE_ECO_SOURCE=$(tile_eco_results)
	$(tile_make) FLOW_VARIANT=eco do-6_report do-gds

tile-clean:
	rm -rf $(TILE_WORK)

tile-slices:
	DB=$(tile_eco_results)/6_final.odb openroad -exit -no_splash -no_init $(tile_root)/scripts/check_slices.tcl
