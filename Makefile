SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include flow/tile.mk
include flow/top.mk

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
TILE_VIEW_STAGE ?= 6_final
tile-views:
	for corner in slow typical fast; do \
	  $(tile_make) do-generate_abstract ABSTRACT_SOURCE=$(TILE_VIEW_STAGE) CORNERS=$$corner || exit 1; \
	done
	mkdir -p $(TILE_WORK)/views
	cp $(tile_results)/skarn_tile.lef $(TILE_WORK)/views/
	# each corner's view gets a library name of its own, since the top reads two at once
	for corner in slow typical fast; do \
	  sed '1,20s/^library *( *skarn_tile *)/library (skarn_tile_'$$corner')/' $(tile_results)/skarn_tile_$$corner.lib \
	    > $(TILE_WORK)/views/skarn_tile_$$corner.lib || exit 1; \
	done
	if [ $(TILE_VIEW_STAGE) = 6_final ]; then cp $(tile_results)/6_final.gds $(TILE_WORK)/views/skarn_tile.gds; fi

# full rebuild and sign-off of both levels, tile first
signoff: tile-final top-final
	signoff run signoff/skarn_tile.toml -j $(SIGNOFF_CORES)
	signoff run signoff/skarn_mle.toml -j $(SIGNOFF_CORES)

clean:
	rm -rf build/checks build/signoff
