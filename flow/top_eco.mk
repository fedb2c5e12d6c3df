# The last setup, hold and slew misses of the routed top are repaired on its
# final database with the extracted parasitics. Only the changed nets are
# routed again, and the flow's final report and GDS steps then take the
# result (FLOW_VARIANT eco).
top_eco_results = $(TOP_WORK)/results/asap7/skarn_mle/eco
top_eco_reports = $(TOP_WORK)/reports/asap7/skarn_mle/eco

.PHONY: top-eco
top-eco:
	rm -f $(top_eco_results)/6_1_fill.odb
	mkdir -p $(top_eco_results)
	$(TOP_FLOW) FLOW_VARIANT=eco SETUP_SLACK_MARGIN=5 run RUN_SCRIPT=$(CURDIR)/flow/top/eco.tcl RUN_LOG_NAME_STEM=6_eco \
	  TOP_ECO_SOURCE=$(TOP_RESULTS)
	cp $(TOP_RESULTS)/6_final.sdc $(top_eco_results)/6_1_fill.sdc
	cp $(TOP_RESULTS)/6_final.sdc $(top_eco_results)/6_final.sdc
	cp $(TOP_RESULTS)/scan_chains.txt $(top_eco_results)/scan_chains.txt
	$(TOP_FLOW) FLOW_VARIANT=eco do-6_report do-gds
	cat $(top_eco_reports)/eco_runtime.rpt
	$(TOP_FLOW) FLOW_VARIANT=eco elapsed
