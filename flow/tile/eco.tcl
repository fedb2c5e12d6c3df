source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SKARN_ROOT)/flow/common/hold.tcl

# both corners, each with the extracted parasitics of the routed tile
set source $::env(TILE_ECO_SOURCE)
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $source/6_final.odb
read_sdc $source/6_final.sdc
source $::env(LAYER_PARASITICS_FILE)
foreach corner {slow fast} {
  read_spef -corner $corner $source/6_final.spef
}
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set setup_margin $::env(SETUP_SLACK_MARGIN)
set hold_margin $::env(HOLD_SLACK_MARGIN)

puts "eco: before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators

# nets and cells on failing setup paths
# A net with this many loads is split by position. A cell is moved to SLVT only where its hold
# slack keeps the reserve, since the faster cell shortens the hold path too.
set split_fanout 32
set swap_hold_reserve [expr {$hold_margin + 20}]
set drivers {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    if {![llength [get_ports -quiet $name]] && [get_property $pin direction] eq "output" && $name ni $drivers} {
      lappend drivers $name
    }
  }
}

# slack queries retime the design, so they wait until every path has been read
set split_nets {}
set swap_cells {}
foreach name $drivers {
  set pin [get_pins $name]
  set net [get_full_name [get_nets -of_objects $pin]]
  set loads [llength [get_pins -of_objects [get_nets $net] -filter "direction==input"]]
  if {$loads >= $split_fanout && $net ni $split_nets} {
    lappend split_nets $net
  }
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[regexp {^(DFF|SDF|ICG|DHL|DLL)} $master]} {
    continue
  }
  if {[regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem]
      && [get_property $pin slack_min] > $swap_hold_reserve
      && [get_full_name $cell] ni [dict keys $swap_cells]} {
    dict set swap_cells [get_full_name $cell] ${stem}SL
  }
}

# nets over the slew limit
with_output_to_variable slew_report { report_check_types -max_slew -violators }
foreach line [split $slew_report \n] {
  if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
    set net [get_full_name [get_nets -of_objects [get_pins $name]]]
    if {$net ni $split_nets} {
      lappend split_nets $net
    }
  }
}

# port buffers on paths under the hold margin
# An RVT buffer is slower than an LVT or SLVT one by a larger share at the fast corner than at the
# slow one. The swap gains about 2 ps of hold and costs up to 8 ps of setup, so it is made only where
# setup keeps its margin after that.
set swap_setup_reserve [expr {$setup_margin + 10}]
set port_buffers {}
foreach path [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max $hold_margin] {
  if {![llength [get_ports -quiet [get_full_name [get_property $path startpoint]]]]} {
    continue
  }
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    if {![llength [get_ports -quiet $name]] && [get_property $pin direction] eq "output"} {
      if {$name ni $port_buffers} {
        lappend port_buffers $name
      }
      break
    }
  }
}
set slow_cells {}
foreach name $port_buffers {
  set pin [get_pins $name]
  set cell [get_cells -of_objects $pin]
  if {[regexp {^(BUF.*_ASAP7_75t_)(L|SL)$} [get_property $cell ref_name] -> stem]
      && [get_property $pin slack_max] > $swap_setup_reserve
      && [get_full_name $cell] ni [dict keys $swap_cells]} {
    dict set slow_cells [get_full_name $cell] ${stem}R
  }
}

puts "eco: split [llength $split_nets] nets: $split_nets"
puts "eco: swap [dict size $swap_cells] cells to SLVT and [dict size $slow_cells] to RVT"

set original {}
foreach inst [$block getInsts] {
  dict set original [$inst getName] [$inst getPlacementStatus]
}

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

dict for {name master} [dict merge $swap_cells $slow_cells] {
  replace_cell $name $master
}

# Each split net drives one buffer per group of loads, placed at the group's centroid. The groups
# follow the net's longer side, so that no load is left at the far end of a long wire.
set group_size 20
set split_buffer BUFx4f_ASAP7_75t_SL
foreach net $split_nets {
  set loads {}
  set xs {}
  set ys {}
  foreach pin [get_pins -of_objects [get_nets $net] -filter "direction==input"] {
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend loads [list [get_full_name $pin] $x $y]
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set loads [lsort -integer -index $axis $loads]
  set groups [expr {([llength $loads] + $group_size - 1) / $group_size}]
  set per_group [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set first 0} {$first < [llength $loads]} {incr first $per_group} {
    set group [lrange $loads $first [expr {$first + $per_group - 1}]]
    set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]))}]
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell $split_buffer -load_pins [get_pins [lmap load $group {lindex $load 0}]] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_split_ -net_name eco_split_net_
  }
  puts "eco: $net split into $groups groups"
}

# A hold buffer costs about 21 ps of setup at the slow corner. The reserve leaves each buffered path
# about 9 ps, since the factor paths have a window of only about 25 ps between setup and hold.
buffer_port_hold $hold_margin 30 [lindex $::env(HOLD_BUF_CELL) 0]

puts "eco: after the edits, on placement estimates"
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators

# only new cells move
set added {}
foreach inst [$block getInsts] {
  if {[dict exists $original [$inst getName]]} {
    if {[$inst getPlacementStatus] ne "LOCKED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend added $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $original [$inst getName]]} {
    $inst setPlacementStatus [dict get $original [$inst getName]]
  }
}
check_placement -verbose

# Every signal and clock wire is detail-routed again along the kept guides. Routing only the changed
# nets stopped in the second iteration with DRT-1231 on a pin of an untouched net, since the swapped
# and added cells give their neighbours new pin access.
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: [llength $added] cells added, wires removed from $rerouted nets"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

write_db $::env(RESULTS_DIR)/6_1_fill.odb
