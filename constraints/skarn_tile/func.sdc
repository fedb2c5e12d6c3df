create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan_en is held low in functional mode
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# core_clk interface
set core_side [at_mean_arrival core_clk]
# The operand registers sit at the factor_data pins. Timed flat, the top's factor path reaches the
# pins 527 ps after the tile's mean register clock at SS, so 760 ps leaves the top 233 ps of margin
# and the tile 210 ps for the operand multiplexer and setup (doc/plan.rst, Timing budgets).
set_input_delay {*}$core_side -max 760 [get_ports factor_data*]
set_input_delay {*}$core_side -max 750 [get_ports {sum_data* weight_data*}]
# the top registers the commands, the busy level and the reset beside each tile
# Timed flat, the commands reach the pins 419.2 ps after the tile's mean register clock at SS, so
# 540 ps leaves the top 121 ps of margin and the tile 430 ps for its clock gates' enables.
set_input_delay {*}$core_side -max 540 [get_ports cmd_*]
set_input_delay {*}$core_side -max 550 [get_ports {core_busy core_rst_n}]
set_input_delay {*}$core_side -min 0 [get_ports {factor_data* sum_data* weight_data* cmd_* core_busy core_rst_n}]
set_output_delay {*}$core_side -max 720 [get_ports {result_data* result_valid}]
set_output_delay {*}$core_side -min 0 [get_ports {result_data* result_valid}]

# ring_clk interface
# The node samples ring_rst_n as data at ring_clk. A coefficient write's copy passes to the core end
# at the edge after the write completes only if that edge samples ring_rst_n high, so that a ring
# reset falling in that cycle drops the copy whatever the core end's synchronizers resolve. The drop
# rests on ring_rst_n meeting setup at that edge within the budget below; the top drives the pin
# from a ring_clk register.
set ring_side [at_mean_arrival ring_clk]
set_input_delay {*}$ring_side -max 2770 [get_ports {ring_in* ring_rst_n}]
set_input_delay {*}$ring_side -min 0 [get_ports {ring_in* ring_rst_n}]
set_output_delay {*}$ring_side -max 2770 [get_ports ring_out*]
set_output_delay {*}$ring_side -min 0 [get_ports ring_out*]

# scan ports
# They are used only in shift mode, and take the command and result budgets here.
set_input_delay {*}$core_side -max 550 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core_side -min 0 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$ring_side -max 2770 [get_ports {scan_in[4]}]
set_input_delay {*}$ring_side -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$core_side -max 720 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core_side -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$ring_side -max 2770 [get_ports {scan_out[4]}]
set_output_delay {*}$ring_side -min 0 [get_ports {scan_out[4]}]

# crossings
# core_busy and core_rst_n reach the ring side through two-stage synchronizers. Their bound includes
# the port budget (550) and the clock latency that port delays count from.
set_max_delay 1500 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# The coefficient toggle reaches the core through a two-stage synchronizer, and the held coefficient
# is copied into base_q two core_clk edges after the toggle is seen. One core_clk period keeps both
# settled by then.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# the clocks are asynchronous, so the crossings have no hold relation
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
# as above, in the other direction
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# ring_rst_n reaches the core end of the coefficient crossing through a two-stage synchronizer. The
# ring end's toggle and the hold register change first at the second ring_clk edge that samples
# ring_rst_n low, 10 ns after the ring_clk edge that drives the pin low, and the core end must be
# reset before either reaches it, which it is three core_clk edges after the first stage takes the
# fall. The bound covers the ring budget of the port (2770), the clock latency that port delays count
# from, and the wire to the first stage; with it the core end is reset within 6.5 ns.
set_max_delay 3500 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_pins {ring.ring_reset_core.stage1*/D}]
