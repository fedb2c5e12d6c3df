source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# the routed top, both corners, the sign-off constraints and its SPEF
set source $::env(TOP_VT_SOURCE)
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $source/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $::env(LAYER_PARASITICS_FILE)
foreach corner {slow fast} {
  read_spef -corner $corner $source/6_final.spef
}

proc read_parasitics_again {} {
  global source
  foreach corner {slow fast} {
    read_spef -corner $corner $source/6_final.spef
  }
}

set block [ord::get_db_block]
set hold_margin 5.0
set setup_reserve 20.0
set hold_reserve 15.0
puts "eco vt: before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Cells on hold paths under the margin move to a slower Vt of the same
# footprint (SLVT to LVT, LVT to RVT), so no wire changes and the routed
# database stays valid. A cell with less setup slack than the reserve keeps
# its Vt.
set slower {SL L L R}
for {set round 1} {$round <= 6} {incr round} {
  set swaps {}
  set pins {}
  foreach path [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 -slack_max $hold_margin] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {![llength [get_ports -quiet [get_full_name $pin]]] && [get_property $pin direction] eq "output"} {
        lappend pins $pin
      }
    }
  }
  foreach pin [lsort -unique $pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem flavor] || [dict exists $swaps [$inst getName]]} {
      continue
    }
    set target [[ord::get_db] findMaster $stem[dict get $slower $flavor]]
    if {$target ne "NULL" && [get_property $pin slack_max] >= $setup_reserve} {
      dict set swaps [$inst getName] $target
    }
  }

  # Paths are read in full before any other timing query, which invalidates
  # them. replace_cell keeps the timing graph in step with the database, and
  # the parasitics are read again after each group of swaps, so that the
  # next round reads what a fresh session would.
  dict for {name master} $swaps {
    replace_cell $name [$master getName]
  }
  read_parasitics_again
  puts "eco vt: round $round, [dict size $swaps] cells to a slower Vt"
  if {[dict size $swaps] == 0} {
    break
  }
}

# Cells on setup paths under the setup margin move to SLVT of the same
# footprint, where their hold slack is at least the reserve. Registers and
# clock gates keep their Vt, since a register's clock pin load is part of
# the balanced tree.
set setup_margin 10.0
for {set round 1} {$round <= 4} {incr round} {
  set pins {}
  foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max $setup_margin] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {![llength [get_ports -quiet [get_full_name $pin]]] && [get_property $pin direction] eq "output"} {
        lappend pins $pin
      }
    }
  }
  set swaps {}
  foreach pin [lsort -unique $pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match *DF* $master] || [string match ICG* $master]} {
      continue
    }
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem] || [dict exists $swaps [$inst getName]]} {
      continue
    }
    set target [[ord::get_db] findMaster ${stem}SL]
    if {$target ne "NULL" && [get_property $pin slack_min] >= $hold_reserve} {
      dict set swaps [$inst getName] $target
    }
  }
  dict for {name master} $swaps {
    replace_cell $name [$master getName]
  }
  read_parasitics_again
  puts "eco vt: setup round $round, [dict size $swaps] cells to SLVT"
  if {[dict size $swaps] == 0} {
    break
  }
}

