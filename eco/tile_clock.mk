# Release 1.1: a clock buffer beside each tile clock pin, by ECO on release
# 1.0's routed top (the Vt stage's result), which make still rebuilds from
# release 1.0's RTL, constraints and flow. The stage routes only the nets it
# changes (results under clock_route), then a Vt round on that layout's
# extraction matches each tile's clock arrival to release 1.0's, and the
# flow's final report and GDS steps run again (results under clock).
TOP_RELEASE_1_0 = $(top_vt_results)
top_clock_route = $(TOP_WORK)/results/asap7/skarn_mle/clock_route
top_clock = $(TOP_WORK)/results/asap7/skarn_mle/clock
TILE_CLOCK_BUFFER ?= BUFx4f_ASAP7_75t_L

# flow/top_hold.mk's stage follows on this result and gives TOP_FINAL

.PHONY: top-eco-clock top-eco-clock-route top-eco-clock-vt
top-eco-clock: top-eco-clock-route top-eco-clock-vt

top-eco-clock-route:
	test -s $(TOP_RELEASE_1_0)/6_final.odb
	rm -rf $(top_clock_route) $(top_clock)
	mkdir -p $(top_clock_route)
	$(TOP_FLOW) FLOW_VARIANT=clock_route run RUN_SCRIPT=$(CURDIR)/eco/tile_clock.tcl RUN_LOG_NAME_STEM=6_eco_clock \
	  TOP_CLOCK_SOURCE=$(TOP_RELEASE_1_0) TILE_CLOCK_BUFFER=$(TILE_CLOCK_BUFFER)
	cp $(TOP_RELEASE_1_0)/6_final.sdc $(top_clock_route)/6_1_fill.sdc
	cp $(TOP_RELEASE_1_0)/6_final.sdc $(top_clock_route)/6_final.sdc
	cp $(TOP_RELEASE_1_0)/scan_chains.txt $(top_clock_route)/scan_chains.txt
	$(TOP_FLOW) FLOW_VARIANT=clock_route do-6_report
	cat $(TOP_WORK)/reports/asap7/skarn_mle/clock_route/eco_runtime.rpt $(TOP_WORK)/reports/asap7/skarn_mle/clock_route/eco_clock_figures.rpt

top-eco-clock-vt:
	test -s $(top_clock_route)/6_final.spef
	rm -rf $(top_clock)
	mkdir -p $(top_clock)
	$(TOP_FLOW) FLOW_VARIANT=clock run RUN_SCRIPT=$(CURDIR)/eco/tile_clock_vt.tcl RUN_LOG_NAME_STEM=6_eco_clock_vt \
	  TOP_CLOCK_ROUTED=$(top_clock_route) TOP_CLOCK_REFERENCE=$(TOP_WORK)/reports/asap7/skarn_mle/clock_route/tile_clock_pins_1.0.tsv
	cp $(top_clock_route)/6_final.sdc $(top_clock)/6_1_fill.sdc
	cp $(top_clock_route)/6_final.sdc $(top_clock)/6_final.sdc
	cp $(top_clock_route)/scan_chains.txt $(top_clock)/scan_chains.txt
	$(TOP_FLOW) FLOW_VARIANT=clock do-6_report do-gds
