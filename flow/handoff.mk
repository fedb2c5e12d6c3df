HANDOFF ?= $(CURDIR)/build/handoff
HANDOFF_RELEASE ?= 1.1
TOP_VIEW_STAGE ?= 6_final
TILE_VIEWS ?= $(CURDIR)/build/skarn_tile/views
HANDOFF_THREADS ?= 2
# conditions that the ports are timed at (scripts/port_timing.tcl), each in
# a session of its own, side by side
HANDOFF_CONDITIONS = table load heavy clock

handoff_dir = $(HANDOFF)/skarn_mle-$(HANDOFF_RELEASE)
handoff_work = $(HANDOFF)/work
handoff_results = $(handoff_work)/results/asap7/skarn_mle/base
handoff_ports = $(HANDOFF)/ports
handoff_models = $(HANDOFF)/models
top_view_flow = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(handoff_work) NUM_CORES=$(HANDOFF_THREADS) \
	DONT_USE_CELLS='$(TOP_DONT_USE)'

# libraries of one corner, for the sessions outside the flow
top_variable = $(shell $(top_print) print-$(1) | sed -n 's/^$(1): //p')
cells_slow = $(call top_variable,WC_NLDM_LIB_FILES) $(call top_variable,SRAM_LIB)
cells_typical = $(call top_variable,TC_NLDM_LIB_FILES) $(call top_variable,SRAM_LIB)
cells_fast = $(call top_variable,BC_NLDM_LIB_FILES) $(call top_variable,SRAM_LIB)

.PHONY: top-views handoff-views handoff-sdc handoff handoff-check

# Abstract and raw timing models of the full unit, one session a corner.
# The flow's SDC is given without set_driving_cell, because write_timing_model
# would count the clock port's driving cell into every arc, and without its
# setup exception from scan_in, so that the model has the shift-mode arcs.
top-views:
	test -f $(TOP_FINAL)/$(TOP_VIEW_STAGE).odb
	rm -rf $(handoff_work) $(handoff_models)
	rm -f $(handoff_dir)/skarn_mle_*.lib
	mkdir -p $(handoff_results) $(handoff_dir) $(handoff_models)
	ln -s $(abspath $(TOP_FINAL)/$(TOP_VIEW_STAGE).odb) $(handoff_results)/
	if [ $(TOP_VIEW_STAGE) = 6_final ]; then ln -s $(abspath $(TOP_FINAL)/6_final.spef) $(handoff_results)/; fi
	python3 scripts/handoff_views.py sdc $(TOP_FINAL)/$(TOP_VIEW_STAGE).sdc $(handoff_results)/$(TOP_VIEW_STAGE).sdc
	for corner in slow typical fast; do \
	  $(top_view_flow) do-generate_abstract ABSTRACT_SOURCE=$(TOP_VIEW_STAGE) CORNERS=$$corner \
	    TILE_VIEWS=$(TILE_VIEWS) TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(SRAM_LIB) $(TILE_VIEWS)/skarn_tile_typical.lib' || exit 1; \
	  cp $(handoff_results)/skarn_mle_$$corner.lib $(handoff_models)/raw_$$corner.lib || exit 1; \
	done
	python3 scripts/handoff_lef.py $(handoff_results)/skarn_mle.lef signoff/skarn_mle.toml $(handoff_dir)/skarn_mle.lef

# Port timing of one corner in every condition, flat and in a view, side by
# side: $(call port_sessions,CORNER,FOLDER,FLAT_TOP,FLAT_TILE,LIBERTY_NAME,LATE,EARLY).
# The flat sessions read netlist.v and netlist.spef of FLAT_TOP and FLAT_TILE.
# Each session's table is FOLDER/flat_CORNER_CONDITION_MODE.tsv or
# FOLDER/LIBERTY_NAME_CORNER_CONDITION_MODE.tsv, and its log beside it.
define port_sessions
jobs=""; \
for condition in $(HANDOFF_CONDITIONS); do \
  VIEW=flat RTL=rtl/skarn_mle.sv CORNER=$(1) LIBS="$$libs" CONDITION=$$condition \
  TOP_NETLIST=$(3).v TOP_SPEF=$(3).spef TILE_NETLIST=$(4).v TILE_SPEF=$(4).spef \
  OUT=$(2)/flat_$(1) sta -threads $(HANDOFF_THREADS) -no_splash -exit scripts/port_timing.tcl \
    > $(2)/flat_$(1)_$$condition.log 2>&1 & jobs="$$jobs $$!:$(2)/flat_$(1)_$$condition.log"; \
  VIEW=liberty RTL=rtl/skarn_mle.sv CORNER=$(1) LIBS="$$libs" CONDITION=$$condition \
  UNIT_LIB_LATE=$(6) UNIT_LIB_EARLY=$(7) \
  OUT=$(2)/$(5)_$(1) sta -no_splash -exit scripts/port_timing.tcl \
    > $(2)/$(5)_$(1)_$$condition.log 2>&1 & jobs="$$jobs $$!:$(2)/$(5)_$(1)_$$condition.log"; \
