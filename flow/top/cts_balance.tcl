# The tree builder leaves gated groups and free registers up to 100 ps
# from the mean register arrival, and every register of the output and
# witness buffers is on a port path. Each group whose mean lies outside the
# band is moved: a clock gate, or the free registers of one net within
# 20 um, are hooked to the free-running net whose arrival suits them, through
# a buffer of their own when that net is far, and an early group gets delay
# buffers ahead of its clock pins. Arrivals are slow-corner estimates.
set ::balance_band 15.0
set ::balance_rounds 5
set ::balance_count 0

# a name that the block does not hold yet
proc balance_name {prefix} {
  set block [ord::get_db_block]
  while {[$block findInst "${prefix}_[incr ::balance_count]"] ne "NULL" || [$block findNet "${prefix}net_$::balance_count"] ne "NULL"} {
  }
  return $::balance_count
}
set ::balance_dbu [[ord::get_db_block] getDbUnitsPerMicron]

proc balance_gate_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return $inst
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# free-running nets of one clock, with the slow arrival at their driver
proc balance_free_nets {root} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set name [$net getName]
    set step_net [expr {[string match balancetapnet_* $name] || [string match slewtapnet_* $name] || [string match balancenet_* $name]}]
    if {!$step_net && ![string match "clknet_*_$root" $name] && ![string match "clknet_*_${root}_regs" $name] && ![string match "*_${root}" $name]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [balance_gate_of [$inst findITerm A]] ne ""} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$driver getMTerm] getName]]
    if {$step_net && $root ni [lmap found [get_property $pin clocks] {get_name $found}]} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend nets [list $net [clock_pin_arrival $pin] $x $y]
  }
  return $nets
}

# wire delay of a new clock branch, fitted to the M7 estimate
proc balance_wire {distance} {
  return [expr {0.12 * $distance + 0.0009 * $distance * $distance}]
}

proc balance_best_net {nets target x y extra {added {}} {reach 40.0}} {
  set best ""
  set best_cost 0
  set best_arrival 0
  set best_distance 0
  foreach entry $nets {
    lassign $entry net arrival net_x net_y
    if {[dict exists $added $net] && [dict get $added $net] >= 2} {
      continue
    }
    set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / double($::balance_dbu)}]
    if {$distance > $reach} {
      continue
    }
    if {$extra > 0} {
      set stages [balance_stages $distance]
      set estimate [expr {$arrival + $stages * ([balance_wire [expr {$distance / $stages}]] + $extra)}]
    } else {
      set estimate [expr {$arrival + [balance_wire $distance]}]
    }
    set cost [expr {abs($estimate - $target) + 0.1 * $distance}]
    if {$best eq "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
      set best_arrival $estimate
      set best_distance $distance
    }
  }
  return [list $best $best_arrival $best_distance]
}

proc balance_delay {label pins x y offset} {
  set count [expr {max(1, int(round(-$offset / 22.0)))}]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [lmap pin $pins {get_full_name $pin}] \
      -location [list [expr {$x / double($::balance_dbu)}] [expr {$y / double($::balance_dbu)}]] \
      -buffer_name "balancebuf_[balance_name balancebuf]" -net_name "balancenet_$::balance_count"
    [[sta::sta_to_db_pin [lindex $pins 0]] getNet] setSigType CLOCK
  }
  puts [format "cts balance: %s %+.1f ps, %d buffers ahead" $label $offset $count]
}

# A late group gets a buffer of its own, placed at the driver of the earlier
# net that feeds it, so the long wire hangs on the new buffer and the feeding
# net, often a trunk, keeps its load.
# A late group is fed from an earlier net by a chain of buffers, one for
# every 50 um from that net's driver, so the feeding net, often a trunk,
# keeps its load and no wire of the chain slows the edge.
proc balance_stages {distance} {
  return [expr {max(1, int(ceil($distance / 50.0)))}]
}

