source $::env(FUNC_SDC)

# scan_en stays free in the flow, so that shift paths get hold repair
unset_case_analysis [get_ports scan_en]

# Scan shift runs at 100 MHz, so the flow gives paths into SI ten core_clk
# periods for setup, as the shift mode does, and keeps hold at the same edge.
set scan_inputs [get_pins -quiet */SI]
if {[llength $scan_inputs]} {
  set_multicycle_path -setup 10 -to $scan_inputs
  set_multicycle_path -hold 9 -to $scan_inputs
}

# The tile views give their pins no transition limit, so the ring nets
# between tiles went unrepaired in the flow. The cells' own 320 ps limit is
# set on every pin.
set_max_transition 320 [current_design]
