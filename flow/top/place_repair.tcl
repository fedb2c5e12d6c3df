source [file join [file dirname [info script]] select_tree.tcl]

# setup repair on the placed design, ahead of the tree, so that the clock
# tree starts from placed paths that meet their budgets
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -skip_last_gasp
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns
