# out_ready reaches the data selects of all 3,072 output buffer registers.
# Synthesis and repair leave chains of small buffers there, with up to 100
# sinks on one long net. Each select is rebuilt as a tree of clusters, at
# most 16 pins on a leaf buffer and 4 buffers above, placed at the centre
# of what it drives. Repair may still resize or split it, because
# repair_timing stops at a dont_touch net instead of passing it by.
set ::select_block [ord::get_db_block]


proc select_load_iterms {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc select_is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# buffers below a net and the pins that they reach
proc select_reach {net} {
  set buffers {}
  set sinks {}
  foreach iterm [select_load_iterms $net] {
    set inst [$iterm getInst]
    if {[select_is_buffer $inst]} {
      lappend buffers $inst
      lassign [select_reach [[$inst findITerm Y] getNet]] below_buffers below_sinks
      lappend buffers {*}$below_buffers
      lappend sinks {*}$below_sinks
    } else {
      lappend sinks $iterm
    }
  }
  return [list $buffers $sinks]
}

proc select_centre {items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 1]}]
    set y [expr {$y + [lindex $item 2]}]
  }
  return [list [expr {int($x / [llength $items])}] [expr {int($y / [llength $items])}]]
}

# recursive bisection across the wider side into clusters of at most size
proc select_clusters {items size} {
  set count [expr {([llength $items] + $size - 1) / $size}]
  if {$count <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set first [expr {$count / 2}]
  set split [expr {int(round([llength $sorted] * double($first) / $count))}]
  return [concat [select_clusters [lrange $sorted 0 [expr {$split - 1}]] $size] [select_clusters [lrange $sorted $split end] $size]]
}

proc select_buffer {master name items} {
  set buffer [odb::dbInst_create $::select_block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $::select_block "${name}_net"]
  [$buffer findITerm Y] connect $net
  foreach item $items {
    [lindex $item 0] disconnect
    [lindex $item 0] connect $net
  }
  lassign [select_centre $items] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend ::select_tree_nets [$net getName]
  return [list [$buffer findITerm A] $x $y]
}

# leaves of 16 pins on BUFx4, then BUFx12 nodes of 4, and one root buffer
# that also drives the gates of other selects directly
proc select_build {root sinks urgent name} {
  set items {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    lappend items [list $iterm $x $y]
  }
  set level 0
  set size 16
  set master BUFx4_ASAP7_75t_SL
  while {[llength $items] > 4} {
    set next {}
    set index 0
    foreach cluster [select_clusters $items $size] {
      lappend next [select_buffer $master "${name}_${level}_$index" $cluster]
      incr index
    }
    set items $next
    set size 4
    set master BUFx12_ASAP7_75t_SL
    incr level
  }
  foreach iterm $urgent {
    lassign [[$iterm getInst] getLocation] x y
    lappend items [list $iterm $x $y]
  }
  [lindex [select_buffer BUFx12_ASAP7_75t_SL "${name}_root" $items] 0] connect $root
  return [expr {$level + 1}]
}

# select nets: below out_ready through logic, reaching 64 pins or more through buffers
set ::select_tree_nets {}
set front [list [[$::select_block findBTerm out_ready] getNet]]
set roots {}
for {set depth 0} {$depth < 5} {incr depth} {
  set next {}
  foreach net $front {
    foreach iterm [select_load_iterms $net] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
  }
  foreach net $next {
    set driver [[$net getFirstOutput] getInst]
    if {[select_is_buffer $driver]} {
      continue
    }
    lassign [select_reach $net] buffers sinks
    if {[llength $sinks] >= 64 && ![dict exists $roots [$net getName]]} {
      dict set roots [$net getName] [list $net $buffers $sinks]
    }
  }
  set front $next
}

set count 0
dict for {name entry} $roots {
  lassign $entry net buffers sinks
  foreach buffer $buffers {
    foreach iterm [$buffer getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $buffer
  }

  # pins whose gate drives another select skip the tree
  set plain {}
  set urgent {}
  foreach iterm $sinks {
    set feeds 0
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [dict exists $roots [[$output getNet] getName]]} {
        set feeds 1
      }
    }
    if {$feeds} {
      lappend urgent $iterm
    } else {
      lappend plain $iterm
    }
  }
  set levels [select_build $net $plain $urgent "selecttree_$count"]
  puts "select tree: $name, [llength $sinks] pins ([llength $urgent] on the root), [llength $buffers] buffers removed, $levels levels"
  incr count
}

# nets left without pins by the removed buffers
foreach net [$::select_block getNets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 && [$net getSigType] eq "SIGNAL"} {
    odb::dbNet_destroy $net
  }
}

detailed_placement
