# The global-route stage's repair places wire buffers along each long net's
# route, and a route across a tile can put one farther from a free site
# than the detailed placer reaches by default (500 sites and 100 rows, about
# 27 um): in release 1.2's first build with wide spines, wire909 could not
# be placed (DPL-0036). The stage's detailed placement may reach 150 um, so
# such a buffer goes to the nearest free row outside the macro.
rename detailed_placement detailed_placement_default
proc detailed_placement {args} {
  if {[lsearch -exact $args -max_displacement] < 0} {
    lappend args -max_displacement 150
  }
  detailed_placement_default {*}$args
}
