# standard cells of a final database, without fill, decap and tap cells or macros
read_db $::env(ODB)
set cells 0
set flops 0
set buffers 0
set taps 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    continue
  }
  if {[string match TAPCELL* $name]} {
    incr taps
    continue
  }
  if {[string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  incr cells
  if {[string match *DF* $name]} {
    incr flops
  } elseif {[string match BUF* $name] || [string match INV* $name] || [string match HB* $name]} {
    incr buffers
  }
}
if {$cells == 0} {
  error "cell counts: no standard cell in $::env(ODB)"
}
puts "cells $cells flops $flops buffers_inverters $buffers taps $taps"
