# Hold margin inside the routed tile for flat timing at the top: Vt swaps
# on register-to-register hold paths of the extracted ECO tile, which keep
# every wire, then the flow's final report and GDS (FLOW_VARIANT hold). Its
# result is the tile's final database, which the views, sign-off, the
# checks and the hand-off read. The stage has a stamp of its own, so this
# file and its script stay out of the tile's input hash.
tile_hold_results = $(TILE_WORK)/results/asap7/skarn_tile/hold

# Flat timing read a register pair of a tile 11.9 ps worse than the tile
# alone (flat_run10), for the top's wire to the tile's clock pin; the
# margin adds 6 ps to that.
TILE_HOLD_MARGIN ?= 18

.PHONY: tile-hold
tile-hold:
	rm -rf $(tile_hold_results)
	mkdir -p $(tile_hold_results)
	$(tile_make) FLOW_VARIANT=hold run RUN_SCRIPT=$(tile_root)/flow/tile/eco_hold.tcl RUN_LOG_NAME_STEM=6_eco_hold \
	  TILE_HOLD_SOURCE=$(tile_eco_results) TILE_HOLD_MARGIN=$(TILE_HOLD_MARGIN)
	cp $(tile_eco_results)/6_final.sdc $(tile_hold_results)/6_1_fill.sdc
	cp $(tile_eco_results)/6_final.sdc $(tile_hold_results)/6_final.sdc
	cp $(tile_eco_results)/scan_chains.txt $(tile_hold_results)/scan_chains.txt
	$(tile_make) FLOW_VARIANT=hold do-6_report do-gds
