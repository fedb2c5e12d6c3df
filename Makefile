SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include flow/tile.mk
include flow/top.mk
include flow/top_eco.mk
include flow/handoff.mk

SIGNOFF_CORES ?= 8

.PHONY: test model tower-mul bench four-state tile-early tile-views top-early floorplan-check signoff clean

# checks of every landing
test:
	scripts/ci_checks.sh

model:
	python3 model/test_skarn_model.py

tower-mul:
	scripts/tower_mul_bench.sh

four-state:
	scripts/four_state_reset.sh

# both levels are run, so that the tile's result is shown when the top fails
bench:
	status=0; \
	signoff run signoff/skarn_mle.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out build/checks/bench || status=1; \
	signoff run signoff/skarn_tile.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out build/checks/tile_bench || status=1; \
	exit $$status

tile-early: tile-place
	signoff run signoff/skarn_tile.toml -j $(SIGNOFF_CORES) --early $(tile_results)/3_place.odb --out build/checks/tile_early

top-early: top-synth
	signoff run signoff/skarn_mle.toml -j $(SIGNOFF_CORES) --early $(TOP_RESULTS)/1_2_yosys.v --out build/checks/top_early

# the tree and repair add about 2.5 points to the placed tile (51.9% placed,
# 54.4% routed in tile_run5), so the placed tile is held to 51%
floorplan-check: tile-place
	ODB=$(tile_results)/3_place.odb UTILIZATION_MIN=51 openroad -exit -no_splash -no_init scripts/check_floorplan.tcl

# timing and abstract views of the tile, one session a corner
TILE_VIEW_RESULTS ?= $(tile_eco_results)
TILE_VIEW_STAGE ?= 6_final
tile_views = $(TILE_WORK)/views
tile-views:
	rm -rf $(tile_views).new
	mkdir -p $(tile_views).new
	# write_timing_model would count the clock port's driving cell into every arc
	grep -v '^set_driving_cell' $(TILE_VIEW_RESULTS)/$(TILE_VIEW_STAGE).sdc > $(tile_views).new/skarn_tile_views.sdc
	for corner in slow typical fast; do \
	  $(tile_make) run RUN_SCRIPT=$(CURDIR)/flow/tile/views.tcl RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner \
	    TILE_VIEW_ODB=$(abspath $(TILE_VIEW_RESULTS)/$(TILE_VIEW_STAGE).odb) TILE_VIEW_SPEF=$(abspath $(TILE_VIEW_RESULTS)/$(TILE_VIEW_STAGE).spef) \
	    TILE_VIEW_SDC=$(tile_views).new/skarn_tile_views.sdc TILE_VIEW_DIR=$(tile_views).new || exit 1; \
	  test -s $(tile_views).new/skarn_tile_$$corner.lib || exit 1; \
	done
	cmp $(tile_views).new/skarn_tile_slow.lef $(tile_views).new/skarn_tile_fast.lef
	mv $(tile_views).new/skarn_tile_slow.lef $(tile_views).new/skarn_tile.lef
	rm $(tile_views).new/skarn_tile_typical.lef $(tile_views).new/skarn_tile_fast.lef
	if [ $(TILE_VIEW_STAGE) = 6_final ]; then cp $(TILE_VIEW_RESULTS)/6_final.gds $(tile_views).new/skarn_tile.gds; fi
	rm -rf $(tile_views)
	mv $(tile_views).new $(tile_views)

# full rebuild and sign-off of both levels, tile first
# The top reads the views of the tile's ECO database, so they are written
# before the top's flow starts. Every sign-off run and check runs even after
# a failure, and the target fails at the end.
signoff: tile-final
	$(MAKE) tile-views
	$(MAKE) top-final
	status=0; \
	signoff run signoff/skarn_tile.toml -j $(SIGNOFF_CORES) || status=1; \
	signoff run signoff/skarn_mle.toml -j $(SIGNOFF_CORES) || status=1; \
	scripts/signoff_checks.sh || status=1; \
	exit $$status

clean:
	rm -rf build/checks build/signoff
