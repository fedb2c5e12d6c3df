source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# Hold margin inside the tile, for flat timing at the top. Where a
# register pair's clock paths part at the tile's clock pin, the tile alone
# has no common path to credit, but inside the top the pair shares the
# top's tree up to its last buffer, and the wire from there to the tile pin
# (about 120 ps at FF) carries the early and late derates without credit:
# flat timing read such a pair 11.9 ps worse than the tile alone did
# (ring_clk in u_tile4, flat_run10). Register-to-register hold paths under
# the margin get slower Vt cells of the same footprint (SLVT to LVT, LVT
# to RVT), so no wire changes and the routed database stays valid. Paths
# from or to a port are the top's to time through the views and are left
# as they are; clock-tree cells and clock gates keep their Vt.
#
# The result registers launch scan shift paths inside the tile too (QN to
# the next register's SI, with no cell between), so the margin makes most
# of them RVT, which adds about 21 ps to the result outputs' arrival, and
# the top budgets that at 250 ps (result_*). A last step gives the other
# cells between the result registers and the result ports, the inverters
# and output buffers that only port paths cross, the fastest Vt of their
# footprint where their hold slack allows.
set source $::env(TILE_HOLD_SOURCE)
set hold_margin $::env(TILE_HOLD_MARGIN)
set setup_reserve 20.0

define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $source/6_final.odb
set ::clock_tree_built 1
# the flow's SDC leaves scan_en free, so shift paths into SI are timed too
read_sdc $::env(TILE_FLOW_SDC)
source $::env(LAYER_PARASITICS_FILE)
foreach corner {slow fast} {
  read_spef -corner $corner $source/6_final.spef
}

set block [ord::get_db_block]
puts "eco hold: margin $hold_margin ps, setup reserve $setup_reserve ps"
puts "eco hold: before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# setup slack at every data input of a cell, which a slower register's
# setup time eats into
proc input_slack {name} {
  set worst 1e9
  foreach input [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    if {[string match */CLK [get_full_name $input]]} {
      continue
    }
    set slack [get_property $input slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set slower {SL L L R}
set kept_setup 0
for {set round 1} {$round <= 6} {incr round} {
  set swaps {}
  set pins {}
  foreach path [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 -slack_max $hold_margin] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    if {[llength [get_ports -quiet [get_full_name $start]]] || [llength [get_ports -quiet [get_full_name $end]]]} {
      continue
    }
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {![llength [get_ports -quiet [get_full_name $pin]]] && [get_property $pin direction] eq "output"} {
        lappend pins $pin
      }
    }
  }
  foreach pin [lsort -unique $pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match clkbuf* $name] || [string match clkload* $name] || [string match ICG* $master]
        || [dict exists $swaps $name]} {
      continue
    }
    if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem flavor]} {
      continue
    }
    set target [[ord::get_db] findMaster $stem[dict get $slower $flavor]]
    if {$target eq "NULL"} {
      continue
    }
    if {[get_property $pin slack_max] < $setup_reserve} {
      incr kept_setup
      continue
    }
    # a slower register also has a longer setup time at its own inputs
    if {[string match *DF* $master] && [input_slack $name] < $setup_reserve} {
      incr kept_setup
      continue
    }
    dict set swaps $name $target
  }

  # Paths are read in full before any other timing query, which invalidates
  # them. replace_cell keeps the timing graph in step with the database, and
  # the parasitics are read again after each round, since timing queried
  # between swaps read a setup slack of -3,108 ps that no fresh session gives.
  dict for {name master} $swaps {
    puts "eco hold: $name [[[$block findInst $name] getMaster] getName] -> [$master getName]"
    replace_cell $name [$master getName]
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $source/6_final.spef
  }
  puts "eco hold: round $round, [dict size $swaps] cells to a slower Vt"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  if {[dict size $swaps] == 0} {
    break
  }
}
puts "eco hold: kept for setup $kept_setup"

# result outputs: the cells between the result registers and the ports to
# the fastest Vt, registers and clock cells aside, where the hold slack at
# their output keeps the margin and 10 ps for the faster cell
set faster 0
set result_swaps {}
set result_cells [get_fanin -to [get_ports result_*] -flat -only_cells]
foreach cell $result_cells {
  set inst [sta::sta_to_db_inst $cell]
  # the fan-in lists the top instance for the ports
  if {$inst eq "NULL"} {
    continue
  }
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match *DF* $master] || [string match ICG* $master] || [string match clkbuf* $name]
      || [string match clkload* $name]} {
    continue
  }
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem flavor]} {
    continue
  }
  set target [[ord::get_db] findMaster ${stem}SL]
  if {$target eq "NULL"} {
    continue
  }
  set hold ""
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $output slack_min]
    if {$slack ne "" && ($hold eq "" || $slack < $hold)} {
      set hold $slack
    }
  }
  if {$hold eq "" || $hold < $hold_margin + 10.0} {
    continue
  }
  lappend result_swaps $inst $target
}
foreach {inst target} $result_swaps {
  puts "eco hold: result output [$inst getName] [[$inst getMaster] getName] -> [$target getName]"
  replace_cell [$inst getName] [$target getName]
  incr faster
}
foreach corner {slow fast} {
  read_spef -corner $corner $source/6_final.spef
}
puts "eco hold: [llength $result_cells] cells in the fan-in of result_*, $faster to the fastest Vt"

puts "eco hold: after"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set worst [find_timing_paths -path_delay min -group_path_count 20 -endpoint_path_count 1]
foreach path $worst {
  puts [format "eco hold: left %6.1f ps %s -> %s" [expr {[get_property $path slack] * 1e12 / 1e12}] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
