SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include flow/tile.mk
include flow/tile_hold.mk
include flow/top.mk
include flow/top_eco.mk
include flow/handoff.mk
include eco/tile_clock.mk
include flow/top_hold.mk
include flow/images.mk
include flow/r12.mk
include flow/measure.mk

SIGNOFF_CORES ?= 8

.PHONY: test model tower-mul bench four-state reset-domains witness-proof tile-early tile-views top-early floorplan-check signoff clean

# checks of every landing
test:
	scripts/ci_checks.sh

model:
	python3 model/test_skarn_model.py

tower-mul:
	scripts/tower_mul_bench.sh

four-state:
	scripts/four_state_reset.sh

reset-domains:
	python3 scripts/check_reset_domains.py --self-test
	python3 scripts/check_reset_domains.py
	python3 scripts/check_reset_domains.py --top skarn_tile

# proofs behind the witness buffer without skid entries (review R20)
witness-proof:
	tests/formal/witness_skid/run.sh

# both levels are run, so that the tile's result is shown when the top fails;
# the ECO's configuration shares the top's design and bench
bench:
	status=0; \
	signoff run signoff/skarn_mle.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out build/checks/bench || status=1; \
	signoff run signoff/skarn_tile.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out build/checks/tile_bench || status=1; \
	signoff run signoff/skarn_mle_eco.toml -j $(SIGNOFF_CORES) --only lock,design --out build/checks/eco_lock || status=1; \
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
TILE_VIEW_RESULTS ?= $(tile_hold_results)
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

