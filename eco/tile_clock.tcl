source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# The time of each step is written as it ends, so a stopped run keeps its
# record.
set step_start [clock seconds]
close [open $::env(REPORTS_DIR)/eco_runtime.rpt w]
proc step_done {name} {
  global step_start
  set now [clock seconds]
  set seconds [expr {$now - $step_start}]
  puts "eco clock: $name took $seconds s"
  set report [open $::env(REPORTS_DIR)/eco_runtime.rpt a]
  puts $report [format "%-20s %6d s" $name $seconds]
  close $report
  set step_start $now
}

# release 1.0's routed top with its extraction
set source $::env(TOP_CLOCK_SOURCE)
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $source/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $::env(FASTROUTE_TCL)
source $::env(LAYER_PARASITICS_FILE)
foreach corner {slow fast} {
  read_spef -corner $corner $source/6_final.spef
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "skarn_tile"} {
    lappend tiles $inst
  }
}
set tiles [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $tiles]
if {[llength $tiles] != 8} {
  error "eco clock: [llength $tiles] tiles found, 8 expected"
}
set clock_pins {core_clk ring_clk}

proc report_tile_pins {stage} {
  global tiles clock_pins
  puts "eco clock: tile clock pins $stage (ps, slow corner: slew, arrival)"
  foreach tile $tiles {
    foreach name $clock_pins {
      set pin [get_pins [$tile getName]/$name]
      puts [format "  %s/%s %6.1f %6.1f" [$tile getName] $name \
        [get_property $pin slew_max_rise] [get_property $pin arrival_max_rise]]
    }
  }
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}
report_tile_pins before

# release 1.0's arrivals, which the Vt round after routing matches
set reference [open $::env(REPORTS_DIR)/tile_clock_pins_1.0.tsv w]
puts $reference "pin\tslew_max\tarrival_max\tarrival_min"
foreach tile $tiles {
  foreach name $clock_pins {
    set pin [get_pins [$tile getName]/$name]
    puts $reference [format "%s/%s\t%.2f\t%.2f\t%.2f" [$tile getName] $name [get_property $pin slew_max_rise] \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
}
close $reference
step_done load

remove_fillers

# The incremental global route starts ahead of the edits, so that it sees
# which nets change.
global_route -start_incremental -allow_congestion

# A buffer of its own at each tile clock pin. It drives the pin alone, so
# the long clock wire of the band ends at the buffer's input. A pin is found
# by its tile and name, its net by the pin.
set master [[ord::get_db] findMaster $::env(TILE_CLOCK_BUFFER)]
if {$master eq "NULL"} {
  error "eco clock: no master $::env(TILE_CLOCK_BUFFER)"
}
set site_width [[$master getSite] getWidth]
set width [$master getWidth]
set height [$master getHeight]

# The buffer takes the free site nearest its pin, outside the tile's halo,
# where no kept wire or via on M1 or M2 lies over its pins. A kept wire
# there would cover the pins' access, which the router cannot repair: the
# first run kept a short on M2 over such a pin through 60 iterations, and a
# second router pass in the same session ran out of memory. Sites are
# searched within 8 um of the pin across the tile edge and 20 um along it.
set search_x [expr {20 * $dbu}]
set search_y [expr {8 * $dbu}]
set candidates {}
foreach tile $tiles {
  set tile_box [$tile getBBox]
  foreach name $clock_pins {
    set pin_box [[$tile findITerm $name] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set rows {}
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box xMax] < $pin_x - $search_x || [$row_box xMin] > $pin_x + $search_x} {
        continue
      }
      # rows on the pin's side of the tile, across the halo
      if {$pin_y > ([$tile_box yMin] + [$tile_box yMax]) / 2 ? [$row_box yMin] < [$tile_box yMax] : [$row_box yMax] > [$tile_box yMin]} {
        continue
      }
      lappend rows [list [expr {min(abs([$row_box yMin] - $pin_y), abs([$row_box yMax] - $pin_y))}] $row]
    }
    foreach entry $rows {
      lassign $entry distance row
      if {$distance <= $search_y} {
        dict lappend candidates "[$tile getName] $name" [list $row $pin_x $pin_y]
      }
    }
  }
}

# cells and M1 and M2 wiring, by row
set cells {}
set wiring {}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for {set row_y [$box yMin]} {$row_y < [$box yMax]} {incr row_y $row_height} {
    dict lappend cells $row_y [list [$box xMin] [$box xMax]]
  }
}
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL" || [[$via getBottomLayer] getName] ni {M1 M2}} {
          continue
        }
      } elseif {[[$shape getTechLayer] getName] ni {M1 M2}} {
        continue
      }
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      foreach row_y [lsort -unique [list [expr {[$shape yMin] / $row_height * $row_height}] [expr {[$shape yMax] / $row_height * $row_height}]]] {
        dict lappend wiring $row_y $box
      }
    }
  }
}

# the buffer's pin shapes, with 18 nm of spacing around them
set pin_boxes {}
foreach terminal {A Y} {
  foreach mpin [[$master findMTerm $terminal] getMPins] {
    foreach geometry [$mpin getGeometry] {
      lappend pin_boxes [list [expr {[$geometry xMin] - 18}] [expr {[$geometry yMin] - 18}] [expr {[$geometry xMax] + 18}] [expr {[$geometry yMax] + 18}]]
    }
  }
}

