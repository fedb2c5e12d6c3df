HANDOFF ?= $(CURDIR)/build/handoff
TOP_VIEW_STAGE ?= 6_final
handoff_work = $(HANDOFF)/work
handoff_results = $(handoff_work)/results/asap7/skarn_mle/base
top_view_flow = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(handoff_work) NUM_CORES=$(TOP_CORES) \
	DONT_USE_CELLS='$(TOP_DONT_USE)'

.PHONY: top-views handoff

# Abstract and timing views of the full unit, one session a corner. The
# flow's SDC is given without set_driving_cell, because write_timing_model
# would count the clock port's driving cell into every arc.
top-views:
	test -f $(TOP_FINAL)/$(TOP_VIEW_STAGE).odb
	rm -rf $(handoff_work)
	mkdir -p $(handoff_results)
	ln -s $(abspath $(TOP_FINAL)/$(TOP_VIEW_STAGE).odb) $(handoff_results)/
	if [ $(TOP_VIEW_STAGE) = 6_final ]; then ln -s $(abspath $(TOP_FINAL)/6_final.spef) $(handoff_results)/; fi
	grep -v '^set_driving_cell' $(TOP_FINAL)/$(TOP_VIEW_STAGE).sdc > $(handoff_results)/$(TOP_VIEW_STAGE).sdc
	for corner in slow typical fast; do \
	  $(top_view_flow) do-generate_abstract ABSTRACT_SOURCE=$(TOP_VIEW_STAGE) CORNERS=$$corner \
	    TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(SRAM_LIB) $$(TILE_VIEWS)/skarn_tile_typical.lib' || exit 1; \
	  sed '1,20s/^library *( *skarn_mle *)/library (skarn_mle_'$$corner')/' $(handoff_results)/skarn_mle_$$corner.lib \
	    > $(HANDOFF)/skarn_mle_$$corner.lib || exit 1; \
	  grep -q "^library (skarn_mle_$$corner)" $(HANDOFF)/skarn_mle_$$corner.lib || exit 1; \
	done
	cp $(handoff_results)/skarn_mle.lef $(HANDOFF)/

# the full unit for chip integration: GDS with the tiles merged, views,
# netlists and parasitics of both levels, and the constraints by mode
handoff: top-views
	cp $(TOP_FINAL)/6_final.gds $(HANDOFF)/skarn_mle.gds
	cp $(TOP_FINAL)/6_final.v $(HANDOFF)/skarn_mle.v
	cp $(TOP_FINAL)/6_final.spef $(HANDOFF)/skarn_mle.spef
	cp $(TILE_FINAL)/6_final.v $(HANDOFF)/skarn_tile.v
	cp $(TILE_FINAL)/6_final.spef $(HANDOFF)/skarn_tile.spef
	cp constraints/skarn_mle/func.sdc $(HANDOFF)/skarn_mle_func.sdc
	cp constraints/skarn_mle/shift.sdc $(HANDOFF)/skarn_mle_shift.sdc
