# Slew and arrival at the tiles' clock pins of the routed top, with the
# driver of each pin's net. A probe, not a check; its figures are in
# runs/top_run12.rst. LIBS: cell, SRAM and tile Liberty files of one corner;
# TOP_NETLIST, TOP_SPEF, SDC: the top's final netlist, SPEF and SDC.
foreach lib $::env(LIBS) { read_liberty $lib }
read_verilog $::env(TOP_NETLIST)
link_design skarn_mle
read_spef $::env(TOP_SPEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
foreach tile {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7} {
  foreach p {core_clk ring_clk} {
    set pin [get_pins $tile/$p]
    set net [get_nets -of_objects $pin]
    set drv ""
    foreach q [get_pins -of_objects $net -filter "direction==output"] { set drv [get_full_name $q] }
    set fo [llength [get_pins -of_objects $net -filter "direction==input"]]
    puts [format "%s/%s slew %s  arrival %s  driver %s fanout %d" $tile $p \
      [get_property $pin slew_max_rise] [get_property $pin arrival_max_rise] $drv $fo]
  }
}
