# die area with a margin, and the scale at the given width
proc picture_area {margin width} {
  set die [[ord::get_db_block] getDieArea]
  set area [list [expr {[ord::dbu_to_microns [$die xMin]] - $margin}] [expr {[ord::dbu_to_microns [$die yMin]] - $margin}] \
    [expr {[ord::dbu_to_microns [$die xMax]] + $margin}] [expr {[ord::dbu_to_microns [$die yMax]] + $margin}]]
  set ::microns_per_pixel [expr {([lindex $area 2] - [lindex $area 0]) / double($width)}]
  set ::label_boxes {}
  return $area
}

# Labels are kept apart by their estimated extent, since the viewer places
# them without regard to each other. A label that would overlap one already
# placed is moved up or down by its own height.
proc place_label {x y text size color} {
  set die [[ord::get_db_block] getDieArea]
  set width [expr {0.75 * $size * [string length $text] * $::microns_per_pixel}]
  set height [expr {1.4 * $size * $::microns_per_pixel}]
  set low [expr {[ord::dbu_to_microns [$die xMin]] + $width / 2}]
  set high [expr {[ord::dbu_to_microns [$die xMax]] - $width / 2}]
  set x [expr {min(max($x, $low), $high)}]
  foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5} {
    set bottom [expr {$y - $height / 2 + $step * $height}]
    set box [list [expr {$x - $width / 2}] $bottom [expr {$x + $width / 2}] [expr {$bottom + $height}]]
    set clear 1
    foreach other $::label_boxes {
      if {[lindex $box 0] < [lindex $other 2] && [lindex $other 0] < [lindex $box 2] &&
          [lindex $box 1] < [lindex $other 3] && [lindex $other 1] < [lindex $box 3]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      break
    }
  }
  lappend ::label_boxes $box
  add_label -position [list $x [expr {$bottom + $height / 2}]] -anchor center -color $color -size $size $text
}

# a dot that later labels keep clear of
proc place_marker {x y} {
  set radius [expr {0.5 * 12 * $::microns_per_pixel}]
  lappend ::label_boxes [list [expr {$x - $radius}] [expr {$y - $radius}] [expr {$x + $radius}] [expr {$y + $radius}]]
  add_label -position [list $x $y] -anchor center -color white -size 12 "\u25cf"
}

# Every macro is named by its instance in the RTL (u_tile0, u_sram0), without
# the wrapper's leaf.
proc label_macros {tile_size sram_size color} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lappend macros $inst
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set name [lindex [split [$inst getName] .] 0]
    set size [expr {[[$inst getMaster] getName] eq "skarn_tile" ? $tile_size : $sram_size}]
    place_label $x $y $name $size $color
  }
  return $macros
}
