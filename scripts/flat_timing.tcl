set failures {}

proc fail {message} {
  puts "FLAT TIMING FAIL: $message"
  exit 1
}

proc miss {message} {
  lappend ::failures $message
  puts "  miss: $message"
}

proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

# inputs
foreach name {TOP_NETLIST TOP_SPEF TILE_NETLIST TILE_SPEF SDC MODE CORNER LIBS OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set mode $::env(MODE)
set corner $::env(CORNER)
foreach path [concat $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(TILE_NETLIST) $::env(TILE_SPEF) $::env(SDC) $::env(LIBS)] {
  if {![file readable $path]} {
    fail "missing $path"
  }
}
set balance ""
if {[info exists ::env(FLAT_BALANCE_PS)]} {
  set balance $::env(FLAT_BALANCE_PS)
}
if {$balance ne "" && (![string is double -strict $balance] || $balance <= 0)} {
  fail "FLAT_BALANCE_PS is $balance, not a bound in ps"
}
file mkdir $::env(OUT)
set paths_file [file join $::env(OUT) ${mode}_${corner}_paths.rpt]
puts "mode $mode, corner $corner"

# libraries of the one corner
# The tile is read as a netlist, so its Liberty view must not be among them.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
if {[llength [get_lib_cells -quiet */skarn_tile]]} {
  fail "a skarn_tile Liberty view is loaded, so the tiles would not be timed flat"
}

# netlists
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {![link_design -no_black_boxes skarn_mle]} {
  fail "skarn_mle does not link"
}
set tiles {}
foreach cell [get_cells -filter "ref_name == skarn_tile" *] {
  lappend tiles [get_full_name $cell]
}
if {[llength $tiles] != 8} {
  fail "found [llength $tiles] skarn_tile instances, not 8"
}
puts "tiles: $tiles"

# parasitics
# Each tile instance takes the tile's own SPEF under its path, so that the
# nets inside it keep their extracted values.
if {[catch {read_spef $::env(TOP_SPEF)} result] || !$result} {
  fail "cannot read $::env(TOP_SPEF): $result"
}
foreach tile $tiles {
  if {[catch {read_spef -path $tile $::env(TILE_SPEF)} result] || !$result} {
    fail "cannot read $::env(TILE_SPEF) on $tile: $result"
  }
}

# A driver without loads (a tie cell's spare output, a clock tree's dummy
# load) has no net in the SPEF, so only drivers with loads count. A partly
# annotated driver always counts.
set annotation [file join $::env(OUT) ${mode}_${corner}_unannotated.txt]
report_parasitic_annotation -report_unannotated > $annotation
set stream [open $annotation]
set lines [split [read $stream] \n]
close $stream
set section ""
set expected {}
set counted {}
set unannotated {}
set floating 0
foreach line $lines {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
    set section $kind
    dict set expected $kind $count
    dict set counted $kind 0
    continue
  }
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  if {$section eq ""} {
    fail "cannot read the annotation report $annotation"
  }
  dict incr counted $section
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    fail "the annotation report names $name, which is no pin"
  }
  set loads 0
  foreach net [get_nets -quiet -of_objects $pin] {
    if {$net eq "NULL"} {
      continue
    }
    foreach other [sta::net_connected_pins_sorted $net] {
      if {[get_full_name $other] ne $name && ![get_property $other is_hierarchical]} {
        incr loads
      }
    }
  }
  if {$loads || $section ne "unannotated"} {
    lappend unannotated $name
  } else {
    incr floating
  }
  if {[llength $unannotated] > 10} {
    fail "drivers with loads have no parasitics or only part of them: [dict get $expected $section] $section drivers in $annotation, for example [lrange $unannotated 0 4]"
  }
}
foreach kind {unannotated {partially unannotated}} {
  if {![dict exists $expected $kind] || [dict get $expected $kind] != [dict get $counted $kind]} {
    fail "cannot read the $kind drivers in $annotation"
  }
}
puts "parasitics: [llength $unannotated] drivers with loads unannotated or partly annotated, $floating drivers without loads"

