source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# Hold misses that the Vt stage leaves, where every cell of the data path
# is already in the slowest Vt, get a delay buffer in front of their
# endpoint, on the routed top after the clock ECO. Only the new buffers
# move in legalization, and only the nets that they split are routed again.
set source $::env(TOP_HOLD_SOURCE)
set hold_margin $::env(TOP_HOLD_MARGIN)
set setup_reserve 100.0
set buffer_cell $::env(TOP_HOLD_BUFFER)
set max_buffers $::env(TOP_HOLD_MAX_BUFFERS)

define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $source/6_final.odb
set ::clock_tree_built 1
# the flow's SDC leaves scan_en free, so shift paths into SI are timed too
read_sdc $source/6_final.sdc
source $::env(FASTROUTE_TCL)
source $::env(LAYER_PARASITICS_FILE)
foreach corner {slow fast} {
  read_spef -corner $corner $source/6_final.spef
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "eco hold: margin $hold_margin ps, setup reserve $setup_reserve ps, $buffer_cell"
puts "eco hold: before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# endpoints under the margin with room for the buffer's setup cost; the
# paths are read out before any slack query, which would free them
set endpoints {}
foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $hold_margin] {
  lappend endpoints [get_full_name [get_property [lindex [get_property $path points] end] pin]]
}
set loads {}
foreach name $endpoints {
  set pin [get_pins $name]
  set setup [get_property $pin slack_max]
  if {$setup ne "" && $setup < $setup_reserve} {
    puts "eco hold: $name kept, setup slack $setup ps"
    continue
  }
  lappend loads $name
  puts "eco hold: $name, hold slack [get_property $pin slack_min] ps"
}
if {[llength $loads] == 0} {
  error "eco hold: no endpoint under the margin"
}
# the configuration's cells_added and nets_rerouted goals allow this many
if {[llength $loads] > $max_buffers} {
  error "eco hold: [llength $loads] endpoints under the margin, more than $max_buffers"
}

remove_fillers
global_route -start_incremental -allow_congestion

# one buffer in front of each endpoint, started on the endpoint's
# instance and legalized with every other cell locked
set master [[ord::get_db] findMaster $buffer_cell]
if {$master eq "NULL"} {
  error "eco hold: no master $buffer_cell"
}
set buffers {}
set changed_nets {}
set index 0
foreach name $loads {
  set pin [get_pins $name]
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set box [$iterm getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set buffer [odb::dbInst_create $block $master "holdeco_$index"]
  set new_net [odb::dbNet_create $block "holdeco_net_$index"]
  $iterm disconnect
  $iterm connect $new_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend buffers $buffer
  dict set changed_nets [$net getName] $net
  dict set changed_nets [$new_net getName] $new_net
  incr index
}
global_connect

set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $buffers $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach buffer $buffers {
  lassign [$buffer getLocation] x y
  puts "eco hold: [$buffer getName] at ([expr {double($x) / $dbu}] [expr {double($y) / $dbu}])"
}

set rerouted 0
dict for {name net} $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "eco hold: $rerouted nets to route"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_hold.rpt

# routed nets drop their guides and their non-default rules while the
# router runs, as in the clock ECO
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
  puts "eco hold: $name done"
}
source $::env(SKARN_ROOT)/eco/tile_clock_route.tcl
dict for {name rule} $kept_rules {
  [$block findNet $name] setNonDefaultRule $rule
}

# the router's markers are mended in a session of its own
# (flow/top/eco_hold_repair.tcl), since a second router pass in this
# process would hold both passes' memory; the fill follows there
puts "eco hold: [llength $buffers] buffers, $rerouted nets routed, $violations router violations"
set file [open $::env(REPORTS_DIR)/eco_hold_violations.txt w]
puts $file $violations
close $file
write_db $::env(RESULTS_DIR)/6_eco_hold_routed.odb
