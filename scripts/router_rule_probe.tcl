# Routes one signal net again inside a 24 x 18 um window around the table
# loader's clock gates of a routed top, with the guides of every routed net
# cleared as the ECO stage does. With NDR_CLEAR=1 every routed net loses its
# non-default rule first. A probe, not a check; its figures are in
# runs/top_eco_clock.rst. ODB, DRC_REPORT, and the flow's
# MIN_CLK_ROUTING_LAYER, MIN_ROUTING_LAYER and MAX_ROUTING_LAYER.
read_db $::env(ODB)
source [file join [file dirname [file normalize [info script]]] .. flow top fastroute.tcl]
set block [ord::get_db_block]
remove_fillers

# window around the driver of a root net of the table loader's tree
set anchor [$block findNet clknet_0_u_table_load.low_clk]
puts "probe: anchor [$anchor getName], rule [[$anchor getNonDefaultRule] getName]"
foreach iterm [$anchor getITerms] {
  if {[$iterm isOutputSignal]} {
    lassign [[$iterm getInst] getLocation] anchor_x anchor_y
  }
}
set x1 [expr {$anchor_x - 12000}]
set y1 [expr {$anchor_y - 9000}]
set x2 [expr {$anchor_x + 12000}]
set y2 [expr {$anchor_y + 9000}]

# the first signal net wholly inside loses its wire
set chosen ""
set cleared 0
foreach net [$block getNets] {
  if {$chosen eq "" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" && [llength [$net getBTerms]] == 0
      && [llength [$net getITerms]] >= 2} {
    set inside 1
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      if {$x < $x1 + 2000 || $x > $x2 - 2000 || $y < $y1 + 2000 || $y > $y2 - 2000} {
        set inside 0
      }
    }
    if {$inside} {
      set chosen [$net getName]
      odb::dbWire_destroy [$net getWire]
      continue
    }
  }
  if {[$net getWire] ne "NULL"} {
    $net clearGuides
    if {$::env(NDR_CLEAR) && [$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr cleared
    }
  }
}
puts "probe: $chosen routed again, rule cleared on $cleared nets"
global_route -start_incremental -allow_congestion
global_route -end_incremental

# die and gcell grid cut to the window
set grid [$block getGCellGrid]
lassign [$grid getGridPatternX 0] grid_x0 columns step_x
lassign [$grid getGridPatternY 0] grid_y0 rows step_y
set x1 [expr {$grid_x0 + ($x1 - $grid_x0) / $step_x * $step_x}]
set y1 [expr {$grid_y0 + ($y1 - $grid_y0) / $step_y * $step_y}]
set x2 [expr {$grid_x0 + ($x2 - $grid_x0) / $step_x * $step_x}]
set y2 [expr {$grid_y0 + ($y2 - $grid_y0) / $step_y * $step_y}]
$block setDieArea [odb::new_Rect $x1 $y1 $x2 $y2]
$grid resetGrid
$grid addGridPatternX $x1 [expr {($x2 - $x1) / $step_x}] $step_x
$grid addGridPatternY $y1 [expr {($y2 - $y1) / $step_y}] $step_y

detailed_route -output_drc $::env(DRC_REPORT) -verbose 1 -droute_end_iter 2
puts "probe: violations [detailed_route_num_drvs]"
