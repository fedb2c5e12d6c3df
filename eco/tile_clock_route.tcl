set grid [$block getGCellGrid]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
lassign [$grid getGridPatternX 0] grid_x0 grid_columns grid_step_x
lassign [$grid getGridPatternY 0] grid_y0 grid_rows grid_step_y
set route_log $::env(LOG_DIR)/6_eco_clock_route.log

# The router's first iteration opens a worker over every gcell of the die,
# even where no net is left to route. While it runs, the die and the gcell
# grid are cut down to the gcells around the nets without wires, with a
# margin for the wiring that the new routes meet. Both are restored before
# anything else reads them.
set margin [expr {5 * $dbu}]
set x1 ""
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    continue
  }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {$x1 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    }
    set x1 [expr {min($x1, [$box xMin])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y2 [expr {max($y2, [$box yMax])}]
  }
}
if {$x1 eq ""} {
  error "eco clock: no guides for the nets to route"
}
lassign $die_box die_x1 die_y1 die_x2 die_y2
set x1 [expr {max($die_x1, $grid_x0 + ($x1 - $margin - $grid_x0) / $grid_step_x * $grid_step_x)}]
set y1 [expr {max($die_y1, $grid_y0 + ($y1 - $margin - $grid_y0) / $grid_step_y * $grid_step_y)}]
set x2 [expr {min($die_x2, $grid_x0 + ($x2 + $margin - $grid_x0 + $grid_step_x - 1) / $grid_step_x * $grid_step_x)}]
set y2 [expr {min($die_y2, $grid_y0 + ($y2 + $margin - $grid_y0 + $grid_step_y - 1) / $grid_step_y * $grid_step_y)}]
puts "eco clock: routing window ([expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]) ([expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}]) um"
$block setDieArea [odb::new_Rect $x1 $y1 $x2 $y2]
$grid resetGrid
$grid addGridPatternX $x1 [expr {($x2 - $x1) / $grid_step_x}] $grid_step_x
$grid addGridPatternY $y1 [expr {($y2 - $y1) / $grid_step_y}] $grid_step_y

utl::teeFileBegin $route_log
set failed [catch {
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_clock_drc.rpt -verbose 1
} message]
utl::teeFileEnd

$block setDieArea [odb::new_Rect {*}$die_box]
$grid resetGrid
$grid addGridPatternX $grid_x0 $grid_columns $grid_step_x
$grid addGridPatternY $grid_y0 $grid_rows $grid_step_y
step_done detailed_route
if {$failed} {
  error "eco clock: detailed_route failed: $message"
}
set violations [detailed_route_num_drvs]
