source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# the routed ECO tile, both corners, the sign-off constraints and its SPEF
# The flow's 6_final.sdc carries no derates and keeps the port reference
# pins chosen before routing, so the func SDC is read again here.
set source $::env(TILE_ECO_SOURCE)
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $source/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(TILE_FLOW_SDC)
source $::env(LAYER_PARASITICS_FILE)
foreach corner {slow fast} {
  read_spef -corner $corner $source/6_final.spef
}

set block [ord::get_db_block]
set setup_margin 3.0
set hold_reserve 15.0
puts "eco vt: before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Cells on setup paths under the margin move to SLVT, which has the same
# footprint, so no wire changes and the routed database stays valid. A cell
# whose output has less hold slack than the reserve keeps its Vt.
for {set round 1} {$round <= 4} {incr round} {
  set swaps {}
  set pins {}
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $setup_margin] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {![llength [get_ports -quiet [get_full_name $pin]]] && [get_property $pin direction] eq "output"} {
        lappend pins $pin
      }
    }
  }
  foreach pin [lsort -unique $pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem] || [string match *DF* $master]} {
      continue
    }
    set faster [[ord::get_db] findMaster ${stem}SL]
    if {$faster ne "NULL" && [get_property $pin slack_min] >= $hold_reserve} {
      dict set swaps [$inst getName] $faster
    }
  }

  # paths are read in full before any other timing query, which invalidates them
  dict for {name master} $swaps {
    [$block findInst $name] swapMaster $master
  }
  puts "eco vt: round $round, [dict size $swaps] cells to SLVT"
  if {[dict size $swaps] == 0} {
    break
  }
}

puts "eco vt: after"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $::env(RESULTS_DIR)/6_1_fill.odb
