# Two spines run from each clock port along the corridor under the band: one
# to a driver beside every tile clock pin, one to taps for the top's clock
# gates, free-register branches and SRAMs. Each sink is then matched by pad
# buffers to the arrival that puts its registers with the tiles' registers.
set ::spine_block [ord::get_db_block]
set ::spine_dbu [$::spine_block getDbUnitsPerMicron]
set ::spine_pad $::env(TOP_SPINE_PAD_CELL)
set ::spine_pad_delay $::env(TOP_SPINE_PAD_PS)

# port budgets count from the mean register clock arrival, known once the tree exists
set ::clock_tree_built 1
source $::env(FLOW_SDC)

proc spine_microns {value} {
  return [expr {$value / double($::spine_dbu)}]
}

proc spine_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# slow-corner arrival of a clock at a pin, in ps, midway between early and late
proc spine_arrival {pin_name} {
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise]
  dict for {clock corners} $times {
    dict for {corner seconds} $corners {
      if {$corner eq "slow"} {
        return [expr {$seconds * 1e12}]
      }
    }
  }
  error "spine: no slow-corner clock arrival at $pin_name"
}

# a placed buffer on a new clock net
proc spine_buffer {cell name x y input} {
  set inst [odb::dbInst_create $::spine_block [[ord::get_db] findMaster $cell] $name]
  set net [odb::dbNet_create $::spine_block ${name}_net]
  $net setSigType CLOCK
  if {$input ne ""} {
    [$inst findITerm A] connect $input
  }
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x * $::spine_dbu)}] [expr {round($y * $::spine_dbu)}]
  $inst setPlacementStatus PLACED
  return $net
}

# count pad buffers in a chain ahead of one pin, placed beside it
proc spine_pads {pin count name} {
  set iterm [[$::spine_block findInst [lindex [split $pin /] 0]] findITerm [lindex [split $pin /] 1]]
  lassign [[$iterm getInst] getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set buffer [insert_buffer -buffer_cell $::spine_pad -net [[$iterm getNet] getName] -load_pins [list $pin] \
      -location [list [spine_microns $x] [spine_microns $y]] -buffer_name $name -net_name ${name}_net]
    set inst [$::spine_block findInst [get_full_name $buffer]]
    [[$inst findITerm Y] getNet] setSigType CLOCK
    set pin "[$inst getName]/A"
    set iterm [$inst findITerm A]
  }
}

# registers and macro clock pins behind a pin, through buffers and clock gates
proc spine_registers {iterm} {
  set found {}
  set queue [list [$iterm getInst]]
  while {[llength $queue]} {
    set queue [lassign $queue inst]
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach load [[$output getNet] getITerms] {
        if {[$load isOutputSignal]} {
          continue
        }
        set master [[[$load getInst] getMaster] getName]
        if {[string match BUF* $master] || [string match ICG* $master]} {
          lappend queue [$load getInst]
        } else {
          lappend found [spine_name $load]
        }
      }
    }
  }
  return $found
}

# band geometry
set srams {}
foreach inst [$::spine_block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set box [$inst getBBox]
    lappend srams [list [spine_microns [$box xMin]] [spine_microns [$box xMax]] [spine_microns [$box yMin]] [spine_microns [$box yMax]]]
  }
}
set srams [lsort -real -index 0 $srams]
set band_bottom [lindex $srams 0 2]
set band_top [lindex $srams 0 3]
set band_middle [expr {($band_bottom + $band_top) / 2.0}]

