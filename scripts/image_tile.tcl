# Picture of a routed tile for the run records: its cells, with routing,
# supply and fill hidden, and the clock nets (every net of signal type
# CLOCK) highlighted. Fails on a database without a
# clock net.
if {![gui::enabled]} {
  foreach name {ODB PNG} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      puts "IMAGE TILE FAIL: $name is not set"
      exit 1
    }
  }
  if {![file readable $::env(ODB)]} {
    puts "IMAGE TILE FAIL: missing $::env(ODB)"
    exit 1
  }
  read_db $::env(ODB)
  gui::show "source [file normalize [info script]]" false
  exit
}
source [file join [file dirname [file normalize [info script]]] image_labels.tcl]

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Blockages/*" visible false
# the routing layers are hidden, so that the highlighted clock nets stand
# out over the cells
gui::set_display_controls "Layers/*" visible false

set clock_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets [$net getName]
  }
}
puts "clock nets: [llength $clock_nets]"
if {![llength $clock_nets]} {
  puts "IMAGE TILE FAIL: no clock net in $::env(ODB)"
  exit 1
}
foreach name $clock_nets {
  select -type Net -name $name -highlight 4
}
set width 800
save_image -area [picture_area 1 $width] -width $width $::env(PNG)
