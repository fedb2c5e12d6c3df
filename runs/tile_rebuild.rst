Tile rebuilt from the committed files
=====================================

The build cache of the tile (tile_run7 and tile_eco2) was lost when
``make -n`` ran the recipe of the new ``tile-level`` target, whose one
shell line named ``$(MAKE)`` next to its ``rm -rf``. The recipe now calls
make through a variable, so that ``make -n`` only prints it. The tile
was then rebuilt with ``make tile-final`` and ``make tile-views`` from
the committed flow at 8 threads, with the result budget of 720 ps
(runs/flat_timing.rst). tile_run8 is the base flow, tile_eco3 the ECO
stage on it, and tile_eco3 the database that every later figure uses.

The rebuild took 111 minutes on a machine shared with the top's flow
and three other jobs. The flow's own final report of each stage, on the
flow's 6_final.sdc:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - cell area (um2)
     - utilization
   * - tile_run8, base flow
     - -9.7
     - -93.1
     - -0.8
     - 3,368.6
     - 54.36%
   * - tile_eco3, after eco.tcl and its full re-route
     - +8.3
     - 0
     -
     - 3,369.9
     - 54.38%

The ECO stage again split the two cmd_op select nets into four groups
each and swapped 5 cells to SLVT and 129 port buffers to RVT, as in
tile_eco2. The rebuilt tile did not come out identical to tile_eco2: the
sign-off command read it at -4.1 ps of setup on two endpoints
(tile_rb_timing)::

   fail setup/func/SS: -0.004067 ns (at least 0), cmd_op[1] to operand_b_q[3]$_DFF_P_/D; 2 of 5877 endpoints miss

The flow's final report reads 6_final.sdc, which carries no derate and
keeps the port reference pins chosen before routing, so it read the
same database at +8.3 ps. A second scripted stage was added to the ECO
(flow/tile/eco_vt.tcl, ``make tile-eco-vt``, part of ``tile-eco``). It
reads the ECO tile with its SPEF and the sign-off constraints, and moves
cells on setup paths within 3 ps of failing to SLVT where their hold
slack is at least 15 ps. SLVT has the footprint of the other flavours,
so no wire changes, and the flow's final report and GDS steps are run
again. One cell was swapped:

.. code-block:: text

   eco vt: before
   worst slack max -6.0
   worst slack min 2.5
   eco vt: round 1, 1 cells to SLVT
   eco vt: after
   worst slack max 5.8
   worst slack min 2.5

The stage was seen to crash twice before it worked, both times inside
OpenSTA (signal 11 in PathExpanded) because a timing query on a pin
invalidated the paths that find_timing_paths had returned. It now reads
every path in full first.

The top's run 9 loaded the views of tile_eco2 for placement and its
clock tree, those of tile_eco3 before the Vt step for global and
detailed routing, and the final views of tile_eco3 for its final report
and sign-off. The two LEF views differ only in one obstruction corner
(0.535 against 0.540 um).
