TOP_WORK ?= $(CURDIR)/build/skarn_mle
TOP_CONFIG ?= $(CURDIR)/flow/top/config.mk
TOP_CORES ?= 11

# The platform assigns DONT_USE_CELLS with '=', which only a command-line value
# overrides. DFFHQx4 has no scan twin. SDFH stays usable, so that repair can
# resize the scan flops that the flow swaps in.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7*

TOP_FLOW = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) \
	NUM_CORES=$(TOP_CORES) DONT_USE_CELLS='$(TOP_DONT_USE)'
TOP_RESULTS = $(TOP_WORK)/results/asap7/skarn_mle/base

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-final top-check top-slices top-image

top-synth:
	$(TOP_FLOW) synth

top-floorplan: top-synth
	$(TOP_FLOW) floorplan

top-place: top-floorplan
	$(TOP_FLOW) place

top-cts: top-place
	$(TOP_FLOW) cts

# global route alone, to judge a run before its detailed route
top-grt: top-cts
	$(TOP_FLOW) grt

top-route: top-cts
	$(TOP_FLOW) route

top-final: top-route
	$(TOP_FLOW) finish

top-check: top-place
	ODB=$(TOP_RESULTS)/3_place.odb TILE_ODB=$(tile_results)/3_place.odb TOP_CONFIG=$(TOP_CONFIG) \
	  openroad -exit -no_splash -no_init $(CURDIR)/scripts/check_floorplan.tcl

top-slices: top-route
	DB=$(TOP_RESULTS)/5_route.odb TABLE=$(CURDIR)/flow/top/slices.tcl \
	  openroad -exit -no_splash -no_init $(CURDIR)/scripts/check_slices.tcl

top-image:
	ODB=$(TOP_RESULTS)/6_final.odb PNG=$(CURDIR)/runs/skarn_mle_routed.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash $(CURDIR)/flow/top/image.tcl
	ODB=$(TILE_FINAL)/6_final.odb PNG=$(CURDIR)/runs/skarn_tile_routed.png RESOLUTION=0.3 QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash $(CURDIR)/flow/top/image.tcl

# checks across both levels and the hand-off views, on the final databases
TOP_FINAL ?= $(TOP_RESULTS)
TILE_FINAL ?= $(tile_hold_results)
FLAT_TIMING_OUT ?= $(CURDIR)/build/flat_timing
FLAT_TIMING_CORES ?= 2
TILE_REPORT ?= $(CURDIR)/build/signoff/skarn_tile/report.json
TOP_REPORT ?= $(CURDIR)/build/signoff/skarn_mle/report.json

top_print = $(MAKE) --no-print-directory -s -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK)

.PHONY: flat-timing top-scan ir-sum

# One session a mode and corner, since a session with both corners loaded
# mixes their clock latencies. The tiles are read as netlists, so their
# Liberty views stay out of the library list.
flat-timing:
	mkdir -p $(FLAT_TIMING_OUT)
	sram_lib=$$($(top_print) print-SRAM_LIB | sed -n 's/^SRAM_LIB: //p'); \
	status=0; \
	for corner in slow fast; do \
	  list=$$([ $$corner = slow ] && echo WC_NLDM_LIB_FILES || echo BC_NLDM_LIB_FILES); \
	  libs="$$($(top_print) print-$$list | sed -n "s/^$$list: //p") $$sram_lib"; \
	  for mode in func shift; do \
	    log=$(FLAT_TIMING_OUT)/$${mode}_$$corner.log; \
	    TOP_NETLIST=$(TOP_FINAL)/6_final.v TOP_SPEF=$(TOP_FINAL)/6_final.spef \
	    TILE_NETLIST=$(TILE_FINAL)/6_final.v TILE_SPEF=$(TILE_FINAL)/6_final.spef \
	    SDC=$(CURDIR)/constraints/skarn_mle/$$mode.sdc MODE=$$mode CORNER=$$corner LIBS="$$libs" OUT=$(FLAT_TIMING_OUT) \
	    FLAT_BALANCE_PS='$(FLAT_BALANCE_PS)' \
	      sta -threads $(FLAT_TIMING_CORES) -no_splash -exit $(CURDIR)/scripts/flat_timing.tcl > $$log 2>&1; \
	    grep -E '^(setup|hold|clock balance|miss|FLAT TIMING)' $$log; \
	    grep -q '^FLAT TIMING PASS' $$log || { status=1; echo "FLAT TIMING FAIL: $$mode $$corner (see $$log)"; }; \
	  done; \
	done; \
	exit $$status

# scan shift through every chain of the top and of the tiles inside it
top-scan:
	SCAN_WORK=$(CURDIR)/build/scan_shift/top scripts/scan_shift.sh top $(TOP_FINAL)/6_final.v $(TOP_FINAL)/scan_chains.txt \
	  $(TILE_FINAL)/6_final.v $(TILE_FINAL)/scan_chains.txt

# static drop of both levels, from their full sign-off runs
ir-sum:
	python3 scripts/ir_sum.py $(TILE_REPORT) $(TOP_REPORT)
