top_eco_results = $(TOP_WORK)/results/asap7/skarn_mle/eco
top_eco_reports = $(TOP_WORK)/reports/asap7/skarn_mle/eco

# sign-off's own extraction of the routed top, one file a corner
TOP_ECO_PARASITICS ?= $(CURDIR)/build/signoff/skarn_mle/parasitics

# The flow's SDC already repairs wit_data and scan_in hold with 30 ps of
# margin, so the ECO adds only a little on top, to keep the changed nets few.
TOP_ECO_HOLD_MARGIN ?= 5

.PHONY: top-eco
top-eco:
	rm -f $(top_eco_results)/6_1_fill.odb $(top_eco_results)/6_final.odb $(top_eco_results)/6_final.gds
	mkdir -p $(top_eco_results)
	$(TOP_FLOW) FLOW_VARIANT=eco HOLD_SLACK_MARGIN=$(TOP_ECO_HOLD_MARGIN) run RUN_SCRIPT=$(CURDIR)/flow/top/eco.tcl \
	  RUN_LOG_NAME_STEM=6_eco TOP_ECO_SOURCE=$(TOP_RESULTS) TOP_ECO_PARASITICS=$(TOP_ECO_PARASITICS)
	cp $(TOP_RESULTS)/6_final.sdc $(top_eco_results)/6_1_fill.sdc
	cp $(TOP_RESULTS)/6_final.sdc $(top_eco_results)/6_final.sdc
	cp $(TOP_RESULTS)/scan_chains.txt $(top_eco_results)/scan_chains.txt
	$(TOP_FLOW) FLOW_VARIANT=eco do-6_report do-gds
	cat $(top_eco_reports)/eco_runtime.rpt
	$(TOP_FLOW) FLOW_VARIANT=eco elapsed

# Vt swaps on the extracted top, which keep every wire, then the final
# report and GDS again (FLOW_VARIANT vt). Its result is the top's final
# database, which sign-off, the checks and the hand-off read.
top_vt_results = $(TOP_WORK)/results/asap7/skarn_mle/vt
TOP_FINAL = $(top_vt_results)

.PHONY: top-eco-vt
top-eco-vt:
	rm -rf $(top_vt_results)
	mkdir -p $(top_vt_results)
	$(TOP_FLOW) FLOW_VARIANT=vt run RUN_SCRIPT=$(CURDIR)/flow/top/eco_vt.tcl RUN_LOG_NAME_STEM=6_eco_vt \
	  TOP_VT_SOURCE=$(TOP_RESULTS)
	cp $(TOP_RESULTS)/6_final.sdc $(top_vt_results)/6_1_fill.sdc
	cp $(TOP_RESULTS)/6_final.sdc $(top_vt_results)/6_final.sdc
	cp $(TOP_RESULTS)/scan_chains.txt $(top_vt_results)/scan_chains.txt
	$(TOP_FLOW) FLOW_VARIANT=vt do-6_report do-gds
