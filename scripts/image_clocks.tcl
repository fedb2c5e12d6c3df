if {![gui::enabled]} {
  read_db $::env(ODB)
  read_liberty $::env(TILE_LIB)

  # nets to the tile clock pins, from the view's clock attribute
  set ::tile_clock_nets {}
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == skarn_tile" *] -filter "is_clock == 1"] {
    dict lappend ::tile_clock_nets [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
  }
  if {![dict size $::tile_clock_nets]} {
    error "no tile clock pin in $::env(ODB)"
  }
  gui::show "source [file normalize [info script]]" false
  exit
}
source [file join [file dirname [file normalize [info script]]] image_labels.tcl]

# macro outlines and the tile clock nets alone
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible false
gui::set_display_controls "Blockages/*" visible false
gui::set_display_controls "Layers/*" visible false
set width 1600
set area [picture_area 2 $width]
label_macros 16 10 gray

# ring_clk nets in red, core_clk nets in cyan, each with its driver
set block [ord::get_db_block]
set drivers {}
dict for {name pins} $::tile_clock_nets {
  set net [$block findNet $name]
  set group [expr {[string match */ring_clk [lindex $pins 0]] ? 4 : 2}]
  gui::focus_net $net
  gui::highlight_net $name $group
  set names {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
      lappend names [[$iterm getInst] getName]
      gui::highlight_inst [[$iterm getInst] getName] $group
    }
  }
  puts "net $name: driver [join $names ,], tile pins [join $pins {, }]"
}

# a dot on each driver, its name above
foreach inst $drivers {
  set box [$inst getBBox]
  place_marker [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}
foreach inst $drivers {
  set box [$inst getBBox]
  place_label [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [expr {[ord::dbu_to_microns [$box yMax]] + 2.5}] \
    [$inst getName] 9 white
}

# The nets are also saved alone, so that the make target can widen their
# one-pixel wires and lay them over the picture. The driver labels are white
# to stay legible where a net crosses them.
save_image -area $area -width $width $::env(PNG)
gui::set_display_controls "Instances/*" visible false
gui::clear_labels
save_image -area $area -width $width $::env(NETS_PNG)
