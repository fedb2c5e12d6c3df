if {![gui::enabled]} {
  read_db $::env(ODB)
  gui::show "source [file normalize [info script]]" false
  exit
}
source [file join [file dirname [file normalize [info script]]] image_labels.tcl]

# cells and the spine's M6 buses, with the supply, fill and other layers hidden
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Blockages/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M6" visible true
gui::set_display_controls "Layers/M6" color "#1d4f73"

# macros
select -type Inst -name "u_tile*" -highlight 0
select -type Inst -name "u_sram*" -highlight 1
set width 1600
set area [picture_area 2 $width]
set macros [label_macros 16 10 white]
puts "macros: [llength $macros]"
if {![llength $macros]} {
  error "no macro in the database"
}

save_image -area $area -width $width $::env(PNG)
