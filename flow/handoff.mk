HANDOFF ?= $(CURDIR)/build/handoff
HANDOFF_RELEASE ?= 1.0
TOP_VIEW_STAGE ?= 6_final
TILE_VIEWS ?= $(CURDIR)/build/skarn_tile/views
HANDOFF_THREADS ?= 2

handoff_dir = $(HANDOFF)/skarn_mle-$(HANDOFF_RELEASE)
handoff_work = $(HANDOFF)/work
handoff_results = $(handoff_work)/results/asap7/skarn_mle/base
handoff_ports = $(HANDOFF)/ports
top_view_flow = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(handoff_work) NUM_CORES=$(TOP_CORES) \
	DONT_USE_CELLS='$(TOP_DONT_USE)'

# libraries of one corner, for the sessions outside the flow
top_variable = $(shell $(top_print) print-$(1) | sed -n 's/^$(1): //p')
cells_slow = $(call top_variable,WC_NLDM_LIB_FILES) $(call top_variable,SRAM_LIB)
cells_typical = $(call top_variable,TC_NLDM_LIB_FILES) $(call top_variable,SRAM_LIB)
cells_fast = $(call top_variable,BC_NLDM_LIB_FILES) $(call top_variable,SRAM_LIB)

.PHONY: top-views handoff-sdc handoff handoff-check

# Abstract and timing views of the full unit, one session a corner. The
# flow's SDC is given without set_driving_cell, because write_timing_model
# would count the clock port's driving cell into every arc.
top-views:
	test -f $(TOP_FINAL)/$(TOP_VIEW_STAGE).odb
	rm -rf $(handoff_work)
	mkdir -p $(handoff_results) $(handoff_dir)
	ln -s $(abspath $(TOP_FINAL)/$(TOP_VIEW_STAGE).odb) $(handoff_results)/
	if [ $(TOP_VIEW_STAGE) = 6_final ]; then ln -s $(abspath $(TOP_FINAL)/6_final.spef) $(handoff_results)/; fi
	grep -v '^set_driving_cell' $(TOP_FINAL)/$(TOP_VIEW_STAGE).sdc > $(handoff_results)/$(TOP_VIEW_STAGE).sdc
	for corner in slow typical fast; do \
	  $(top_view_flow) do-generate_abstract ABSTRACT_SOURCE=$(TOP_VIEW_STAGE) CORNERS=$$corner \
	    TILE_VIEWS=$(TILE_VIEWS) TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(SRAM_LIB) $(TILE_VIEWS)/skarn_tile_typical.lib' || exit 1; \
	  sed '1,20s/^library *( *skarn_mle *)/library (skarn_mle_'$$corner')/' $(handoff_results)/skarn_mle_$$corner.lib \
	    > $(handoff_dir)/skarn_mle_$$corner.lib || exit 1; \
	  grep -q "^library (skarn_mle_$$corner)" $(handoff_dir)/skarn_mle_$$corner.lib || exit 1; \
	done
	python3 scripts/handoff_lef.py $(handoff_results)/skarn_mle.lef signoff/skarn_mle.toml $(handoff_dir)/skarn_mle.lef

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
handoff: top-views handoff-sdc
	cp $(TOP_FINAL)/6_final.gds $(handoff_dir)/skarn_mle.gds
	cp $(TILE_FINAL)/6_final.gds $(handoff_dir)/skarn_tile.gds
	cp $(TOP_FINAL)/6_final.v $(handoff_dir)/skarn_mle.v
	cp $(TILE_FINAL)/6_final.v $(handoff_dir)/skarn_tile.v
	cp $(TOP_FINAL)/6_final.spef $(handoff_dir)/skarn_mle.spef
	cp $(TILE_FINAL)/6_final.spef $(handoff_dir)/skarn_tile.spef
	ls $(handoff_dir)

