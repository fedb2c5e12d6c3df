Tile hold margin of release 1.2 (tile_hold_r12)
===============================================

The tile's hold stage holds register-to-register hold at 18 ps in the tile
alone (runs/tile_hold.rst). That margin paid for register pairs whose clock
paths part at the tile's clock pin: inside the top, the top's wire to the
pin was common to both registers but carried the early and late derates
uncredited, and flat timing of release 1.0 read such a pair 11.9 ps worse
than the tile alone.

Release 1.2's tile tree has a root buffer at each clock pin, and each pin
drives that buffer alone (core_clk_root1801 and ring_clk_root1824, one
connection each in the tile's netlist after its hold stage). No register
pair parts at the pin, so inside the top every pair's common path runs
through the top's tree, the pin and the root, and is credited.

Compared
--------

The worst register-to-register hold path of each clock inside the tiles in
the flat timing of top_signoff_r12_1 (FF, functional mode; the same pair
and slack in all eight tiles) was timed in the tile alone: the tile's hold
database with its SPEF, the tile's functional SDC, propagated clocks, FF
libraries, one session (OpenROAD, build folder script ``pairs.tcl``).

.. list-table::
   :header-rows: 1

   * - pair, FF
     - flat: launch / capture clock, credit (ps)
     - flat slack (ps)
     - tile alone: launch / capture clock, credit (ps)
     - tile slack (ps)
   * - accumulator1_q[0] to accumulator0_q[1]/SI (core_clk)
     - 262.5 / 304.8, 26.0
     - 7.6
     - 83.8 / 102.5, 2.5
     - 7.6
   * - ring.coefficient_assembly_q[0] to ring.coefficient[0]/D (ring_clk)
     - 241.6 / 279.9, 21.2
     - 13.4
     - 96.6 / 115.9, 2.2
     - 13.4

The top adds 178.7 ps (core_clk) and 145.0 ps (ring_clk) to both clock
paths, and flat timing credits its early and late spread in full (26.0
against 2.5 ps, 21.2 against 2.2 ps). The slacks are equal to 0.1 ps.

Result
------

Flat timing needs no hold margin in the tile beyond the hold uncertainty
that both levels apply (8 ps). The worst core_clk pair is at 7.6 ps in both
sessions although the stage aimed at 18 ps: it is a scan neighbour pair
with nothing between QN and SI, whose registers the stage keeps at their
Vt for setup.

What the stage's margin still does is Vt: it moved 1,094 registers and 2
cells to a slower Vt in release 1.2's tile, and 232 cells of the result
path to the fastest. On an earlier build of release 1.2's tile the stage
changed sequential power from 4.413 to 4.364 mW at TT on the sign-off
workload (power by group, before and after the stage, same activity), so
the margin now saves about 0.05 mW a tile and adds no cell. The built
release 1.2 tile keeps the stage at 18 ps, since the unit's power is over
its target; its margin is a power choice, not a hold need. A later tile
build can replace it by a Vt recovery step of its own without changing
hold at the top.

Not done: only the worst pair of each clock was compared (the flat check
reports the worst path inside each tile); the structure above, one load
on each tile clock pin, is what extends the result to the other pairs.
