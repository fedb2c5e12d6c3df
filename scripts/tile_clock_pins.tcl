proc fail {message} {
  puts "TILE CLOCK PINS FAIL: $::mode $::corner: $message"
  exit 1
}

# inputs
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "?"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "?"}]
foreach name {TOP_NETLIST TOP_SPEF SDC MODE CORNER LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach path [concat $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(SDC) $::env(LIBS)] {
  if {![file readable $path]} {
    fail "missing $path"
  }
}
set limit ""
if {[info exists ::env(SLEW_LIMIT)] && $::env(SLEW_LIMIT) ne ""} {
  set limit $::env(SLEW_LIMIT)
}

# one corner: cells, SRAM and the tile's view
foreach lib $::env(LIBS) {
  read_liberty $lib
}
if {![llength [get_lib_cells -quiet */skarn_tile]]} {
  fail "no skarn_tile Liberty view among LIBS"
}
read_verilog $::env(TOP_NETLIST)
if {![link_design -no_black_boxes skarn_mle]} {
  fail "skarn_mle does not link"
}
if {[catch {read_spef $::env(TOP_SPEF)} result] || !$result} {
  fail "cannot read $::env(TOP_SPEF): $result"
}

# The SDC's port delays are taken from the propagated tree of the routed top.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# tile clock pins, from the view's clock attribute
set tiles [get_cells -quiet -filter "ref_name == skarn_tile" *]
if {![llength $tiles]} {
  fail "no skarn_tile instance in the netlist"
}
set clock_ports [get_lib_pins -quiet -filter "is_clock == 1" */skarn_tile/*]
if {![llength $clock_ports]} {
  fail "the skarn_tile view has no clock pin"
}
set pins [get_pins -quiet -of_objects $tiles -filter "is_clock == 1"]
set expected [expr {[llength $tiles] * [llength $clock_ports]}]
if {[llength $pins] != $expected} {
  fail "found [llength $pins] tile clock pins on [llength $tiles] tiles, not $expected"
}
set names {}
foreach pin $pins {
  lappend names [get_full_name $pin]
}
set names [lsort -dictionary $names]

# slew, arrival and driver at each pin
# A net without extracted wire would give the driver's slew into pin load
# alone, so a clock net with no wire capacitance fails.
set over {}
set worst_slew 0
set worst_pin ""
foreach name $names {
  set pin [get_pins $name]
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || $net eq "NULL"} {
    fail "$name has no net"
  }
  set wire [$net wire_capacitance [sta::cmd_scene] max]
  if {$wire <= 0} {
    fail "the net of $name ([get_full_name $net]) has no parasitics"
  }
  set drivers [sta::net_driver_pins $net]
  if {[llength $drivers] != 1} {
    fail "the net of $name ([get_full_name $net]) has [llength $drivers] drivers"
  }
  set driver [lindex $drivers 0]
  if {[$driver is_top_level_port]} {
    set cell port
  } else {
    set cell [get_property [$driver instance] ref_name]
  }
  set fanout [llength [sta::net_load_pins $net]]

  set clocks {}
  foreach clock [get_property $pin clocks] {
    lappend clocks [get_full_name $clock]
  }
  if {![llength $clocks]} {
    fail "no clock reaches $name"
  }

  set rise [get_property $pin slew_max_rise]
  set fall [get_property $pin slew_max_fall]
  set arrival [get_property $pin arrival_max_rise]
  foreach value [list $rise $fall $arrival] {
    if {![string is double -strict $value] || $value <= 0 || $value > 1e6} {
      fail "$name has no slew or arrival figure (rise $rise, fall $fall, arrival $arrival)"
    }
  }
  set slew [expr {max($rise, $fall)}]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin $name
  }

  set verdict -
  if {$limit ne ""} {
    set verdict ok
    if {$slew > $limit} {
      set verdict over
      lappend over $name
    }
  }
  puts [format "pin %s %s %s %s %.1f %.1f %.1f %.1f %s %s %d %s" $name $mode $corner [join $clocks ,] \
    $rise $fall $arrival [sta::capacitance_sta_ui $wire] [get_full_name $driver] $cell $fanout $verdict]
}

if {[llength $over]} {
  fail [format "%d of %d pins over %s ps, worst %.1f ps at %s" [llength $over] [llength $names] $limit $worst_slew $worst_pin]
}
puts [format "session %s %s done: %d pins, worst slew %.1f ps at %s" $mode $corner [llength $names] $worst_slew $worst_pin]
