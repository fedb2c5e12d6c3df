proc fail {message} {
  puts "PORT TIMING FAIL: $message"
  exit 1
}

foreach name {VIEW RTL CORNER OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set view $::env(VIEW)
set corner $::env(CORNER)
if {$view eq "flat"} {
  set inputs {TOP_NETLIST TOP_SPEF TILE_NETLIST TILE_SPEF LIBS}
} elseif {$view eq "liberty"} {
  set inputs {UNIT_LIB}
} else {
  fail "VIEW must be flat or liberty, not $view"
}
foreach name $inputs {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  foreach path $::env($name) {
    if {![file readable $path]} {
      fail "missing $path"
    }
  }
}
if {![file readable $::env(RTL)]} {
  fail "missing $::env(RTL)"
}
file mkdir [file dirname $::env(OUT)]

# port list of the RTL top, for the wrapper and the clock of each port
set stream [open $::env(RTL)]
set text [read $stream]
close $stream
if {![regexp {module\s+skarn_mle\s*\(([^;]*)\);} $text -> header]} {
  fail "no port list of skarn_mle in $::env(RTL)"
}
set ports {}
foreach line [split $header \n] {
  if {[regexp {^\s*(input|output)\s+logic\s*(\[\d+:\d+\])?\s*(\w+),?\s*$} $line -> direction range name]} {
    lappend ports [list $direction $range $name]
  } elseif {[string trim $line] ne ""} {
    fail "cannot read this port of $::env(RTL): $line"
  }
}

if {$view eq "flat"} {
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
  if {[llength [get_lib_cells -quiet */skarn_tile]]} {
    fail "a skarn_tile Liberty view is loaded, so the tiles would not be timed flat"
  }
  read_verilog $::env(TILE_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  if {![link_design -no_black_boxes skarn_mle]} {
    fail "skarn_mle does not link"
  }
  set tiles [get_cells -filter "ref_name == skarn_tile" *]
  if {[llength $tiles] != 8} {
    fail "found [llength $tiles] skarn_tile instances, not 8"
  }
  if {[catch {read_spef $::env(TOP_SPEF)} result] || !$result} {
    fail "cannot read $::env(TOP_SPEF): $result"
  }
  foreach tile $tiles {
    set path [get_full_name $tile]
    if {[catch {read_spef -path $path $::env(TILE_SPEF)} result] || !$result} {
      fail "cannot read $::env(TILE_SPEF) on $path: $result"
    }
  }
} else {
  # The Liberty view is placed once in a wrapper with the same ports, so
  # that both sessions take the same constraints by port name.
  read_liberty $::env(UNIT_LIB)
  if {[llength [get_lib_cells -quiet */skarn_mle]] != 1} {
    fail "$::env(UNIT_LIB) has no skarn_mle cell"
  }
  set wrapper [file rootname $::env(OUT)]_wrapper.v
  set declarations {}
  set connections {}
  foreach port $ports {
    lassign $port direction range name
    lappend declarations "  $direction $range $name;"
    lappend connections ".$name\($name\)"
  }
  set names {}
  foreach port $ports {
    lappend names [lindex $port 2]
  }
  set stream [open $wrapper w]
  puts $stream "module skarn_mle_wrapper ([join $names {, }]);"
  puts $stream [join $declarations \n]
  puts $stream "  skarn_mle unit ([join $connections {, }]);"
  puts $stream "endmodule"
  close $stream
  read_verilog $wrapper
  if {![link_design -no_black_boxes skarn_mle_wrapper]} {
    fail "the wrapper of the Liberty view does not link"
  }
}

# constraints of the Liberty views
# The views are written from the flow's SDC, so scan_en stays free and the
# scan inputs are false. Port delays are 0 from the clock ports, with no
# uncertainty, so that slack gives the port's own setup, hold and clock to
# output. The derates are part of the view, so only the flat netlist gets them.
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_propagated_clock [all_clocks]
set_clock_groups -asynchronous -group core_clk -group ring_clk
if {$view eq "flat"} {
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
}
set_load 10 [get_ports wit_ready]
set_load 4 [get_ports {out_valid out_data[*] ring_out[*] scan_out[*]}]

set port_clock {}
foreach port $ports {
  lassign $port direction range name
  if {$name in {core_clk ring_clk}} {
    continue
  }
  set bits [list $name]
  if {$range ne ""} {
    regexp {\[(\d+):(\d+)\]} $range -> high low
    set bits {}
    for {set bit $low} {$bit <= $high} {incr bit} {
      lappend bits "$name\[$bit\]"
    }
  }
  foreach bit $bits {
    set clock core_clk
    if {[string match ring_* $name] || $bit in {{scan_in[4]} {scan_in[37]} {scan_in[38]} {scan_out[4]} {scan_out[37]} {scan_out[38]}}} {
      set clock ring_clk
    }
    dict set port_clock $bit [list $direction $clock]
    if {$direction eq "input"} {
      set_input_delay 0 -clock $clock [get_ports $bit]
    } else {
      set_output_delay 0 -clock $clock [get_ports $bit]
    }
  }
}
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# setup and hold of each input, clock to output of each output
proc write_table {path} {
  set stream [open $path w]
  puts $stream "port\tdirection\tclock\tsetup\thold\tlate\tearly"
  set timed 0
  dict for {name fields} $::port_clock {
    lassign $fields direction clock
    set period [sta::time_sta_ui [[sta::find_clock $clock] period]]
    set port [get_ports $name]
    set setup_slack [get_property $port slack_max]
    set hold_slack [get_property $port slack_min]
    set row [list $name $direction $clock - - - -]
    if {$direction eq "input"} {
      if {$setup_slack ne "INF"} {
        lset row 3 [format %.1f [expr {$period - $setup_slack}]]
      }
      if {$hold_slack ne "INF"} {
        lset row 4 [format %.1f [expr {-$hold_slack}]]
      }
    } else {
      if {$setup_slack ne "INF"} {
        lset row 5 [format %.1f [expr {$period - $setup_slack}]]
      }
      if {$hold_slack ne "INF"} {
        lset row 6 [format %.1f $hold_slack]
      }
    }
    if {[lrange $row 3 end] ne {- - - -}} {
      incr timed
    }
    puts $stream [join $row \t]
  }
  close $stream
  puts "PORT TIMING: $::view $::corner, [dict size $::port_clock] ports, $timed timed, [file tail $path]"
  if {!$timed} {
    fail "no port is timed"
  }
}

write_table $::env(OUT)

# The same figures without derates show how much of a difference to the
# Liberty view is the derate alone.
if {$view eq "flat"} {
  unset_timing_derate
  write_table [file rootname $::env(OUT)]_underated.tsv
}