# The tiles' command, busy and reset inputs have a budget of 550 ps after
# the tile's mean register clock, which flat timing read exceeded by up to
# 12 ps at SS (cmd_* of u_tile3 in flat_run10) although the paths meet
# through the tile's views. Cells on the worst paths into those pins of
# every tile move to SLVT of the same footprint, where the pin and the
# cell keep the hold reserve.
set budget_pins {}
foreach tile [get_cells -filter "ref_name == skarn_tile" *] {
  foreach pattern {cmd_* core_busy core_rst_n} {
    foreach pin [get_pins -quiet [get_full_name $tile]/$pattern] {
      if {[get_property $pin direction] eq "input"} {
        lappend budget_pins $pin
      }
    }
  }
}
set kept 0
set hold_ok {}
foreach pin $budget_pins {
  if {[get_property $pin slack_min] < $hold_reserve} {
    incr kept
  } else {
    lappend hold_ok $pin
  }
}
# paths are read in full before any other timing query, which invalidates them
set outs {}
foreach pin $hold_ok {
  foreach path [find_timing_paths -path_delay max -to $pin -group_path_count 4 -endpoint_path_count 4] {
    foreach point [get_property $path points] {
      set out [get_property $point pin]
      if {![llength [get_ports -quiet [get_full_name $out]]] && [get_property $out direction] eq "output"} {
        lappend outs $out
      }
    }
  }
}
set swaps {}
foreach out [lsort -unique $outs] {
  set inst [sta::sta_to_db_inst [$out instance]]
  if {[[$inst getMaster] isBlock] || [dict exists $swaps [$inst getName]]} {
    continue
  }
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [[$inst getMaster] getName] -> stem flavor]} {
    continue
  }
  set target [[ord::get_db] findMaster ${stem}SL]
  if {$target eq "NULL" || [get_property $out slack_min] < $hold_reserve} {
    incr kept
    continue
  }
  dict set swaps [$inst getName] $target
}
set budget_from {}
dict for {name master} $swaps {
  dict set budget_from $name [[[$block findInst $name] getMaster] getName]
  replace_cell $name [$master getName]
}
read_parasitics_again
puts "eco vt: [llength $budget_pins] budget pins of the tiles, [dict size $swaps] cells to SLVT, $kept kept for hold"

# A cell's own hold slack does not bound what the step takes from a path
# through several swapped cells, nor what a cell takes from paths that run
# through its faster output at the fast corner. A swapped cell on a hold path
# under the margin after the step gets its Vt back (in release 1.2 the step
# put a scan path from u_sequencer to -2.4 ps at FF through place14570).
for {set round 1} {$round <= 3} {incr round} {
  set back {}
  foreach path [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 -slack_max $hold_margin] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[llength [get_ports -quiet [get_full_name $pin]]]} {
        continue
      }
      set name [get_full_name [$pin instance]]
      if {[dict exists $budget_from $name] && ![dict exists $back $name]} {
        dict set back $name [dict get $budget_from $name]
      }
    }
  }
  dict for {name master} $back {
    replace_cell $name $master
    dict unset budget_from $name
  }
  read_parasitics_again
  puts "eco vt: budget round $round, [dict size $back] cells back to their Vt for hold"
  if {[dict size $back] == 0} {
    break
  }
}