# hand-off checks
# Every check runs even after a failure, and the target fails at the end.
handoff_files = skarn_mle.gds skarn_tile.gds skarn_mle.lef skarn_mle.v skarn_tile.v skarn_mle.spef skarn_tile.spef \
	$(foreach corner,slow typical fast,skarn_mle_$(corner).lib skarn_mle_func_$(corner).sdc skarn_mle_shift_$(corner).sdc)

handoff-check:
	status=0; \
	for file in $(handoff_files); do \
	  test -s $(handoff_dir)/$$file || { echo "HANDOFF FAIL: missing $(handoff_dir)/$$file"; status=1; }; \
	done; \
	python3 scripts/check_lef_pins.py $(handoff_dir)/skarn_mle.lef rtl/skarn_mle.sv doc/integration.rst || status=1; \
	for corner in slow typical fast; do \
	  case $$corner in slow) libs="$(cells_slow)";; typical) libs="$(cells_typical)";; fast) libs="$(cells_fast)";; esac; \
	  rm -f $(handoff_ports)/*_$${corner}_delivered.tsv $(handoff_ports)/*_$$corner.tsv $(handoff_ports)/*_$${corner}_underated.tsv; \
	  for mode in func shift; do \
	    ODB=$(TOP_FINAL)/6_final.odb SPEF=$(TOP_FINAL)/6_final.spef LIBS="$$libs $(TILE_VIEWS)/skarn_tile_$$corner.lib" \
	    SDC=$(handoff_dir)/skarn_mle_$${mode}_$$corner.sdc MODE=$$mode CORNER=$$corner \
	    SLACKS=$(handoff_ports)/$${mode}_$${corner}_delivered.tsv \
	      openroad -threads $(HANDOFF_THREADS) -exit -no_splash -no_init $(CURDIR)/scripts/handoff_sdc.tcl \
	      > $(handoff_ports)/$${mode}_$${corner}_check.log 2>&1 || { tail -3 $(handoff_ports)/$${mode}_$${corner}_check.log; status=1; }; \
	    python3 scripts/compare_ports.py sdc $(handoff_ports)/$${mode}_$${corner}_signoff.tsv \
	      $(handoff_ports)/$${mode}_$${corner}_delivered.tsv || status=1; \
	  done; \
	  VIEW=liberty RTL=rtl/skarn_mle.sv CORNER=$$corner UNIT_LIB=$(handoff_dir)/skarn_mle_$$corner.lib \
	  OUT=$(handoff_ports)/liberty_$$corner.tsv sta -no_splash -exit scripts/port_timing.tcl \
	    > $(handoff_ports)/liberty_$$corner.log 2>&1 || { tail -3 $(handoff_ports)/liberty_$$corner.log; status=1; }; \
	  VIEW=flat RTL=rtl/skarn_mle.sv CORNER=$$corner LIBS="$$libs" \
	  TOP_NETLIST=$(TOP_FINAL)/6_final.v TOP_SPEF=$(TOP_FINAL)/6_final.spef \
	  TILE_NETLIST=$(TILE_FINAL)/6_final.v TILE_SPEF=$(TILE_FINAL)/6_final.spef \
	  OUT=$(handoff_ports)/flat_$$corner.tsv sta -threads $(HANDOFF_THREADS) -no_splash -exit scripts/port_timing.tcl \
	    > $(handoff_ports)/flat_$$corner.log 2>&1 || { tail -3 $(handoff_ports)/flat_$$corner.log; status=1; }; \
	  for flat in flat_$$corner flat_$${corner}_underated; do \
	    python3 scripts/compare_ports.py views $(handoff_ports)/liberty_$$corner.tsv $(handoff_ports)/$$flat.tsv \
	      > $(handoff_ports)/$$flat.txt || status=1; \
	    grep -E '^(VIEWS|PORT COMPARE)' $(handoff_ports)/$$flat.txt; \
	  done; \
	done; \
	exit $$status
