source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# time of each step, kept as it goes so that a stopped run keeps its record
set step_start [clock seconds]
close [open $::env(REPORTS_DIR)/eco_runtime.rpt w]
proc step_done {name} {
  global step_start
  set now [clock seconds]
  set seconds [expr {$now - $step_start}]
  puts "eco: $name took $seconds s"
  set report [open $::env(REPORTS_DIR)/eco_runtime.rpt a]
  puts $report [format "%-20s %6d s" $name $seconds]
  close $report
  set step_start $now
}

# both corners, each with the extracted parasitics of the routed top
set source $::env(TOP_ECO_SOURCE)
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $source/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
foreach corner {slow fast} {
  read_spef -corner $corner $source/6_final.spef
}
set_dont_use $::env(DONT_USE_CELLS)

# The constraints are read again rather than taken from 6_final.sdc, which
# has lost the on-chip variation derates and keeps the port reference pins
# chosen before routing. Port budgets then count from this layout's mean
# clock arrival, as sign-off reads them.
set ::clock_tree_built 1
source $::env(FLOW_SDC)

puts "eco: before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
step_done load

set block [ord::get_db_block]
set original {}
foreach inst [$block getInsts] {
  dict set original [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# slew and capacitance first, then setup, then hold with the setup margin kept
repair_design -slew_margin 10 -cap_margin 10 -verbose

# Buffer removal is skipped, since its slew estimate crashed on this
# database (signal 11 in estimateSlewsAfterBufferRemoval).
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0 -verbose
step_done repair

# only new and resized cells move
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $original $name] && [lindex [dict get $original $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $original [$inst getName]]} {
    $inst setPlacementStatus [lindex [dict get $original [$inst getName]] 2]
  }
}
check_placement -verbose

# nets on a new, moved or resized cell lose their wires
set touched {}
set changed_boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $original $name]} {
    lassign [dict get $original $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
      continue
    }
  }
  set box [$inst getBBox]
  lappend changed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: wires removed from [dict size $touched] nets"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
step_done placement

source $::env(SKARN_ROOT)/flow/top/eco_route.tcl

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
step_done fill

if {$violations > 0} {
  error "eco: $violations routing violations left, see $::env(REPORTS_DIR)/eco_route_drc.rpt"
}
if {![design_is_routed]} {
  error "eco: nets left unrouted"
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
