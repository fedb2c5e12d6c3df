source /opt/signoff/sdc.tcl

# clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# functional mode: scan chains hold their data path
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAM has only a typical view, so it carries twice the cell derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [get_ports wit_ready]
set_load 4 [get_ports {out_valid out_data[*] ring_out[*] scan_out[*]}]

# witness interface
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 450 [get_ports {wit_valid wit_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {wit_valid wit_data[*]}]
set_output_delay {*}$core_outside -max 450 [get_ports wit_ready]
set_output_delay {*}$core_outside -min 0 [get_ports wit_ready]

# output interface
set_input_delay {*}$core_outside -max 400 [get_ports out_ready]
set_input_delay {*}$core_outside -min 0 [get_ports out_ready]
set_output_delay {*}$core_outside -max 400 [get_ports {out_valid out_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {out_valid out_data[*]}]

# configuration ring
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 2500 [get_ports {ring_in[*]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in[*]}]
set_output_delay {*}$ring_outside -max 2500 [get_ports {ring_out[*]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out[*]}]

# resets
# core_rst_n and ring_rst_n are asynchronous. Each enters the reset
# synchronizer of its own clock, which clears at once and releases two edges
# later, and core_rst_n also enters a two-stage synchronizer on ring_clk.
# The wire is bounded to one core cycle in place of a clocked check, and has
# no hold requirement.
set_max_delay -ignore_clock_latency 1000 -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# crossings between core_clk and ring_clk
# Every path between the two clocks either ends on a skarn_sync first stage
# (the start, done and busy toggles) or carries configuration that the ring
# holds steady while the core reads it, since writes are refused while busy
# and a ring reset keeps it while a START is in flight.
# Each is bounded to one core cycle and has no hold requirement.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# scan ports
# chains 4, 37 and 38 shift on ring_clk, the rest on core_clk
for {set chain 0} {$chain < 39} {incr chain} {
  set outside [expr {$chain in {4 37 38} ? $ring_outside : $core_outside}]
  set_input_delay {*}$outside 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside 0 [get_ports "scan_out\[$chain\]"]
}

# scan_in and scan_out are used only while shifting, where shift.sdc times
# them. In this mode nothing outside drives scan_in or samples scan_out.
# The layout flow's own SDC sets skarn_flow_scan_hold, which keeps the hold
# check from scan_in, so that hold repair sees the first register of each
# chain at the shift edge, the same check as shift.sdc's. Sign-off and the
# hand-off SDCs never set it.
if {[info exists ::skarn_flow_scan_hold]} {
  set_false_path -setup -from [get_ports {scan_in[*]}]
} else {
  set_false_path -from [get_ports {scan_in[*]}]
}
set_false_path -to [get_ports {scan_out[*]}]