set buffers {}
set changed_nets {}
foreach tile $tiles {
  foreach name $clock_pins {
    set best ""
    foreach candidate [dict get $candidates "[$tile getName] $name"] {
      lassign $candidate row pin_x pin_y
      set row_box [$row getBBox]
      set row_y [$row_box yMin]
      set first [expr {max([$row_box xMin], $pin_x - $search_x)}]
      set first [expr {[$row_box xMin] + ($first - [$row_box xMin] + $site_width - 1) / $site_width * $site_width}]
      set last [expr {min([$row_box xMax], $pin_x + $search_x)}]
      set spans {}
      if {[dict exists $cells $row_y]} {
        foreach span [dict get $cells $row_y] {
          if {[lindex $span 1] > $first && [lindex $span 0] < $last} {
            lappend spans $span
          }
        }
      }
      set wires {}
      foreach wiring_row [list [expr {$row_y - $row_height}] $row_y [expr {$row_y + $row_height}]] {
        if {[dict exists $wiring $wiring_row]} {
          foreach box [dict get $wiring $wiring_row] {
            if {[lindex $box 2] > $first && [lindex $box 0] < $last} {
              lappend wires $box
            }
          }
        }
      }
      set mirrored [expr {[$row getOrient] eq "MX"}]
      for {set x $first} {$x + $width <= $last} {incr x $site_width} {
        set cost [expr {abs($x + $width / 2 - $pin_x) + abs($row_y + $height / 2 - $pin_y)}]
        if {$best ne "" && $cost >= [lindex $best 0]} {
          continue
        }
        set free 1
        foreach span $spans {
          if {[lindex $span 1] > $x && [lindex $span 0] < $x + $width} {
            set free 0
            break
          }
        }
        foreach pin_box $pin_boxes {
          if {!$free} {
            break
          }
          lassign $pin_box px1 py1 px2 py2
          set bx1 [expr {$x + $px1}]
          set bx2 [expr {$x + $px2}]
          if {$mirrored} {
            set by1 [expr {$row_y + $height - $py2}]
            set by2 [expr {$row_y + $height - $py1}]
          } else {
            set by1 [expr {$row_y + $py1}]
            set by2 [expr {$row_y + $py2}]
          }
          foreach box $wires {
            lassign $box wx1 wy1 wx2 wy2
            if {$wx2 > $bx1 && $wx1 < $bx2 && $wy2 > $by1 && $wy1 < $by2} {
              set free 0
              break
            }
          }
        }
        if {$free} {
          set best [list $cost $row $x]
        }
      }
    }
    if {$best eq ""} {
      error "eco clock: no free site beside [$tile getName]/$name"
    }
    lassign $best cost row x
    set row_y [[$row getBBox] yMin]
    dict lappend cells $row_y [list $x [expr {$x + $width}]]

    set pin [$tile findITerm $name]
    set feed [$pin getNet]
    if {$feed eq "NULL"} {
      error "eco clock: [$tile getName]/$name has no net"
    }
    set buffer_name "tileclk_[$tile getName]_$name"
    set buffer [odb::dbInst_create $block $master $buffer_name]
    set net [odb::dbNet_create $block "[$tile getName]_$name"]
    $net setSigType CLOCK
    $pin disconnect
    $pin connect $net
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $buffer setOrient [$row getOrient]
    $buffer setLocation $x $row_y
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
    dict set changed_nets [$feed getName] $feed
    dict set changed_nets [$net getName] $net
    puts "eco clock: $buffer_name on [$feed getName] at ([expr {double($x) / $dbu}] [expr {double($row_y) / $dbu}]), [expr {double($cost) / $dbu}] um from its pin"
  }
}

# The sites were chosen free and on the rows' grid, so no cell of release
# 1.0 moves and no legalization runs.
check_placement -verbose
step_done placement

# The nets that feed the new buffers lose their wires. The new nets have
# none yet.
set rerouted 0
dict for {name net} $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "eco clock: $rerouted nets to route: [dict keys $changed_nets]"


global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_clock.rpt

# Routed nets drop their guides, so that track assignment and the router
# take only the nets without wires.
set kept_guides {}
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL"} {
    continue
  }
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
  }
  dict set kept_guides [$net getName] $guides
  $net clearGuides
}

# The tree's root nets carry the tree builder's non-default rule of double
# spacing. Read back with their wires, their via stacks at the M1 pins stand
# at single spacing to the rails, which the router then flags and cannot
# repair (145 markers in the first ECO attempts). The rule serves only when
# a net is routed, so nets that keep their wires drop it while the router
# runs and get it back afterwards.
set kept_rules {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL" && [$net getNonDefaultRule] ne "NULL"} {
    dict set kept_rules [$net getName] [$net getNonDefaultRule]
    $net setNonDefaultRule NULL
  }
}
puts "eco clock: [dict size $kept_rules] routed nets leave their non-default rule aside"
step_done global_route

source $::env(SKARN_ROOT)/eco/tile_clock_route.tcl

dict for {name rule} $kept_rules {
  [$block findNet $name] setNonDefaultRule $rule
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
check_antennas -report_file $::env(REPORTS_DIR)/eco_clock_antennas.log
step_done fill

set report [open $::env(REPORTS_DIR)/eco_clock_figures.rpt w]
puts $report "cells_added [llength $buffers]"
puts $report "nets_rerouted $rerouted"
puts $report "router_violations $violations"
close $report

if {$violations > 0} {
  error "eco clock: $violations routing violations left, see $::env(REPORTS_DIR)/eco_clock_drc.rpt"
}
if {![design_is_routed]} {
  error "eco clock: nets left unrouted"
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