proc balance_tap {iterms net x y} {
  set block [ord::get_db_block]
  lassign [[[$net getFirstOutput] getInst] getLocation] start_x start_y
  set stages [balance_stages [expr {(abs($x - $start_x) + abs($y - $start_y)) / double($::balance_dbu)}]]
  set feed $net
  for {set stage 0} {$stage < $stages} {incr stage} {
    set name [expr {$stage == $stages - 1 && [llength $iterms] > 8 ? "BUFx12_ASAP7_75t_L" : "BUFx8_ASAP7_75t_L"}]
    set index [balance_name balancetap]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $name] "balancetap_$index"]
    set tap_net [odb::dbNet_create $block "balancetapnet_$index"]
    $tap_net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $tap_net
    $buffer setLocation [expr {$start_x + ($x - $start_x) * $stage / $stages}] [expr {$start_y + ($y - $start_y) * $stage / $stages}]
    $buffer setPlacementStatus PLACED
    set feed $tap_net
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $feed
  }
  return $stages
}

proc balance_report {clock} {
  set block [ord::get_db_block]
  set mean [mean_clock_arrival $clock slow]
  set groups {}
  set slews {}
  foreach pin [balance_clock_pins $clock] {
    set db_inst [sta::sta_to_db_inst [$pin instance]]
    if {$db_inst eq "NULL" || [[$db_inst getMaster] isBlock]} {
      continue
    }
    set gate [balance_gate_of [$db_inst findITerm CLK]]
    set key [expr {$gate eq "" ? "free" : [$gate getName]}]
    dict lappend groups $key [expr {[clock_pin_arrival $pin] - $mean}]
    dict lappend slews $key [get_property $pin slew_max_rise]
  }
  puts [format "cts balance %s: mean %.1f ps at SS" $clock $mean]
  dict for {key offsets} $groups {
    puts [format "  %-40s %5d registers, %+6.1f to %+6.1f ps, slew up to %.1f ps" $key [llength $offsets] \
      [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] [tcl::mathfunc::max {*}[dict get $slews $key]]]
  }
}

# buffers left without a load after a move
proc balance_prune {} {
  set block [ord::get_db_block]
  set pruned 0
  set again 1
  while {$again} {
    set again 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} {
        continue
      }
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      set driver [$net getFirstOutput]
      if {$loads > 0 || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      set inst [$driver getInst]
      foreach iterm [$inst getITerms] {
        $iterm disconnect
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr pruned
      set again 1
    }
  }
  return $pruned
}

