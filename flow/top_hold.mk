# Delay buffers in front of the hold misses that the Vt stage and the clock
# ECO leave, on the clock ECO's routed top (FLOW_VARIANT hold): one buffer
# before each register or SRAM input whose hold slack at FF is under the
# margin and whose setup slack is at least 100 ps, at most
# TOP_HOLD_MAX_BUFFERS of them (the bound of signoff/skarn_mle_eco.toml's
# goals). A second session routes again the nets that the router's markers
# name, if any, and fills the rows. Sign-off, the checks and the hand-off
# read its database.
top_hold_results = $(TOP_WORK)/results/asap7/skarn_mle/hold
TOP_HOLD_MARGIN ?= 8
TOP_HOLD_BUFFER ?= BUFx2_ASAP7_75t_R
TOP_HOLD_MAX_BUFFERS ?= 80
TOP_FINAL = $(top_hold_results)

.PHONY: top-eco-hold
top-eco-hold:
	test -s $(top_clock)/6_final.odb
	rm -rf $(top_hold_results)
	mkdir -p $(top_hold_results)
	$(TOP_FLOW) FLOW_VARIANT=hold run RUN_SCRIPT=$(CURDIR)/flow/top/eco_hold.tcl RUN_LOG_NAME_STEM=6_eco_hold \
	  TOP_HOLD_SOURCE=$(top_clock) TOP_HOLD_MARGIN=$(TOP_HOLD_MARGIN) TOP_HOLD_BUFFER=$(TOP_HOLD_BUFFER) \
	  TOP_HOLD_MAX_BUFFERS=$(TOP_HOLD_MAX_BUFFERS)
	$(TOP_FLOW) FLOW_VARIANT=hold run RUN_SCRIPT=$(CURDIR)/flow/top/eco_hold_repair.tcl RUN_LOG_NAME_STEM=6_eco_hold_repair
	cp $(top_clock)/6_final.sdc $(top_hold_results)/6_1_fill.sdc
	cp $(top_clock)/6_final.sdc $(top_hold_results)/6_final.sdc
	cp $(top_clock)/scan_chains.txt $(top_hold_results)/scan_chains.txt
	$(TOP_FLOW) FLOW_VARIANT=hold do-6_report do-gds
