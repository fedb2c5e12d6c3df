source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# The time of each step is written as it ends, so a stopped run keeps its
# record.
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

# corners and parasitics
set source $::env(TOP_ECO_SOURCE)
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $source/6_final.odb
source $::env(FASTROUTE_TCL)
source $::env(LAYER_PARASITICS_FILE)
read_spef -corner slow $::env(TOP_ECO_PARASITICS)/SS.spef
read_spef -corner fast $::env(TOP_ECO_PARASITICS)/FF.spef
set_dont_use $::env(DONT_USE_CELLS)

# The constraints are read again rather than taken from 6_final.sdc, which
# has lost the on-chip variation derates and keeps the port reference pins
# chosen before routing. Port budgets then count from this layout's mean
# clock arrival, as sign-off reads them.
set ::clock_tree_built 1
source $::env(FLOW_SDC)

proc report_eco_slack {stage} {
  puts "eco: $stage"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  puts "hold endpoints below 0: [sta::endpoint_violation_count min]"
}
report_eco_slack before
step_done load

# state before repair
set block [ord::get_db_block]
remove_fillers
set original {}
set original_pins {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set original $name [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set original_pins $name/[[$iterm getMTerm] getName] [$net getName]
    }
  }
}

global_route -start_incremental -allow_congestion

# Setup is repaired only where it fails, since every changed net must be
# routed again. Buffer removal stays off because its slew estimate crashed
# on this database (signal 11 in estimateSlewsAfterBufferRemoval).
if {[worst_slack -max] < 0} {
  repair_timing -setup -setup_margin 0 -skip_buffer_removal -verbose
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0 -verbose
report_eco_slack "after repair, changed nets estimated"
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
  set name [$inst getName]
  if {[dict exists $original $name]} {
    $inst setPlacementStatus [lindex [dict get $original $name] 2]
  }
}
check_placement -verbose

# nets of new, moved or resized cells, and of pins that changed net
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set changed 1
  if {[dict exists $original $name]} {
    lassign [dict get $original $name] master location
    set changed [expr {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]}]
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin $name/[[$iterm getMTerm] getName]
    set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
    set old_name [expr {[dict exists $original_pins $pin] ? [dict get $original_pins $pin] : ""}]
    if {$changed || $net_name ne $old_name} {
      foreach name_of_net [list $net_name $old_name] {
        if {$name_of_net ne ""} {
          dict set touched $name_of_net 1
        }
      }
    }
  }
}
dict for {pin net_name} $original_pins {
  if {[$block findInst [file dirname $pin]] eq "NULL"} {
    dict set touched $net_name 1
  }
}
set rerouted 0
set clock_nets {}
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets $net_name
  }
  incr rerouted
}
puts "eco: wires removed from $rerouted nets, clock nets among them: [llength $clock_nets] $clock_nets"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Routed nets drop their guides, so that track assignment and the router
# take only the nets without wires. The guides are kept aside for nets that
# may lose their wires later.
set kept_guides {}
set guided 0
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL"} {
    if {[llength [$net getGuides]]} {
      incr guided
    }
    continue
  }
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
  }
  dict set kept_guides [$net getName] $guides
  $net clearGuides
}
puts "eco: $guided nets with guides and no wire"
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
