source /opt/signoff/sdc.tcl

# clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# shift mode: every scan flop loads its SI
set_case_analysis 1 [get_ports scan_en]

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
set_load 4 [all_outputs]

# ports by the clock of the logic behind them
set core_inputs [get_ports {wit_valid wit_data[*] out_ready}]
set core_outputs [get_ports {wit_ready out_valid out_data[*]}]
set ring_inputs [get_ports {ring_in[*]}]
set ring_outputs [get_ports {ring_out[*]}]

# chains 4, 37 and 38 shift on ring_clk, the rest on core_clk
for {set chain 0} {$chain < 39} {incr chain} {
  if {$chain in {4 37 38}} {
    set ring_inputs [concat $ring_inputs [get_ports "scan_in\[$chain\]"]]
    set ring_outputs [concat $ring_outputs [get_ports "scan_out\[$chain\]"]]
  } else {
    set core_inputs [concat $core_inputs [get_ports "scan_in\[$chain\]"]]
    set core_outputs [concat $core_outputs [get_ports "scan_out\[$chain\]"]]
  }
}

set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$core_outside -max 3000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 3000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_input_delay {*}$ring_outside -max 3000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 3000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# resets
# core_rst_n and ring_rst_n are asynchronous. Each enters the reset
# synchronizer of its own clock, which clears at once and releases two edges
# later, and core_rst_n also enters a two-stage synchronizer on ring_clk.
# The wire is bounded to one core cycle of the functional clock and has no
# hold requirement.
set_max_delay -ignore_clock_latency 1000 -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# crossings between core_clk and ring_clk
# The chains never cross domains. Functional crossings keep their bound of
# one core cycle, with no hold requirement.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