# constraints
# The database is routed, so the SDC's port delays are taken from the
# propagated tree.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so the
# shift mode's scan_en of 1 would leave every register behind a clock gate
# untimed. The constant is moved from the port to the scan flops' SE pins,
# and the gates then pass the clock as they do in silicon.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set scan_enables {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered -cells]] {
    if {[get_name $pin] eq "SE"} {
      lappend scan_enables $pin
    }
  }
  set_case_analysis 1 $scan_enables
  puts "scan_en: held at 1 on [llength $scan_enables] scan flops, left free on the clock gates"
}

# unconstrained endpoints and registers without a clock
set check_file [file join $::env(OUT) ${mode}_${corner}_check_setup.txt]
check_setup -verbose -unconstrained_endpoints -no_clock > $check_file
set stream [open $check_file]
set check_lines [split [read $stream] \n]
close $stream
set section ""
set listed {}
set unclocked {}
foreach line $check_lines {
  if {[regexp {There are (\d+) unconstrained endpoints?\.} $line -> count]} {
    set section unconstrained
    set unconstrained_count $count
  } elseif {[regexp {There are (\d+) unclocked register/latch pins?\.} $line -> count]} {
    set section unclocked
    set unclocked_count $count
  } elseif {[regexp {^  (\S+)$} $line -> name] && $section eq "unconstrained"} {
    lappend listed $name
  } elseif {[regexp {^  (\S+)$} $line -> name] && $section eq "unclocked"} {
    lappend unclocked $name
  } elseif {[string trim $line] ne ""} {
    fail "cannot read this line of $check_file: $line"
  }
}
if {[info exists unconstrained_count] && $unconstrained_count != [llength $listed]} {
  fail "cannot read the unconstrained endpoints in $check_file"
}
if {[info exists unclocked_count] && $unclocked_count != [llength $unclocked]} {
  fail "cannot read the unclocked register pins in $check_file"
}
if {[llength $unclocked]} {
  miss "[llength $unclocked] register pins have no clock, for example [lrange $unclocked 0 2] (see $check_file)"
}

# In func mode scan_in is false from its port, since only shift mode uses it,
# so the head flop of every chain keeps no timed path into SI. Such a head is
# found by tracing its SI back through buffers to a scan_in port, and counted
# apart. Shift mode times it.
proc source_port {pin} {
  for {set step 0} {$step < 64} {incr step} {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] != 1 || $net eq "NULL"} {
      return ""
    }
    set drivers [sta::net_driver_pins $net]
    if {[llength $drivers] != 1} {
      return ""
    }
    set driver [lindex $drivers 0]
    if {[get_property $driver is_port]} {
      return [get_full_name $driver]
    }
    set cell [get_cells -of_objects $driver]
    set lib_cell [get_lib_cells -of_objects $cell]
    if {![get_property $lib_cell is_buffer] && ![get_property $lib_cell is_inverter]} {
      return ""
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
  return ""
}

# An asynchronous input has no clock, only a set_max_delay bound, and
# check_setup lists its endpoints as unconstrained. Such an endpoint is
# counted apart when a path from an unclocked input port meets it with a
# finite max-delay requirement.
proc bounded_from_port {pin} {
  foreach path [find_timing_paths -to $pin -path_delay max -group_path_count 1] {
    set start [get_property $path startpoint]
    set start_clock [get_property $path startpoint_clock]
    if {[get_property $start is_port] && ($start_clock eq "" || $start_clock eq "NULL") && [get_property $path slack] ne "INF"} {
      return [get_full_name $start]
    }
  }
  return ""
}

