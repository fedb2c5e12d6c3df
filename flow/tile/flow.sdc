source $::env(TILE_FUNC_SDC)

# The layout aims at a factor_data budget 60 ps tighter than sign-off's, so that the operand
# multiplexer keeps a margin against the clock offset of the operand registers' subtree.
set_input_delay {*}$core_side -max 820 [get_ports factor_data*]
# in the same way, the command budget 10 ps tighter than sign-off's
set_input_delay {*}$core_side -max 550 [get_ports cmd_*]

# scan_en is left free in the flow, so that hold repair also covers the shift paths into SI
unset_case_analysis [get_ports scan_en]

# scan_en has a whole shift cycle (10 ns) to settle, ten core_clk periods
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold 9 -from [get_ports scan_en]
