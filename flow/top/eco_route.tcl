# Every net that kept its wiring is held as a special net while the router
# runs, with its shapes copied to special wires, so that detailed_route takes
# them as fixed and routes only the nets that lost theirs. In its own
# incremental mode the router still opened a worker over every gcell of the die,
# with every routed net loaded into it.
set block [ord::get_db_block]
set tech [$block getTech]

# changed cells, in bins of 5 um
set bin 5000
set halo 100
set bins {}
foreach box $changed_boxes {
  lassign $box x1 y1 x2 y2
  set box [list [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]]
  for {set i [expr {($x1 - $halo) / $bin}]} {$i <= ($x2 + $halo) / $bin} {incr i} {
    for {set j [expr {($y1 - $halo) / $bin}]} {$j <= ($y2 + $halo) / $bin} {incr j} {
      dict lappend bins $i,$j $box
    }
  }
}

# A held wire on M1 to M3 over a changed cell can leave one of its new pins
# without access, which the router can neither repair nor route around (and
# which it reports as DRT-1231). Such nets lose their wires too and are routed
# again along their old guides.
set top_level [[$tech findLayer M3] getRoutingLevel]
set held {}
set released {}
set walker [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  set shapes {}
  set crossing 0
  $walker begin $wire
  while {[$walker getNextPath $path] && !$crossing} {
    while {[$walker getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set level [[$via getBottomLayer] getRoutingLevel]
        lappend shapes [list $via {*}[$shape getViaXY]]
      } else {
        set layer [$shape getTechLayer]
        set level [$layer getRoutingLevel]
        lappend shapes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
      if {$level > $top_level} {
        continue
      }
      set x1 [$shape xMin]
      set y1 [$shape yMin]
      set x2 [$shape xMax]
      set y2 [$shape yMax]
      for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin} {incr i} {
        for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin} {incr j} {
          if {![dict exists $bins $i,$j]} {
            continue
          }
          foreach box [dict get $bins $i,$j] {
            lassign $box bx1 by1 bx2 by2
            if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} {
              set crossing 1
            }
          }
        }
      }
      if {$crossing} {
        break
      }
    }
  }
  if {$crossing} {
    odb::dbWire_destroy $wire
    lappend released $net
    continue
  }

  # a shape type other than NONE keeps the router from extending the ends
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape $shapes {
    if {[llength $shape] == 3} {
      odb::dbSBox_create $swire {*}$shape COREWIRE
    } else {
      lassign $shape layer x1 y1 x2 y2
      set direction [expr {$x2 - $x1 > $y2 - $y1 ? $odb::dbSBox_HORIZONTAL : $odb::dbSBox_VERTICAL}]
      odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 COREWIRE $direction
    }
  }
  $net clearGuides
  $net setSpecial
  lappend held $net
}
puts "eco: [llength $held] nets held, [llength $released] more released over changed cells"

# The first pass sweeps the whole die, so it runs with workers of 21 gcells
# to cut their overlap. The repair passes then run only where violations are,
# and the router's full rip-up passes are left out, since they would sweep the
# die again.
step_done hold_wiring
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 -single_step_dr
step_done pin_access
drt::step_dr 21 0 3 8 0 8 0.95 1 1
step_done first_pass
for {set pass 1} {$pass <= 24 && [detailed_route_num_drvs] > 0} {incr pass} {
  set ripup [expr {$pass % 6 == 0 ? 2 : 0}]
  drt::step_dr 7 [expr {-($pass % 7)}] 8 [expr {8 << ($pass / 8)}] 32 [expr {16 << ($pass / 8)}] 0.95 $ripup 0
  step_done repair_pass_$pass
}
drt::step_end
set violations [detailed_route_num_drvs]

# release the held nets, whose own wires the router never read
foreach net $held {
  $net destroySWires
  $net clearSpecial
}
step_done release_wiring
