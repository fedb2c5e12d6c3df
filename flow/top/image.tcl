read_db $::env(ODB)

# placement view: macros, cells and pins, with the supply and signal wiring hidden
set controls {
  {Nets/Power false}
  {Nets/Ground false}
  {Misc/Instances/Blockages true}
  {Misc/Instances/Names true}
  {{Misc/Scale bar} true}
  {{Misc/Detailed view} true}
}
set options {}
foreach option $controls {
  lappend options -display_option $option
}

# 0.8 um a pixel keeps the top's picture near 525 x 340 and under 200 kB,
# and 0.3 suits a tile
set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.8}]
save_image -resolution $resolution {*}$options $::env(PNG)
