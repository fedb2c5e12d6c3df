set block [ord::get_db_block]
set grid [$block getGCellGrid]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
lassign [$grid getGridPatternX 0] grid_x0 grid_columns grid_step_x
lassign [$grid getGridPatternY 0] grid_y0 grid_rows grid_step_y
set route_log $::env(LOG_DIR)/6_eco_route.log

# The router's first iteration opens a worker over every gcell of the die,
# even where no net is left to route, and needed over half an hour on 4
# threads here. While it runs, the die and the gcell grid are therefore cut
# down to the gcells around the nets that lost their wires, with a margin
# for the wiring that the new routes meet. Both are restored before anything
# else reads them.
set dbu [$block getDbUnitsPerMicron]
set margin [expr {5 * $dbu}]
proc route_window {} {
  global block margin die_box grid_x0 grid_y0 grid_step_x grid_step_y
  lassign {} x1 y1 x2 y2
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      continue
    }
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {$x1 eq "" || [$box xMin] < $x1} { set x1 [$box xMin] }
      if {$y1 eq "" || [$box yMin] < $y1} { set y1 [$box yMin] }
      if {$x2 eq "" || [$box xMax] > $x2} { set x2 [$box xMax] }
      if {$y2 eq "" || [$box yMax] > $y2} { set y2 [$box yMax] }
    }
  }
  lassign $die_box die_x1 die_y1 die_x2 die_y2
  if {$x1 eq ""} {
    return $die_box
  }
  set x1 [expr {max($die_x1, $grid_x0 + ($x1 - $margin - $grid_x0) / $grid_step_x * $grid_step_x)}]
  set y1 [expr {max($die_y1, $grid_y0 + ($y1 - $margin - $grid_y0) / $grid_step_y * $grid_step_y)}]
  set x2 [expr {min($die_x2, $grid_x0 + ($x2 + $margin - $grid_x0 + $grid_step_x - 1) / $grid_step_x * $grid_step_x)}]
  set y2 [expr {min($die_y2, $grid_y0 + ($y2 + $margin - $grid_y0 + $grid_step_y - 1) / $grid_step_y * $grid_step_y)}]
  return [list $x1 $y1 $x2 $y2]
}

# A wire that was kept can cover the only access point of a new cell's pin.
# The router then stops with DRT-1231 on the pin's net, although that net
# kept its wiring, so such nets lose their wires and the router runs again.
for {set attempt 1} {1} {incr attempt} {
  lassign [route_window] x1 y1 x2 y2
  puts "eco: routing window ([expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]) ([expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}]) um"
  $block setDieArea [odb::new_Rect $x1 $y1 $x2 $y2]
  $grid resetGrid
  $grid addGridPatternX $x1 [expr {($x2 - $x1) / $grid_step_x}] $grid_step_x
  $grid addGridPatternY $y1 [expr {($y2 - $y1) / $grid_step_y}] $grid_step_y

  utl::teeFileBegin $route_log
  set failed [catch {
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 -drc_report_iter_step 5
  } message]
  utl::teeFileEnd

  $block setDieArea [odb::new_Rect {*}$die_box]
  $grid resetGrid
  $grid addGridPatternX $grid_x0 $grid_columns $grid_step_x
  $grid addGridPatternY $grid_y0 $grid_rows $grid_step_y
  step_done detailed_route_$attempt
  if {!$failed} {
    break
  }

  set log [open $route_log]
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $log]]
  close $log
  set blocked {}
  foreach {match pin} $pins {
    set iterm [$block findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict set blocked [[$iterm getNet] getName] [$iterm getNet]
    }
  }
  if {$attempt >= 3 || [dict size $blocked] == 0} {
    error "eco: detailed_route failed: $message"
  }
  dict for {name net} $blocked {
    puts "eco: $name loses its wire"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {[dict exists $kept_guides $name]} {
      foreach guide [dict get $kept_guides $name] {
        lassign $guide layer via_layer gx1 gy1 gx2 gy2 congested
        odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $gx1 $gy1 $gx2 $gy2] $congested
      }
    }
  }
}
set violations [detailed_route_num_drvs]
