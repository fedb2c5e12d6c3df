proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no master $name is loaded"
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# grids
# Tile origins sit on a common multiple of the site and the M3/M5 pitches
# (0.432 um), and SRAM origins on one of the row and M4 pitches (2.16 um), so
# that the macros' pins fall on the top's tracks.
set site_width 0.054
set row_height 0.270
set macro_x_grid 0.432
set sram_y_grid 2.160

lassign [master_size skarn_tile] tile_width tile_height
lassign [master_size fakeram_256x128] sram_width sram_height

# floorplan sizes
set column_width 22.0
set tile_channel 8.0
set die_margin 3.24
set spine_corridor 18.0
set sram_channel 18.0
set pair_gap 6.0
set band_height [snap [expr {$sram_height + 2 * $spine_corridor}] $row_height]

# tile rows
set row_x0 [snap $column_width $macro_x_grid]
set lower_row_y [snap $die_margin $row_height]
set upper_row_y [snap [expr {$lower_row_y + $tile_height + $band_height}] $row_height]
for {set slot 0} {$slot < 4} {incr slot} {
  set tile_x($slot) [snap [expr {$row_x0 + $slot * ($tile_width + $tile_channel)}] $macro_x_grid]
}
set row_x1 [expr {$tile_x(3) + $tile_width}]

# die
set die_width [snap [expr {$row_x1 + $column_width}] $macro_x_grid]
set die_height [snap [expr {$upper_row_y + $tile_height + $die_margin}] $row_height]
set band_y0 [expr {$lower_row_y + $tile_height}]
set band_y1 $upper_row_y

# SRAM pairs, west to east, with the pin edges facing across the pair channel
set sram_pairs {{0 1} {2 3} {8 9} {4 5} {6 7}}
set pair_width [expr {2 * $sram_width + $sram_channel}]
set pair_span [expr {5 * $pair_width + 4 * $pair_gap}]
set sram_y [snap [expr {($band_y0 + $band_y1 - $sram_height) / 2}] $sram_y_grid]
set pair_x [expr {($die_width - $pair_span) / 2}]
foreach pair $sram_pairs {
  lassign $pair west east
  set sram_x($west) [snap $pair_x $site_width]
  set sram_x($east) [snap [expr {$pair_x + $sram_width + $sram_channel}] $site_width]
  set sram_orient($west) MY
  set sram_orient($east) R0
  set pair_x [expr {$pair_x + $pair_width + $pair_gap}]
}