done; \
sessions=0; \
for job in $$jobs; do \
  wait $${job%%:*} || { echo "PORT TIMING: session failed, $${job#*:}:"; tail -3 $${job#*:}; sessions=1; }; \
done
endef

# Early and late views of each corner. write_timing_model leaves out the
# derates and gives each arc one table for early and late, so each port's
# arcs in the raw model are shifted until the model, derated as one cell,
# gives the port figures of derated flat timing at each condition
# (doc/integration.rst).
handoff-views:
	test -s $(handoff_models)/raw_slow.lib
	test -f $(TOP_FINAL)/6_final.v
	for corner in slow typical fast; do \
	  case $$corner in slow) libs="$(cells_slow)";; typical) libs="$(cells_typical)";; fast) libs="$(cells_fast)";; esac; \
	  $(call port_sessions,$${corner},$(handoff_models),$(TOP_FINAL)/6_final,$(TILE_FINAL)/6_final,raw,$(handoff_models)/raw_$$corner.lib,$(handoff_models)/raw_$$corner.lib); \
	  [ $$sessions = 0 ] || exit 1; \
	  python3 scripts/handoff_views.py pad $$corner $(handoff_models)/raw_$$corner.lib \
	    $(handoff_models)/raw_$$corner $(handoff_models)/flat_$$corner \
	    $(handoff_dir)/skarn_mle_$${corner}_late.lib $(handoff_dir)/skarn_mle_$${corner}_early.lib \
	    $(handoff_models)/padding_$$corner.tsv > $(handoff_models)/padding_$$corner.txt \
	    || { cat $(handoff_models)/padding_$$corner.txt; exit 1; }; \
	  cat $(handoff_models)/padding_$$corner.txt; \
	done

# Constraints by mode and corner with literal port delays. The mean register
# clock arrival that the port budgets count from differs by corner, so each
# corner gets its own file.
handoff-sdc:
	test -f $(TOP_FINAL)/6_final.odb
	mkdir -p $(handoff_dir) $(handoff_ports)
	for corner in slow typical fast; do \
	  case $$corner in slow) libs="$(cells_slow)";; typical) libs="$(cells_typical)";; fast) libs="$(cells_fast)";; esac; \
	  for mode in func shift; do \
	    ODB=$(TOP_FINAL)/6_final.odb SPEF=$(TOP_FINAL)/6_final.spef LIBS="$$libs $(TILE_VIEWS)/skarn_tile_$$corner.lib" \
	    SDC=$(CURDIR)/constraints/skarn_mle/$$mode.sdc MODE=$$mode CORNER=$$corner \
	    SLACKS=$(handoff_ports)/$${mode}_$${corner}_signoff.tsv OUT_SDC=$(handoff_dir)/skarn_mle_$${mode}_$$corner.sdc \
	      openroad -threads $(HANDOFF_THREADS) -exit -no_splash -no_init $(CURDIR)/scripts/handoff_sdc.tcl \
	      > $(handoff_ports)/$${mode}_$${corner}_sdc.log 2>&1 || { tail -3 $(handoff_ports)/$${mode}_$${corner}_sdc.log; exit 1; }; \
	    grep -E '^(ports|reference pins|mean arrival):' $(handoff_ports)/$${mode}_$${corner}_sdc.log; \
	  done; \
	done

