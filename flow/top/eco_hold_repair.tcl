# Second session of the hold stage: the nets named in the router's markers
# of the first session lose their wires and are routed again in a window
# around them, then the stage fills the rows. With no marker left by the
# first session it only fills.
set block_db $::env(RESULTS_DIR)/6_eco_hold_routed.odb
set report $::env(REPORTS_DIR)/eco_clock_drc.rpt
set count_file $::env(REPORTS_DIR)/eco_hold_violations.txt

read_db $block_db
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set file [open $count_file]
set first_violations [string trim [read $file]]
close $file
if {![string is integer -strict $first_violations]} {
  error "eco hold repair: no violation count in $count_file"
}

# every net that a marker names; a marker that names no net stops the stage
set nets {}
set markers 0
if {$first_violations > 0} {
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    incr markers
    set named 0
    foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [$block findNet [string map {\\ ""} $name]]
      if {$net eq "NULL"} {
        set net [$block findNet $name]
      }
      if {$net eq "NULL"} {
        error "eco hold repair: no net $name in the database"
      }
      if {[$net getSigType] in {POWER GROUND}} {
        continue
      }
      dict set nets [$net getName] $net
      incr named
    }
    if {$named == 0} {
      error "eco hold repair: a marker names no signal net: $line"
    }
  }
  close $file
  if {$markers == 0} {
    error "eco hold repair: $first_violations violations but no marker in $report"
  }
}
puts "eco hold repair: $first_violations violations, $markers markers, [dict size $nets] nets to route again"

set violations 0
if {[dict size $nets] > 0} {
  # the incremental router takes up only nets whose pins change, so the
  # guides come from a global route of every net, and the nets that keep
  # their wires drop theirs below
  dict for {name net} $nets {
    puts "eco hold repair: $name"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_hold_repair.rpt
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      $net clearGuides
    }
  }
  set kept_rules {}
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL" && [$net getNonDefaultRule] ne "NULL"} {
      dict set kept_rules [$net getName] [$net getNonDefaultRule]
      $net setNonDefaultRule NULL
    }
  }
  proc step_done {name} {
    puts "eco hold repair: $name done"
  }
  source $::env(SKARN_ROOT)/eco/tile_clock_route.tcl
  dict for {name rule} $kept_rules {
    [$block findNet $name] setNonDefaultRule $rule
  }
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
puts "eco hold repair: [dict size $nets] nets routed again, $violations router violations"
if {$violations > 0} {
  error "eco hold repair: $violations routing violations left"
}
if {![design_is_routed]} {
  error "eco hold repair: nets left unrouted"
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