# An SRAM whose inputs still miss hold gets its own clock buffer in a faster
# Vt, where the SRAM's input setup can spare the earlier clock. The SRAM's
# read paths gain from it.
set faster {R L L SL}
set swaps {}
set srams {}
foreach path [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 -slack_max $hold_margin] {
  lappend srams [sta::sta_to_db_inst [[get_property $path endpoint] instance]]
}
foreach sram [lsort -unique $srams] {
  if {![string match u_sram* [$sram getName]]} {
    continue
  }
  set buffer [[[$sram findITerm clk] getNet] getFirstOutput]
  if {$buffer eq "NULL" || ![string match clkbuf_sram* [[$buffer getInst] getName]]} {
    continue
  }
  set buffer [$buffer getInst]
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [[$buffer getMaster] getName] -> stem flavor]} {
    continue
  }
  set setup [expr {1e9}]
  foreach pin [get_pins [$sram getName]/*] {
    if {[get_property $pin direction] eq "input" && [get_full_name $pin] ne "[$sram getName]/clk"} {
      set setup [expr {min($setup, [get_property $pin slack_max])}]
    }
  }
  if {$setup >= $setup_reserve} {
    dict set swaps [$buffer getName] [[ord::get_db] findMaster $stem[dict get $faster $flavor]]
  }
}
dict for {name master} $swaps {
  replace_cell $name [$master getName]
}
read_parasitics_again
puts "eco vt: [dict size $swaps] SRAM clock buffers to a faster Vt"

# A hold miss into an SRAM that the steps above leave (its data path already
# at the slowest Vt, its SRAM clock buffer already in SLVT) takes a later
# launch: the clock buffer that drives the start register's clock pin moves to
# a slower Vt of the same footprint, where every register on that buffer keeps
# the hold reserve at its D and SI pins and the setup reserve from its output.
# A round whose swaps leave the worst hold lower than before is taken back.
# In the reset mend's layout one SRAM address path stayed at -1.8 ps at FF
# with every data cell in RVT.
proc leaf_sinks_ok {driver} {
  global hold_reserve setup_reserve
  set net [get_nets -of_objects [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]]
  foreach sink [get_pins -of_objects $net -filter "direction == input"] {
    foreach pin [get_pins -of_objects [$sink instance]] {
      set name [get_property $pin lib_pin_name]
      if {($name eq "D" || $name eq "SI") && [get_property $pin slack_min] < $hold_reserve} {
        return 0
      }
      if {($name eq "Q" || $name eq "QN") && [get_property $pin slack_max] < $setup_reserve} {
        return 0
      }
    }
  }
  return 1
}
for {set round 1} {$round <= 3} {incr round} {
  set starts {}
  foreach path [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 -slack_max $hold_margin] {
    if {[string match u_sram* [get_full_name [[get_property $path endpoint] instance]]]} {
      lappend starts [sta::sta_to_db_inst [[get_property $path startpoint] instance]]
    }
  }
  set swaps {}
  foreach start [lsort -unique $starts] {
    set clock_pin [$start findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    set driver [[$clock_pin getNet] getFirstOutput]
    if {$driver eq "NULL" || [dict exists $swaps [[$driver getInst] getName]]} {
      continue
    }
    set buffer [$driver getInst]
    if {![string match clkbuf* [$buffer getName]] || ![regexp {^(BUF.*_ASAP7_75t_)(SL|L)$} [[$buffer getMaster] getName] -> stem flavor]} {
      continue
    }
    if {[leaf_sinks_ok $driver]} {
      dict set swaps [$buffer getName] [list [[$buffer getMaster] getName] $stem[dict get $slower $flavor]]
    }
  }
  if {[dict size $swaps] == 0} {
    puts "eco vt: launch round $round, no clock buffer to a slower Vt"
    break
  }
  set worst_before [sta::worst_slack_cmd min]
  dict for {name masters} $swaps {
    replace_cell $name [lindex $masters 1]
  }
  read_parasitics_again
  set worst_after [sta::worst_slack_cmd min]
  if {$worst_after < $worst_before} {
    dict for {name masters} $swaps {
      replace_cell $name [lindex $masters 0]
    }
    read_parasitics_again
    puts "eco vt: launch round $round, [dict size $swaps] clock buffers taken back (worst hold $worst_after against $worst_before)"
    break
  }
  dict for {name masters} $swaps {
    puts "eco vt: launch round $round, $name [lindex $masters 0] to [lindex $masters 1]"
  }
  puts "eco vt: launch round $round, [dict size $swaps] clock buffers to a slower Vt"
}

# Pins over the slew limit less a margin get their driver in SLVT of the
# same footprint, where the driver keeps the hold reserve. The flow's
# repair left a few long nets of placement buffers over the limit at SS,
# and the hold rounds above make drivers weaker.
set slew_limit 320.0
set slew_margin 10.0
set_max_transition [expr {$slew_limit - $slew_margin}] [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
set drivers {}
foreach line [split $text \n] {
  if {![regexp {^\s*(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    lappend drivers $driver
  }
}
set swaps {}
set kept 0
foreach driver [lsort -unique $drivers] {
  set inst [sta::sta_to_db_inst [$driver instance]]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match *DF* $master] || [string match ICG* $master]
      || ![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem]} {
    incr kept
    continue
  }
  set target [[ord::get_db] findMaster ${stem}SL]
  if {$target eq "NULL" || [get_property $driver slack_min] < $hold_reserve} {
    incr kept
    continue
  }
  dict set swaps [$inst getName] $target
}
dict for {name master} $swaps {
  puts "eco vt: slew, $name [[[$block findInst $name] getMaster] getName] to [$master getName]"
  replace_cell $name [$master getName]
}
read_parasitics_again
puts "eco vt: [llength [lsort -unique $drivers]] drivers of pins over [expr {$slew_limit - $slew_margin}] ps, [dict size $swaps] to SLVT, $kept kept"

puts "eco vt: after"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $::env(RESULTS_DIR)/6_1_fill.odb