# In shift mode the clock gates' SE pins are left free above, and their
# gating checks from scan_en have no input delay. scan_en is held at 1 there,
# so those pins are counted apart too.
set excepted 0
set bounded {}
foreach endpoint $listed {
  if {[string match */D $endpoint]} {
    set port [bounded_from_port [get_pins -quiet $endpoint]]
    if {$port ne ""} {
      lappend bounded "$endpoint from $port"
      continue
    }
  }
  if {$mode eq "func" && [string match */SI $endpoint] && [string match {scan_in\[*\]} [source_port [get_pins -quiet $endpoint]]]} {
    incr excepted
  }
  if {$mode eq "shift" && [string match */SE $endpoint] && [source_port [get_pins -quiet $endpoint]] eq "scan_en"} {
    incr excepted
  }
}
foreach line $bounded {
  puts "bounded by set_max_delay only: $line"
}
set unconstrained [expr {[llength $listed] - $excepted - [llength $bounded]}]
puts "unconstrained endpoints: $unconstrained, and $excepted excepted ([expr {$mode eq "func" ? "chain heads behind scan_in" : "clock gate enables behind scan_en"}]); [llength $unclocked] register pins without a clock"
if {$unconstrained} {
  miss "$unconstrained unconstrained endpoints (see $check_file)"
}

# whole design
set setup_wns [format %.1f [worst_slack -max]]
set setup_tns [format %.1f [total_negative_slack -max]]
set hold_wns [format %.1f [worst_slack -min]]
set hold_tns [format %.1f [total_negative_slack -min]]
puts "setup: worst $setup_wns ps, total $setup_tns ps"
puts "hold: worst $hold_wns ps, total $hold_tns ps"
if {$setup_wns < 0} {
  miss "setup $setup_wns ps"
}
if {$hold_wns < 0} {
  miss "hold $hold_wns ps"
}
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 > $paths_file
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $paths_file

# worst slack of a path set, with its report
proc worst {label side args} {
  set slack ""
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] {
    set value [ps [$path_end slack]]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  if {$slack eq ""} {
    miss "$label: no $side path"
    return
  }
  puts [format "  %-6s %9.1f ps" [expr {$side eq "max" ? "setup" : "hold"}] $slack]
  if {$slack < 0} {
    miss "$label: $side slack $slack ps"
  }
  set stream [open $::paths_file a]
  puts $stream "\n$label, $side"
  close $stream
  report_checks -path_delay $side -fields {fanout cap slew} -digits 1 {*}$args >> $::paths_file
}

# factor broadcast, SRAM 8 to the operand registers of every tile
set factor_pins [get_pins u_tile*/factor_data*]
puts "factor broadcast ([llength $factor_pins] tile pins)"
worst "factor broadcast" max -through $factor_pins
worst "factor broadcast" min -through $factor_pins

# result path, tile result registers to the output register
set result_pins [get_pins {u_tile*/result_data* u_tile*/result_valid}]
puts "result path ([llength $result_pins] tile pins)"
worst "result path" max -through $result_pins
worst "result path" min -through $result_pins