# register clock pins that the clock reaches, gated or not
proc balance_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {$clock in [lmap found [get_property $pin clocks] {get_name $found}]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc balance_clock {clock root} {
  set block [ord::get_db_block]
  set span [expr {20 * $::balance_dbu}]
  for {set round 1} {$round <= $::balance_rounds} {incr round} {
    estimate_parasitics -placement
    set mean [mean_clock_arrival $clock slow]

    # gated registers by their gate, free registers by net and 20 um bin
    set groups {}
    set members {}
    set spread 0.0
    foreach pin [balance_clock_pins $clock] {
      set db_inst [sta::sta_to_db_inst [$pin instance]]
      if {$db_inst eq "NULL" || [[$db_inst getMaster] isBlock]} {
        continue
      }
      set arrival [clock_pin_arrival $pin]
      set spread [expr {max($spread, abs($arrival - $mean))}]
      set iterm [$db_inst findITerm CLK]
      set gate [balance_gate_of $iterm]
      if {$gate ne ""} {
        set key [list gate $gate]
      } else {
        lassign [$db_inst getLocation] x y
        set key [list free [[$iterm getNet] getName] [expr {$x / $span}] [expr {$y / $span}]]
        dict lappend members $key [list $iterm $pin $x $y]
      }
      dict lappend groups $key $arrival
    }
    puts [format "cts balance %s round %d: mean %.1f ps, widest %.1f ps from it, %d groups" $clock $round $mean $spread [dict size $groups]]
    if {$spread <= $::balance_band + 20.0} {
      break
    }

    set nets [balance_free_nets $root]
    set added {}
    set delays {}
    set moved 0
    dict for {key arrivals} $groups {
      set group_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      set offset [expr {$group_mean - $mean}]
      if {abs($offset) <= $::balance_band} {
        continue
      }
      if {[lindex $key 0] eq "gate"} {
        set gate [lindex $key 1]
        set iterms [list [$gate findITerm CLK]]
        set pins [list [get_pins [$gate getName]/CLK]]
        set current [clock_pin_arrival [lindex $pins 0]]
        lassign [$gate getLocation] x y
        set label [$gate getName]
      } else {
        set iterms {}
        set pins {}
        set x 0
        set y 0
        foreach member [dict get $members $key] {
          lappend iterms [lindex $member 0]
          lappend pins [lindex $member 1]
          incr x [lindex $member 2]
          incr y [lindex $member 3]
        }
        set x [expr {$x / [llength $iterms]}]
        set y [expr {$y / [llength $iterms]}]
        set current $group_mean
        set label "[llength $iterms] registers on [lindex $key 1]"
      }

      set target [expr {$current - $offset}]

      set reach [expr {$offset > 0 ? 15.0 : 40.0}]
      lassign [balance_best_net $nets $target $x $y 0.0 $added $reach] net arrival distance
      if {$net ne "" && abs($arrival - $target) <= $::balance_band} {
        dict incr added $net
        foreach iterm $iterms {
          $iterm disconnect
          $iterm connect $net
        }
        puts [format "cts balance: %s %+.1f ps, to %s (%.1f ps for %.1f)" $label $offset [$net getName] $arrival $target]
      } elseif {$offset > 0} {
        lassign [balance_best_net $nets $target $x $y 22.0 $added 160.0] net arrival distance
        if {$net eq "" || abs($arrival - $target) >= abs($offset)} {
          puts [format "cts balance: %s %+.1f ps, no earlier net within 160 um" $label $offset]
          continue
        }
        dict incr added $net
        set stages [balance_tap $iterms $net $x $y]
        puts [format "cts balance: %s %+.1f ps, %d buffers from %s (%.1f ps for %.1f)" $label $offset $stages [$net getName] $arrival $target]
      } else {
        lappend delays [list $label $pins $x $y $offset]
      }
      incr moved
    }

    # insert_buffer refuses to run with nets edited since the last estimate
    if {[llength $delays]} {
      estimate_parasitics -placement
      foreach entry $delays {
        balance_delay {*}$entry
      }
    }
    if {$moved == 0} {
      break
    }
    puts "cts balance: [balance_prune] buffers without a load removed"
  }
}

# Register clock pins far from their leaf buffer see a slow edge. Each such
# group of pins within 20 um gets a buffer of its own at its centre.
proc balance_slew {clock limit} {
  estimate_parasitics -placement
  set slow {}
  foreach pin [balance_clock_pins $clock] {
    set db_inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$db_inst getMaster] isBlock] || [get_property $pin slew_max_rise] * 1.0 <= $limit} {
      continue
    }
    dict lappend slow [[$db_inst findITerm CLK] getNet] $db_inst
  }
  set count 0
  dict for {net insts} $slow {
    # fed from the leaf buffer's input, so the pins keep their group's arrival
    set feed $net
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set feed [[[$driver getInst] findITerm A] getNet]
    }
    set items {}
    foreach inst $insts {
      lassign [$inst getLocation] x y
      lappend items [list $inst $x $y]
    }
    foreach group [balance_groups $items [expr {20 * $::balance_dbu}]] {
      set index [balance_name slewtap]
      set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] "slewtap_$index"]
      set tap_net [odb::dbNet_create [ord::get_db_block] "slewtapnet_$index"]
      $tap_net setSigType CLOCK
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $tap_net
      set x 0
      set y 0
      foreach item $group {
        set iterm [[lindex $item 0] findITerm CLK]
        $iterm disconnect
        $iterm connect $tap_net
        incr x [lindex $item 1]
        incr y [lindex $item 2]
      }
      $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      incr count
    }
  }
  estimate_parasitics -placement
  puts "cts slew $clock: $count buffers for pins over $limit ps at SS"
}

# pins within span of the first one left, one group at a time
proc balance_groups {items span} {
  set groups {}
  while {[llength $items]} {
    lassign [lindex $items 0] first x0 y0
    set group {}
    set rest {}
    foreach item $items {
      lassign $item inst x y
      if {abs($x - $x0) + abs($y - $y0) <= $span} {
        lappend group $item
      } else {
        lappend rest $item
      }
    }
    lappend groups $group
    set items $rest
  }
  return $groups
}

balance_slew ring_clk 45.0
# On top run 9, core_clk pins whose estimate read 50 to 60 ps at SS
# extracted at up to 87 ps (lookup pair and reset registers, leaf buffers
# legalized 45 to 55 um from their sinks); the limit at TT is 60 ps. Their
# groups get a buffer of their own before the groups are balanced.
balance_slew core_clk 45.0
balance_clock core_clk core_clk
estimate_parasitics -placement
balance_report core_clk