# tile clock pins, as the step before the tree left them
set pins {}
foreach entry $::tile_clock_pins {
  lassign $entry tile clock
  set inst [$::spine_block findInst $tile]
  set box [[$inst findITerm $clock] getBBox]
  lappend pins [list $tile $clock [spine_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [spine_microns [expr {([$box yMin] + [$box yMax]) / 2}]] [spine_microns [[$inst getBBox] yMin]] [spine_microns [[$inst getBBox] yMax]]]
}
set lower_tiles_top [tcl::mathfunc::min {*}[lmap entry $pins {lindex $entry 5}]]
set upper_tiles_bottom [tcl::mathfunc::max {*}[lmap entry $pins {lindex $entry 4}]]
set corridor [expr {($band_bottom + $lower_tiles_top) / 2.0}]
set upper_corridor [expr {($band_top + $upper_tiles_bottom) / 2.0}]

# SRAM clock pins get a buffer beside the pin, as in the tree step of release 1.1
set sram_buffers {}
foreach entry $::sram_clock_pins {
  lassign $entry name root
  set inst [$::spine_block findInst $name]
  set pin [$inst findITerm clk]
  lassign [branch_location $pin] x y
  set box [$pin getBBox]
  set pin_x [spine_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set pin_y [spine_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set offset [expr {[$inst getOrient] eq "MY" ? 2.0 : -4.0}]
  regexp {u_sram(\d+)} $name -> index
  set net [spine_buffer $::env(TOP_SRAM_CLOCK_CELL) clkbuf_sram$index [expr {$pin_x + $offset}] [expr {$pin_y - 1.0}] ""]
  $pin connect $net
  lappend sram_buffers [list [[$::spine_block findInst clkbuf_sram$index] findITerm A] $root]
}
global_connect

set spine_cell $::env(TOP_SPINE_CELL)
set spine_step $::env(TOP_SPINE_STEP)
foreach clock {core_clk ring_clk} {
  set port_net [$::spine_block findNet $clock]
  set box [[lindex [[$::spine_block findBTerm $clock] getBPins] 0] getBBox]
  set port_y [spine_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set clock_pins [lsearch -all -inline -index 1 $pins $clock]

  # the top's sinks, which the tree step left on the port net
  set sinks {}
  foreach iterm [$port_net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks [concat [list $iterm] [branch_location $iterm]]
      $iterm disconnect
    }
  }
  foreach entry $sram_buffers {
    lassign $entry iterm root
    if {$root eq $clock} {
      lappend sinks [concat [list $iterm] [branch_location $iterm]]
    }
  }
  set ::spine_sinks($clock) [lmap sink $sinks {lindex $sink 0}]

  # A root buffer at the port feeds three spines: the tile spines along the
  # corridors under and over the band, the upper one from a first node
  # halfway up the west column, and the top's spine beside the lower one.
  # Each further node is a buffer every step.
  set far [tcl::mathfunc::max {*}[lmap entry $clock_pins {lindex $entry 2}] {*}[lmap sink $sinks {lindex $sink 1}]]
  set root [spine_buffer $spine_cell spineroot_$clock 1.0 $port_y $port_net]
  set starts [list [list lower $corridor {} {}] \
    [list upper $upper_corridor [spine_buffer $spine_cell upperspine_${clock}_0 8.0 $band_middle $root] 8.0] \
    [list top $corridor [spine_buffer $spine_cell topspine_${clock}_0 1.0 [expr {$port_y + 1.0}] $root] 1.0]]
  foreach start $starts {
    lassign $start spine y first first_x
    set nets [expr {$first eq "" ? [list $root] : [list $first]}]
    set xs [list [expr {$first eq "" ? 1.0 : $first_x}]]
    for {set x $spine_step} {$x < $far + $spine_step / 2.0} {set x [expr {$x + $spine_step}]} {
      lappend nets [spine_buffer $spine_cell ${spine}spine_${clock}_[llength $xs] $x $y [lindex $nets end]]
      lappend xs $x
    }
    set spine_nets($spine) $nets
    set spine_xs($spine) $xs
  }

  # each tile pin has a driver beside it, fed from the nearest node of its row's spine
  foreach entry $clock_pins {
    lassign $entry tile - pin_x pin_y tile_bottom tile_top
    set spine [expr {$pin_y < $band_bottom ? "lower" : "upper"}]
    set nearest 0
    foreach x $spine_xs($spine) index [lsearch -all $spine_xs($spine) *] {
      if {abs($x - $pin_x) < abs([lindex $spine_xs($spine) $nearest] - $pin_x)} {
        set nearest $index
      }
    }
    set y [expr {$spine eq "lower" ? $tile_top + 0.3 : $tile_bottom - 1.3}]
    set net [spine_buffer $::env(TOP_TILE_DRIVER_CELL) tileclk_${tile}_$clock [expr {$pin_x - 1.0}] $y [lindex $spine_nets($spine) $nearest]]
    [[$::spine_block findInst $tile] findITerm $clock] connect $net
  }

  # Each top tap feeds a few sinks near each other from beside the spine node
  # nearest them. A tap at its sinks put its run to them on the spine's own
  # net, whose stages then took 85 to 90 ps instead of 55 on the global-route
  # estimate.
  set index 0
  foreach group [branch_split $sinks $::env(TOP_TAP_SINKS) $::env(TOP_TAP_SPAN)] {
    lassign [branch_centre $group] x y
    set nearest 0
    foreach node_x $spine_xs(top) node [lsearch -all $spine_xs(top) *] {
      if {abs($node_x - $x) < abs([lindex $spine_xs(top) $nearest] - $x)} {
        set nearest $node
      }
    }
    set node_y [expr {$nearest == 0 ? $port_y + 1.0 : $corridor}]
    set net [spine_buffer $spine_cell toptap_${clock}_$index [lindex $spine_xs(top) $nearest] [expr {$node_y + 1.0}] \
      [lindex $spine_nets(top) $nearest]]
    foreach sink $group {
      [lindex $sink 0] connect $net
    }
    incr index
  }
  puts "spine: $clock [llength $spine_xs(top)] nodes a spine, [llength $clock_pins] tile drivers, $index top taps, [llength $sinks] top sinks"
}
global_connect

# The spine nets take a wide rule on the clock's two layers. Their routes
# leave the corridors, whose M6 the tile buses fill, and run over the SRAMs;
# at the default width a 95 um stage took 50 to 57 ps on extraction, and a
# 0.16 um wire cut it from about 55 to 37 ps on the global-route estimate
# (runs/top_clock_r12.rst, wide clock nets). The taps, branches and trunks
# keep the default rule, since the corridors have no room for them wide.
set ndr_layers $::env(TOP_SPINE_NDR_LAYERS)
create_ndr -name spine_wide \
  -width [concat {*}[lmap layer $ndr_layers {list $layer $::env(TOP_SPINE_NDR_WIDTH)}]] \
  -spacing [concat {*}[lmap layer $ndr_layers {list $layer $::env(TOP_SPINE_NDR_SPACING)}]]
set wide 0
foreach net [$::spine_block getNets] {
  if {[regexp {^(spineroot|lowerspine|upperspine|topspine)_} [$net getName]]} {
    assign_ndr -ndr spine_wide -net [$net getName]
    incr wide
  }
}
if {$wide == 0} {
  error "spine: no spine net for the wide rule"
}
puts "spine: $wide spine nets on the wide rule"

# The spines' long nets read up to three times slower on the global-route
# estimate than on the placement estimate, so every sink is matched on a
# global route of the whole design. Tile pins are brought to the latest of
# them, or later where a top branch needs it, and the top's registers are aimed at that arrival plus the tile's
# own insertion. A delay block after the top spine's root takes what every
# sink needs, each tap what all of its sinks need, and each sink the rest.
proc spine_route {} {
  global_route -congestion_iterations 30 -congestion_report_iter_step 5
  estimate_parasitics -global_routing
}

proc spine_tiles {clock} {
  set tiles {}
  foreach entry $::tile_clock_pins {
    if {[lindex $entry 1] eq $clock} {
      lappend tiles [lindex $entry 0]
    }
  }
  return $tiles
}

proc spine_needs {clock target} {
  set needs {}
  foreach iterm $::spine_sinks($clock) {
    set pin [spine_name $iterm]
    set arrival [spine_arrival $pin]
    set registers [spine_registers $iterm]
    if {![llength $registers]} {
      error "spine: no register behind $pin"
    }
    set depth [expr {[::tcl::mathop::+ {*}[lmap register $registers {spine_arrival $register}]] / [llength $registers] - $arrival}]
    if {[string match clkbuf_sram* $pin]} {
      set depth [expr {$depth + $::env(TOP_SRAM_CLOCK_LEAD)}]
    }
    lappend needs [list $pin [expr {$target - $depth - $arrival}]]
  }
  return $needs
}

proc spine_pad_count {extra} {
  return [expr {int(round($extra / $::spine_pad_delay))}]
}

proc spine_match {clock insertion round} {
  set tiles [spine_tiles $clock]
  set mean [mean_clock_arrival $clock slow]
  set arrivals [lmap tile $tiles {spine_arrival $tile/$clock}]
  set latest [tcl::mathfunc::max {*}$arrivals]

  # A top branch that cannot reach the target on time raises the target,
  # and the tile pins with it, because a late top register costs hold at
  # every path from the tiles.
  if {$round == 0} {
    set target [expr {$latest + $insertion}]
    set least [tcl::mathfunc::min {*}[lmap need [spine_needs $clock $target] {lindex $need 1}]]
    set raise [expr {max(0.0, -$least)}]
    set ::spine_target($clock) [expr {$target + $raise}]
    set ::spine_tile_target($clock) [expr {$latest + $raise}]
    puts [format "spine: %s target raised by %.1f ps for the latest top branch" $clock $raise]
  }
  set target $::spine_target($clock)
  set padded 0

  foreach tile $tiles arrival $arrivals {
    set count [spine_pad_count [expr {$::spine_tile_target($clock) - $arrival}]]
    if {$count > 0} {
      lappend ::spine_inserts [list tileclk_${tile}_$clock/A $count tilepad_${tile}_$clock]
      incr padded $count
    }
  }
  puts [format "spine: %s round %d, tile pins %.1f to %.1f ps, %d tile pads" $clock $round [tcl::mathfunc::min {*}$arrivals] $latest $padded]

  set needs [spine_needs $clock $target]
  set least [tcl::mathfunc::min {*}[lmap need $needs {lindex $need 1}]]
  set most [tcl::mathfunc::max {*}[lmap need $needs {lindex $need 1}]]
  puts "spine: $clock least needs [lrange [lsort -real -index 1 $needs] 0 2]"
  puts [format "spine: %s round %d, register mean %.1f ps, target %.1f ps, sinks need %.1f to %.1f ps more" \
    $clock $round $mean $target $least $most]

  # first round: the delay block and the taps' shared pads, then the rest
  set block 0
  set shared {}
  if {$round == 0} {
    set block [expr {max(0, int(floor($least / $::spine_pad_delay)))}]
    if {$block > 0} {
      lappend ::spine_inserts [list topspine_${clock}_0/A $block topdelay_$clock]
      incr padded $block
    }
    set taps {}
    foreach need $needs {
      lassign $need pin extra
      set iterm [[$::spine_block findInst [lindex [split $pin /] 0]] findITerm [lindex [split $pin /] 1]]
      set tap [[[$iterm getNet] getFirstOutput] getInst]
      if {[string match toptap_* [$tap getName]]} {
        dict lappend taps [$tap getName] [expr {$extra - $block * $::spine_pad_delay}]
      }
    }
    dict for {tap extras} $taps {
      set count [expr {max(0, int(floor([tcl::mathfunc::min {*}$extras] / $::spine_pad_delay)))}]
      dict set shared $tap $count
      if {$count > 0} {
        lappend ::spine_inserts [list $tap/A $count tappad_$clock]
        incr padded $count
      }
    }
  }

  foreach need $needs {
    lassign $need pin extra
    set iterm [[$::spine_block findInst [lindex [split $pin /] 0]] findITerm [lindex [split $pin /] 1]]
    set tap [[[$iterm getNet] getFirstOutput] getInst]
    set extra [expr {$extra - $block * $::spine_pad_delay}]
    if {[dict exists $shared [$tap getName]]} {
      set extra [expr {$extra - [dict get $shared [$tap getName]] * $::spine_pad_delay}]
    }
    set count [spine_pad_count $extra]
    if {$count > 0} {
      lappend ::spine_inserts [list $pin $count sinkpad_$clock]
      incr padded $count
    }
  }
  puts "spine: $clock round $round, $padded pads"
  return $padded
}

# two rounds, the second for what the first left
for {set round 0} {$round < 2} {incr round} {
  spine_route
  set ::spine_inserts {}
  set padded 0
  incr padded [spine_match core_clk $::env(TILE_INSERTION_CORE) $round]
  incr padded [spine_match ring_clk $::env(TILE_INSERTION_RING) $round]

  # buffers go in on the placement estimate, since the routed one has no
  # parasitics for a new net
  estimate_parasitics -placement
  foreach insert $::spine_inserts {
    spine_pads {*}$insert
  }
  # A pad's new net takes the rule of the net that it splits, but only the
  # spines are to be wide: pads stand beside their pins, and wide pad nets
  # crowd the corridors until the global router drops the rule on the
  # spines themselves (GRT-0273).
  set cleared 0
  foreach net [$::spine_block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && ![regexp {^(spineroot|lowerspine|upperspine|topspine)_} [$net getName]]} {
      $net setNonDefaultRule NULL
      incr cleared
    }
  }
  puts "spine: round $round, wide rule taken off $cleared pad nets"
  if {$padded == 0} {
    break
  }
}

# Hold waits for the global-route stage, because the placement estimate
# reads the matched tree's skew wrongly.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
