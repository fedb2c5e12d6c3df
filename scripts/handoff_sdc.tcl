proc fail {message} {
  puts "HANDOFF SDC FAIL: $message"
  exit 1
}

foreach name {ODB SPEF LIBS SDC MODE CORNER SLACKS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach path [concat $::env(ODB) $::env(SPEF) $::env(LIBS) $::env(SDC)] {
  if {![file readable $path]} {
    fail "missing $path"
  }
}
set mode $::env(MODE)
set corner $::env(CORNER)

# one corner a session
# With several corners loaded the fast corner would take the slow clock to
# output, and the mean arrival would be named per corner.
read_db $::env(ODB)
foreach lib $::env(LIBS) {
  read_liberty $lib
}

# The SDC is read after the SPEF, as the sign-off command reads it, so that
# the mean arrival is measured on extracted wires.
if {[catch {read_spef $::env(SPEF)} result]} {
  fail "cannot read $::env(SPEF): $result"
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {[llength [info commands mean_clock_arrival]]} {
  foreach clock {core_clk ring_clk} {
    puts [format "mean arrival: %s %.1f ps" $clock [mean_clock_arrival $clock]]
  }
}

# worst slack at every port
set ports {}
foreach port [concat [all_inputs] [all_outputs]] {
  lappend ports [get_full_name $port]
}
set ports [lsort -dictionary -unique $ports]
set stream [open $::env(SLACKS) w]
puts $stream "port\tdirection\tsetup\thold"
set timed 0
foreach name $ports {
  set port [get_ports $name]
  set setup [get_property $port slack_max]
  set hold [get_property $port slack_min]
  if {$setup ne "INF" || $hold ne "INF"} {
    incr timed
  }
  foreach value {setup hold} {
    if {[set $value] ne "INF"} {
      set $value [format %.3f [set $value]]
    }
  }
  puts $stream "$name\t[get_property $port direction]\t$setup\t$hold"
}
close $stream
puts "ports: [llength $ports], $timed timed ($mode $corner, [file tail $::env(SDC)])"
if {!$timed} {
  fail "no port is timed"
}

if {![info exists ::env(OUT_SDC)] || $::env(OUT_SDC) eq ""} {
  exit 0
}

# delivered constraints
# write_sdc gives every port delay with its reference pin. Each reference is
# replaced by the clock arrival at that pin at this corner, late for a max
# delay and early for a min one, as OpenSTA times a reference pin, so that
# the file needs neither /opt/signoff/sdc.tcl nor the layout.
set written $::env(OUT_SDC).written
write_sdc -no_timestamp -digits 4 $written

proc clock_arrival {pin_name side} {
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] != 1} {
    fail "reference pin $pin_name is not in the design"
  }
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
  if {$path eq "NULL"} {
    fail "reference pin $pin_name has no $side clock arrival"
  }
  return [sta::time_sta_ui [$path arrival]]
}

set stream [open $written]
set lines [split [read $stream] \n]
close $stream
set references {}
set output {}
set replaced 0
foreach line $lines {
  if {[regexp {^#} $line]} {
    continue
  }
  if {![regexp {^(set_input_delay|set_output_delay) ([-0-9.]+) (.*)$} $line -> command delay rest] || ![string match *-reference_pin* $rest]} {
    lappend output $line
    continue
  }
  if {![regexp {^(.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $rest -> options pin ports]} {
    fail "cannot read this line of $written: $line"
  }
  if {[string match *-clock_fall* $options] || [regexp -- {-(rise|fall)( |$)} $options]} {
    fail "a delay on one edge is not handled: $line"
  }
  set sides {}
  if {[string match *-max* $options]} {
    lappend sides max
  }
  if {[string match *-min* $options]} {
    lappend sides min
  }
  if {![llength $sides]} {
    set sides {max min}
  }
  set options [string trim [regsub -all { -(max|min)} $options ""]]
  foreach side $sides {
    if {![dict exists $references $pin $side]} {
      dict set references $pin $side [clock_arrival $pin $side]
    }
    set arrival [dict get $references $pin $side]
    set literal [expr {$command eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
    lappend output [format "%s %.4f %s -%s %s" $command $literal $options $side $ports]
    incr replaced
  }
}
file delete $written
if {!$replaced} {
  fail "write_sdc gave no port delay with a reference pin"
}

set stream [open $::env(OUT_SDC) w]
puts $stream "# skarn_mle, $mode mode, $corner corner"
puts $stream "# port delays include the clock arrival (ps) at the register nearest the mean"
dict for {pin sides} $references {
  puts $stream [format "#   %s late %.4f early %.4f" $pin [dict get $sides max] [dict get $sides min]]
}
puts $stream [join $output \n]
close $stream
puts "reference pins: [dict size $references], port delays written: $replaced"
