# Hook before the global-route stage of release 1.2's top.
#
# The flow's power recovery step (recover_power_helper) prints the design's
# power with report_power, which needs a scene when both corners are loaded
# and stops the stage (STA-0103, top_grt_r12_e16). This copy runs the same
# recovery, repair_timing -recover_power, and reports slack before and
# after it instead. The stage still calls it between its own incremental
# global-route commands.
proc ::recover_power_helper { } {
  if { $::env(RECOVER_POWER) == 0 } {
    return
  }
  puts "Downsizing/switching to higher Vt for non critical gates for power recovery"
  puts "Percent of paths optimized $::env(RECOVER_POWER)"
  report_tns
  report_wns
  set cells_before [llength [get_cells -hierarchical *]]
  log_cmd repair_timing -verbose -recover_power $::env(RECOVER_POWER)
  report_tns
  report_wns
  puts "recover_power: [llength [get_cells -hierarchical *]] cells, $cells_before before"
}
