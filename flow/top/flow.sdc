# hold from scan_in stays timed in the flow (see func.sdc)
set ::skarn_flow_scan_hold 1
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

# Repair margins on input hold. On top run 9 the hold of wit_data into the
# witness input registers fell 27 ps from global route to extraction at FF,
# and scan_in[4] was not repaired at all. The flow repairs these inputs as
# if they came 30 ps earlier than sign-off's minimum delay of 0, so that the
# hold buffers stand at those registers before routing. Sign-off keeps 0.
set_input_delay {*}$core_outside -min -30 [get_ports {wit_data[*]}]
for {set chain 0} {$chain < 39} {incr chain} {
  set outside [expr {$chain in {4 37 38} ? $ring_outside : $core_outside}]
  set_input_delay {*}$outside -min -30 [get_ports "scan_in\[$chain\]"]
}