# the full unit for chip integration, in one folder for the release
# The chain file is traced from the delivered netlists and held to the
# stitch lists of both levels.
handoff: top-views handoff-views handoff-sdc
	cp $(TOP_FINAL)/6_final.gds $(handoff_dir)/skarn_mle.gds
	cp $(TILE_FINAL)/6_final.gds $(handoff_dir)/skarn_tile.gds
	cp $(TOP_FINAL)/6_final.v $(handoff_dir)/skarn_mle.v
	cp $(TILE_FINAL)/6_final.v $(handoff_dir)/skarn_tile.v
	cp $(TOP_FINAL)/6_final.spef $(handoff_dir)/skarn_mle.spef
	cp $(TILE_FINAL)/6_final.spef $(handoff_dir)/skarn_tile.spef
	python3 scripts/handoff_chains.py write $(handoff_dir)/skarn_mle.v $(handoff_dir)/skarn_tile.v \
	  $(TOP_FINAL)/scan_chains.txt $(TILE_FINAL)/scan_chains.txt $(handoff_dir)/skarn_mle_scan_chains.txt
	ls $(handoff_dir)

# hand-off checks
# Every check runs even after a failure, and the target fails at the end.
# The views are timed as the cluster reads them, late and early, against
# flat timing of the delivered netlists and parasitics.
handoff_files = skarn_mle.gds skarn_tile.gds skarn_mle.lef skarn_mle.v skarn_tile.v skarn_mle.spef skarn_tile.spef \
	skarn_mle_scan_chains.txt \
	$(foreach corner,slow typical fast,skarn_mle_$(corner)_late.lib skarn_mle_$(corner)_early.lib \
	  skarn_mle_func_$(corner).sdc skarn_mle_shift_$(corner).sdc)

handoff-check:
	status=0; \
	for file in $(handoff_files); do \
	  test -s $(handoff_dir)/$$file || { echo "HANDOFF FAIL: missing $(handoff_dir)/$$file"; status=1; }; \
	done; \
	python3 scripts/check_lef_pins.py $(handoff_dir)/skarn_mle.lef rtl/skarn_mle.sv doc/integration.rst || status=1; \
	python3 scripts/handoff_chains.py check $(handoff_dir)/skarn_mle_scan_chains.txt $(handoff_dir)/skarn_mle.v \
	  $(handoff_dir)/skarn_tile.v doc/integration.rst || status=1; \
	mkdir -p $(handoff_ports); \
	for corner in slow typical fast; do \
	  case $$corner in slow) libs="$(cells_slow)";; typical) libs="$(cells_typical)";; fast) libs="$(cells_fast)";; esac; \
	  rm -f $(handoff_ports)/*_$${corner}_delivered.tsv $(handoff_ports)/liberty_$${corner}_*.tsv $(handoff_ports)/flat_$${corner}_*.tsv \
	    $(handoff_ports)/views_$${corner}_*.txt; \
	  for mode in func shift; do \
	    ODB=$(TOP_FINAL)/6_final.odb SPEF=$(TOP_FINAL)/6_final.spef LIBS="$$libs $(TILE_VIEWS)/skarn_tile_$$corner.lib" \
	    SDC=$(handoff_dir)/skarn_mle_$${mode}_$$corner.sdc MODE=$$mode CORNER=$$corner \
	    SLACKS=$(handoff_ports)/$${mode}_$${corner}_delivered.tsv \
	      openroad -threads $(HANDOFF_THREADS) -exit -no_splash -no_init $(CURDIR)/scripts/handoff_sdc.tcl \
	      > $(handoff_ports)/$${mode}_$${corner}_check.log 2>&1 || { tail -3 $(handoff_ports)/$${mode}_$${corner}_check.log; status=1; }; \
	    python3 scripts/compare_ports.py sdc $(handoff_ports)/$${mode}_$${corner}_signoff.tsv \
	      $(handoff_ports)/$${mode}_$${corner}_delivered.tsv || status=1; \
	  done; \
	  $(call port_sessions,$${corner},$(handoff_ports),$(handoff_dir)/skarn_mle,$(handoff_dir)/skarn_tile,liberty,$(handoff_dir)/skarn_mle_$${corner}_late.lib,$(handoff_dir)/skarn_mle_$${corner}_early.lib); \
	  [ $$sessions = 0 ] || status=1; \
	  for condition in $(HANDOFF_CONDITIONS); do \
	    for mode in func shift; do \
	      name=$${corner}_$${condition}_$$mode; \
	      python3 scripts/compare_ports.py views $(handoff_ports)/liberty_$$name.tsv $(handoff_ports)/flat_$$name.tsv \
	        > $(handoff_ports)/views_$$name.txt || status=1; \
	      grep -E '^(VIEWS|PORT COMPARE)' $(handoff_ports)/views_$$name.txt || { echo "HANDOFF FAIL: no verdict in $(handoff_ports)/views_$$name.txt"; status=1; }; \
	    done; \
	  done; \
	done; \
	exit $$status
