set block [ord::get_db_block]

# slow-corner arrival of a clock at a pin, in ps, midway between early and late
proc clock_pin_arrival {pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  dict for {clock corners} $times {
    dict for {corner seconds} $corners {
      if {$corner eq "slow"} {
        return [expr {$seconds * 1e12}]
      }
    }
  }
  return 0.0
}

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# port budgets count from the mean register clock arrival, known once the tree exists
set ::clock_tree_built 1
source $::env(FLOW_SDC)

# Each SRAM clock pin gets a buffer of its own beside the pin, fed from the
# net of the free-running core_clk tree whose slow-corner arrival, less the
# buffer, lies 40 ps before the mean register arrival, with 0.5 ps counted
# against each micron of distance. A net feeds at most two of them, since
# the long wires slow its other sinks, and the registers are balanced after
# the SRAMs are hooked up. Early enough for the SRAM's 50 ps hold on
# its inputs, and late enough for the hold of its read pins (218 ps to data).
# The builder splits the tree into a macro part and a register part behind
# its delay buffers (*_regs), and both, with the delay chains, are candidates.
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
estimate_parasitics -placement
set target [expr {[mean_clock_arrival core_clk slow] - 40.0 - 20.0}]
set sram_feeds {}
foreach entry $::sram_clock_pins {
  lassign $entry name root_name
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  lassign [box_centre [$pin getBBox]] pin_x pin_y
  set best ""
  set best_cost 0
  foreach net [$block getNets] {
    set net_name [$net getName]
    if {![string match "clknet_*_$root_name" $net_name] && ![string match "clknet_*_${root_name}_regs" $net_name] \
      && ![string match "delaynet_*_$root_name" $net_name]} {
      continue
    }
    if {[dict exists $sram_feeds $net_name] && [dict get $sram_feeds $net_name] >= 2} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set arrival [clock_pin_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
      set cost [expr {abs($arrival - $target) + 0.5 * $distance}]
      if {$best eq "" || $cost < $best_cost} {
        set best $net
        set best_cost $cost
        set best_arrival $arrival
      }
    }
  }
  if {$best eq ""} {
    error "no net of the $root_name tree for $name"
  }
  dict incr sram_feeds [$best getName]
  regexp {u_sram(\d+)} $name -> index
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_sram$index]
  set clock_net [odb::dbNet_create $block clknet_sram$index]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $clock_net
  $pin connect $clock_net
  set offset [expr {[$inst getOrient] eq "MY" ? 2 * $dbu : -2 * $dbu - [$buffer_master getWidth]}]
  $buffer setLocation [expr {$pin_x + $offset}] [expr {$pin_y - [$buffer_master getHeight]}]
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s clk buffered from %s, arrival %.1f ps against %.1f" $name [$best getName] $best_arrival $target]
}
global_connect

source [file join [file dirname [info script]] cts_balance.tcl]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
