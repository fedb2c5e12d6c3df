source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# the ECO's routed top with its own extraction
set source $::env(TOP_CLOCK_ROUTED)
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

# release 1.0's arrivals at the tile clock pins
set reference {}
set stream [open $::env(TOP_CLOCK_REFERENCE)]
gets $stream
while {[gets $stream line] >= 0} {
  lassign [split $line \t] pin slew arrival_max arrival_min
  dict set reference $pin [list $arrival_max $arrival_min]
}
close $stream
if {[dict size $reference] != 16} {
  error "eco clock vt: [dict size $reference] reference pins, 16 expected"
}

proc pin_figures {pin} {
  set sta_pin [get_pins $pin]
  return [list [get_property $sta_pin slew_max_rise] [get_property $sta_pin arrival_max_rise] [get_property $sta_pin arrival_min_rise]]
}

proc report_round {stage} {
  global reference
  puts "eco clock vt: $stage (ps: slew SS, arrival SS and its change from release 1.0, arrival FF and its change)"
  dict for {pin figures} $reference {
    lassign $figures reference_max reference_min
    lassign [pin_figures $pin] slew arrival_max arrival_min
    puts [format "  %-18s %6.1f %6.1f %+6.1f %6.1f %+6.1f" $pin $slew $arrival_max [expr {$arrival_max - $reference_max}] \
      $arrival_min [expr {$arrival_min - $reference_min}]]
  }
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}
report_round "routed, before the Vt round"

# Each tile clock buffer takes the Vt of its footprint that brings its
# tile's arrival at SS and FF closest to release 1.0's, so the paths between
# the top and the tiles keep the balance they were built with. replace_cell
# keeps the timing graph in step with the database, so every candidate is
# read from timing that a fresh session reproduces.
set block [ord::get_db_block]
foreach buffer [$block getInsts] {
  if {![regexp {^tileclk_(u_tile\d+)_(core_clk|ring_clk)$} [$buffer getName] -> tile name]} {
    continue
  }
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [[$buffer getMaster] getName] -> stem]} {
    error "eco clock vt: [$buffer getName] is [[$buffer getMaster] getName]"
  }
  lassign [dict get $reference $tile/$name] reference_max reference_min
  set best ""
  foreach flavor {R L SL} {
    replace_cell [$buffer getName] $stem$flavor
    lassign [pin_figures $tile/$name] slew arrival_max arrival_min
    set error [expr {max(abs($arrival_max - $reference_max), abs($arrival_min - $reference_min))}]
    if {$best eq "" || $error < [lindex $best 0]} {
      set best [list $error $stem$flavor]
    }
  }
  replace_cell [$buffer getName] [lindex $best 1]
  puts [format "eco clock vt: %s to %s, %.1f ps from release 1.0's arrival" [$buffer getName] [lindex $best 1] [lindex $best 0]]
}
report_round "after the Vt round"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