# Each level is rebuilt only when the content of its inputs differs from
# that of the build in the cache, because a fresh checkout makes every file
# newer than the cached results. A level's hash covers its RTL, its flow and
# its constraints, and the top's hash also covers the tile's.
SIGNOFF_LOG ?= build/signoff_stages.log
# The tile's hold stage has a stamp of its own, so its files stay out.
tile_sources = $(shell $(tile_make) -s --no-print-directory print-VERILOG_FILES 2>/dev/null | sed -n 's/^VERILOG_FILES: //p') \
  $(filter-out flow/tile/eco_hold.tcl,$(sort $(wildcard flow/tile.mk flow/tile/* flow/common/* constraints/skarn_tile/*))) \
  $(TILE_EXTRA_SOURCES)
# The top's Vt and hold stages have
# stamps of their own, so their scripts stay out. The top's flow reads the tile's
# abstract and timing views, so their content stands for the tile: a change
# inside the tile that leaves them as they were does not rebuild the top.
# The tile's GDS is merged by the Vt stage, whose stamp covers it.
top_tile_views = $(tile_views)/skarn_tile.lef $(tile_views)/skarn_tile_slow.lib $(tile_views)/skarn_tile_fast.lib
top_sources = $(shell $(TOP_FLOW) -s --no-print-directory print-VERILOG_FILES 2>/dev/null | sed -n 's/^VERILOG_FILES: //p') \
  $(filter-out flow/top/eco_vt.tcl flow/top/eco_hold.tcl flow/top/eco_hold_repair.tcl,$(sort $(wildcard flow/top.mk flow/top/* flow/common/* constraints/skarn_mle/*))) \
  $(TOP_EXTRA_SOURCES) $(top_tile_views)
# Called through a variable so that make -n prints these recipes and does
# not run their rm -rf, which it would do for a line naming $$(MAKE).
level_make = $(MAKE)
# a target that fills the top's build folder before its flow, for release 1.2
TOP_SEED ?=
stage_time = echo "$$(date -u '+%F %T') $(1)" >> $(SIGNOFF_LOG)

.PHONY: tile-level tile-hold-level top-level top-vt-level top-eco-clock-level top-eco-hold-level
tile-level:
	mkdir -p build
	hash=$$(cat $(tile_sources) | sha256sum | cut -c1-16); \
	if [ -s $(TILE_WORK)/inputs.hash ] && [ "$$(cat $(TILE_WORK)/inputs.hash)" = "$$hash" ] && [ -s $(tile_eco_results)/6_final.gds ]; then \
	  echo "tile: inputs unchanged ($$hash), cached build kept"; $(call stage_time,tile kept $$hash); \
	else \
	  $(call stage_time,tile start $$hash); \
	  rm -rf $(TILE_WORK) && $(level_make) tile-final && echo $$hash > $(TILE_WORK)/inputs.hash && \
	  $(call stage_time,tile final); \
	fi
	$(level_make) tile-hold-level

# the hold stage on the routed tile and the tile's views, redone when the
# tile or the stage changes
tile-hold-level:
	hash=$$(cat $(TILE_WORK)/inputs.hash flow/tile_hold.mk flow/tile/eco_hold.tcl | sha256sum | cut -c1-16); \
	if [ -s $(TILE_WORK)/hold.hash ] && [ "$$(cat $(TILE_WORK)/hold.hash)" = "$$hash" ] && [ -s $(tile_views)/skarn_tile.gds ]; then \
	  echo "tile hold stage: inputs unchanged ($$hash), cached result kept"; $(call stage_time,tile hold kept $$hash); \
	else \
	  rm -f $(TILE_WORK)/hold.hash && $(level_make) tile-hold && $(call stage_time,tile hold $$hash) && \
	  $(level_make) tile-views && echo $$hash > $(TILE_WORK)/hold.hash && $(call stage_time,tile views); \
	fi

top-level: tile-level
	cat $(top_sources) > /dev/null
	hash=$$(cat $(top_sources) | sha256sum | cut -c1-16); \
	if [ -s $(TOP_WORK)/inputs.hash ] && [ "$$(cat $(TOP_WORK)/inputs.hash)" = "$$hash" ] && [ -s $(TOP_RESULTS)/6_final.gds ]; then \
	  echo "top: inputs unchanged ($$hash), cached build kept"; $(call stage_time,top kept $$hash); \
	else \
	  $(call stage_time,top start $$hash); \
	  rm -rf $(TOP_WORK) && $(level_make) $(TOP_SEED) top-final && $(call stage_time,top final) && \
	  echo $$hash > $(TOP_WORK)/inputs.hash; \
	fi
	$(level_make) top-vt-level

# the Vt stage on the routed top, which also merges the tile's GDS, redone
# when the top, the stage or the tile's GDS changes
top-vt-level:
	hash=$$(cat $(TOP_WORK)/inputs.hash flow/top_eco.mk flow/top/eco_vt.tcl $(tile_views)/skarn_tile.gds | sha256sum | cut -c1-16); \
	if [ -s $(TOP_WORK)/vt.hash ] && [ "$$(cat $(TOP_WORK)/vt.hash)" = "$$hash" ] && [ -s $(top_vt_results)/6_final.gds ]; then \
	  echo "top Vt stage: inputs unchanged ($$hash), cached result kept"; $(call stage_time,top vt kept $$hash); \
	else \
	  rm -f $(TOP_WORK)/vt.hash && $(level_make) top-eco-vt && echo $$hash > $(TOP_WORK)/vt.hash && \
	  $(call stage_time,top vt $$hash); \
	fi

# the ECO of release 1.1 on the Vt stage's result, redone when release 1.0's
# top or the ECO's own files change
top-eco-clock-level: top-level
	hash=$$(cat $(TOP_WORK)/vt.hash $(sort $(wildcard eco/*)) | sha256sum | cut -c1-16); \
	if [ -s $(TOP_WORK)/clock.hash ] && [ "$$(cat $(TOP_WORK)/clock.hash)" = "$$hash" ] && [ -s $(top_clock)/6_final.gds ]; then \
	  echo "top ECO stage: inputs unchanged ($$hash), cached result kept"; $(call stage_time,top eco clock kept $$hash); \
	else \
	  rm -f $(TOP_WORK)/clock.hash && $(level_make) top-eco-clock && echo $$hash > $(TOP_WORK)/clock.hash && \
	  $(call stage_time,top eco clock $$hash); \
	fi

# the hold stage on the clock ECO's result, redone when that result or the
# stage changes
top-eco-hold-level: top-eco-clock-level
	hash=$$(cat $(TOP_WORK)/clock.hash flow/top_hold.mk flow/top/eco_hold.tcl flow/top/eco_hold_repair.tcl | sha256sum | cut -c1-16); \
	if [ -s $(TOP_WORK)/hold.hash ] && [ "$$(cat $(TOP_WORK)/hold.hash)" = "$$hash" ] && [ -s $(top_hold_results)/6_final.gds ]; then \
	  echo "top hold stage: inputs unchanged ($$hash), cached result kept"; $(call stage_time,top eco hold kept $$hash); \
	else \
	  rm -f $(TOP_WORK)/hold.hash && $(level_make) top-eco-hold && echo $$hash > $(TOP_WORK)/hold.hash && \
	  $(call stage_time,top eco hold $$hash); \
	fi

# full rebuild of both levels and the ECO, and sign-off of the tile and of
# the ECO's configuration of the top, tile first; 'make r12-signoff' does the
# same for release 1.2 with its own configurations
# The tile's sign-off runs beside the top's build (TILE_SIGNOFF_CORES
# threads beside the top flow's own), since the top's levels check reads the
# tile's finished run. The checks that read only the final databases run
# beside the top's sign-off (SIGNOFF_CORES threads), and the IR sum, which
# reads both sign-off reports, after it. Every sign-off run and check runs
# even after a failure, and the target fails at the end.
TILE_SIGNOFF_CORES ?= 6
TILE_SIGNOFF_CONFIG ?= signoff/skarn_tile.toml
TOP_SIGNOFF_CONFIG ?= signoff/skarn_mle_eco.toml
TOP_LEVEL_TARGET ?= top-eco-hold-level
# --record after a change that moves a level's figures
TOP_SIGNOFF_FLAGS ?=
TILE_SIGNOFF_FLAGS ?=
SIGNOFF_RUN_LOGS ?= build/signoff_tile
SIGNOFF_CHECKS_LOG ?= build/signoff_checks.log
SIGNOFF_CHECKS_ENV ?=
signoff:
	$(level_make) tile-level
	status=0; rm -f $(SIGNOFF_RUN_LOGS).rc; \
	( signoff run $(TILE_SIGNOFF_CONFIG) -j $(TILE_SIGNOFF_CORES) $(TILE_SIGNOFF_FLAGS) > $(SIGNOFF_RUN_LOGS).log 2>&1; \
	  echo $$? > $(SIGNOFF_RUN_LOGS).rc; $(call stage_time,tile sign-off) ) & \
	topfail=0; $(level_make) $(TOP_LEVEL_TARGET) || { topfail=1; status=1; }; \
	wait; \
	tail -4 $(SIGNOFF_RUN_LOGS).log; \
	[ "$$(cat $(SIGNOFF_RUN_LOGS).rc 2>/dev/null)" = 0 ] || status=1; \
	if [ $$topfail = 0 ]; then \
	  $(SIGNOFF_CHECKS_ENV) scripts/signoff_checks.sh databases > $(SIGNOFF_CHECKS_LOG) 2>&1 & \
	  signoff run $(TOP_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(TOP_SIGNOFF_FLAGS) || status=1; \
	  $(call stage_time,top sign-off); \
	  wait; cat $(SIGNOFF_CHECKS_LOG); $(call stage_time,database checks); \
	  $(SIGNOFF_CHECKS_ENV) scripts/signoff_checks.sh ir || status=1; \
	  $(call stage_time,checks); \
	else \
	  echo "the top was not built: no top sign-off, no checks"; \
	fi; \
	exit $$status

clean:
	rm -rf build/checks build/signoff