# hold between registers inside each tile
set registers [all_registers -cells]
foreach tile $tiles {
  set inside {}
  foreach cell $registers {
    if {[string match $tile/* [get_full_name $cell]]} {
      lappend inside $cell
    }
  }
  puts "inside $tile ([llength $inside] registers)"
  worst "inside $tile" min -from $inside -to $inside
}

# core_busy to ring_out
# ring_out is driven from a register and the tile's views carry no arc from
# core_busy, so a path through both pins of one tile would go untimed at the top.
puts "core_busy to ring_out"
foreach tile $tiles {
  set busy [get_pins $tile/core_busy]
  set ring [get_pins $tile/ring_out*]
  if {[llength $busy] != 1 || [llength $ring] != 16} {
    fail "$tile has [llength $busy] core_busy and [llength $ring] ring_out pins"
  }
  if {[llength [find_timing_paths -path_delay max -through $busy -through $ring]]} {
    miss "$tile: a path runs from core_busy to ring_out"
    report_checks -path_delay max -through $busy -through $ring >> $paths_file
  }
}
puts "  no path through core_busy and ring_out of one tile"

# tile ports against their budgets
# Budgets count from the mean arrival of the tile's own registers' clock,
# midway between early and late. An input should arrive within its input
# delay, an output within the clock period less the setup uncertainty and the
# output delay, and no early arrival before that mean. An arrival carries the
# derate of its whole clock path without the common-path credit that slack
# gets, so a port over its budget is reported and the slack of the paths
# through it decides.
proc arrival {pin side {edge ""}} {
  set vertex [lindex [$pin vertices] 0]
  if {$vertex eq ""} {
    return ""
  }
  if {$edge eq ""} {
    set path [sta::vertex_worst_arrival_path $vertex $side]
  } else {
    set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
  }
  if {$path eq "NULL"} {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}

# A tile pin is hierarchical and has no arrival of its own. An input is
# measured at the cells that it drives inside the tile, an output at the cell
# that drives it.
proc leaf_pins {tile pin direction} {
  set found {}
  set port $tile/[get_name $pin]
  set net [get_nets -quiet $port]
  if {$net eq ""} {
    return {}
  }
  foreach leaf [sta::net_connected_pins_sorted $net] {
    set name [get_full_name $leaf]
    if {$name ne $port && [string match $tile/* $name] && [get_property $leaf direction] eq $direction} {
      lappend found $leaf
    }
  }
  return $found
}

# register clock arrivals, midway between early and late
# The top's group leaves out the SRAMs, as the sign-off's clock_arrival does.
# Only rising-edge registers are measured, so a falling-edge one stops the run.
set clocks {core_clk ring_clk}
set midpoints {}
foreach clock $clocks {
  set falling [all_registers -fall_clock $clock -edge_triggered -clock_pins]
  if {[llength $falling]} {
    fail "[llength $falling] registers take the falling edge of $clock, for example [get_full_name [lindex $falling 0]]"
  }
  set untimed 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set group [lindex [split [get_full_name $pin] /] 0]
    if {$group ni $tiles} {
      if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory]} {
        continue
      }
      set group top
    }
    set early [arrival $pin min rise]
    set late [arrival $pin max rise]
    if {$early eq "" || $late eq ""} {
      incr untimed
      continue
    }
    dict lappend midpoints [list $clock $group] [expr {($early + $late) / 2}]
  }
  if {$untimed} {
    miss "$untimed register clock pins of $clock have no arrival"
  }
}

set means {}
foreach group [concat top $tiles] {
  set counts {}
  foreach clock $clocks {
    if {![dict exists $midpoints [list $clock $group]]} {
      fail "no register of $group is clocked by $clock"
    }
    set values [dict get $midpoints [list $clock $group]]
    dict set means $group $clock [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    lappend counts [llength $values]
  }
  puts [format "clock at $group registers: core_clk %.1f ps (%d), ring_clk %.1f ps (%d)" \
    [dict get $means $group core_clk] [lindex $counts 0] [dict get $means $group ring_clk] [lindex $counts 1]]
}

if {$mode eq "func"} {
  set budgets {
    factor_data* in core_clk 760
    sum_data* in core_clk 750
    weight_data* in core_clk 750
    cmd_* in core_clk 540
    core_busy in core_clk 550
    core_rst_n in core_clk 550
    ring_in* in ring_clk 2770
    ring_rst_n in ring_clk 2770
    result_* out core_clk 720
    ring_out* out ring_clk 2770
  }
} else {
  set budgets {
    factor_data* in core_clk 3000
    sum_data* in core_clk 3000
    weight_data* in core_clk 3000
    cmd_* in core_clk 3000
    core_busy in core_clk 3000
    core_rst_n in core_clk 3000
    scan_in* in * 3000
    ring_in* in ring_clk 3000
    ring_rst_n in ring_clk 3000
    result_* out core_clk 3000
    ring_out* out ring_clk 3000
    scan_out* out * 3000
  }
}
set uncertainty 30

puts "tile ports, arrival after the tile's mean register clock (ps)"
puts [format "  %-14s %-4s %8s %8s %9s %8s %7s" port dir late limit worst_tile early untimed]
foreach {pattern direction port_clock delay} $budgets {
  set late ""
  set early ""
  set worst_tile ""
  set untimed 0
  foreach tile $tiles {
    foreach pin [get_pins -quiet $tile/$pattern] {
      set pin_direction [expr {$direction eq "in" ? "input" : "output"}]
      if {[get_property $pin direction] ne $pin_direction} {
        continue
      }
      set clock $port_clock
      if {$clock eq "*"} {
        set clock [expr {[string match *4* [get_name $pin]] ? "ring_clk" : "core_clk"}]
      }
      set mean [dict get $means $tile $clock]
      set max_arrival ""
      set min_arrival ""
      foreach leaf [leaf_pins $tile $pin $pin_direction] {
        set late_leaf [arrival $leaf max]
        set early_leaf [arrival $leaf min]
        if {$late_leaf ne "" && ($max_arrival eq "" || $late_leaf > $max_arrival)} {
          set max_arrival $late_leaf
        }
        if {$early_leaf ne "" && ($min_arrival eq "" || $early_leaf < $min_arrival)} {
          set min_arrival $early_leaf
        }
      }
      if {$max_arrival eq "" || $min_arrival eq ""} {
        incr untimed
        continue
      }
      set max_arrival [expr {$max_arrival - $mean}]
      set min_arrival [expr {$min_arrival - $mean}]
      if {$late eq "" || $max_arrival > $late} {
        set late $max_arrival
        set worst_tile $tile
      }
      if {$early eq "" || $min_arrival < $early} {
        set early $min_arrival
      }
    }
  }
  if {$late eq ""} {
    miss "tile $pattern: no timed pin"
    continue
  }
  set period [sta::time_sta_ui [[sta::find_clock [expr {$port_clock eq "*" ? "core_clk" : $port_clock}]] period]]
  set limit [expr {$direction eq "in" ? $delay : $period - $uncertainty - $delay}]
  set over [expr {$late > $limit || $early < 0 ? "over" : ""}]
  puts [format "  %-14s %-4s %8.1f %8.1f %9s %8.1f %7d %s" $pattern $direction $late $limit $worst_tile $early $untimed $over]
  if {$untimed} {
    miss "tile $pattern: $untimed pins have no arrival"
  }
}

# tile clock balance against the top's mean
# Only core_clk is held to the bound. The ring's ports have 2.5 ns of its
# 5 ns cycle and its hold between tiles is timed above, so ring_clk is
# reported only.
if {$balance eq ""} {
  puts "clock balance: not checked, FLAT_BALANCE_PS is not set"
} elseif {$corner ne "slow"} {
  puts "clock balance: not checked at the $corner corner, the bound holds at SS"
} else {
  puts "register clock arrival against the top's mean (ps, bound $balance on core_clk)"
  puts [format "  %-8s %-8s %9s %8s %8s %8s %8s %8s %8s %7s" clock group registers min mean max "min-top" "mean-top" "max-top" beyond]
  set beyond_total 0
  foreach clock $clocks {
    set reference [dict get $means top $clock]
    foreach group [concat top $tiles] {
      set values [dict get $midpoints [list $clock $group]]
      set least [tcl::mathfunc::min {*}$values]
      set greatest [tcl::mathfunc::max {*}$values]
      set mean [dict get $means $group $clock]
      set beyond 0
      foreach value $values {
        if {abs($value - $reference) > $balance} {
          incr beyond
        }
      }
      puts [format "  %-8s %-8s %9d %8.1f %8.1f %8.1f %+8.1f %+8.1f %+8.1f %7d" $clock $group [llength $values] \
        $least $mean $greatest [expr {$least - $reference}] [expr {$mean - $reference}] [expr {$greatest - $reference}] $beyond]
      if {$clock eq "core_clk" && $group ne "top" && $beyond} {
        incr beyond_total $beyond
        miss [format "clock balance: %d of %s's %d core_clk registers lie more than %s ps from the top's mean of %.1f ps (%+.1f to %+.1f ps)" \
          $beyond $group [llength $values] $balance $reference [expr {$least - $reference}] [expr {$greatest - $reference}]]
      }
    }
  }
  if {$beyond_total} {
    puts "clock balance: $beyond_total tile core_clk registers beyond $balance ps"
  } else {
    puts "clock balance: every tile core_clk register within $balance ps of the top's mean"
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "miss: $failure"
  }
  puts "FLAT TIMING FAIL: $mode $corner, [llength $failures] misses"
  exit 1
}
puts "FLAT TIMING PASS: $mode $corner"
