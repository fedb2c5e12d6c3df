Tile: sign-off of tile_eco2
===========================

::

   SIGNOFF PASS skarn_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The run was ``signoff run signoff/skarn_tile.toml -j 4 --record``, every
check, on the final database of tile_eco2 (the ECO on tile_run7, see the
ECO record of the tile) and the synthesized netlist of tile_run7. It
took 27 minutes on 4 threads.

An earlier full run on the same database failed on three items, none of
them in the layout. The pending rows of slack and electrical had nothing
left under them, the tile's configuration named none of its
clock-domain crossings, and runs/signoff.csv had no row for the tile.
The rows were removed, the crossings were listed with the scheme that
the plan's table of crossings gives each of them (``--only crossings``
then passed 7 of 7 items), and this run records its figures.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure or note
   * - lock
     - pass
     - the locked limits are included
   * - rebuilt
     - n/a
     - no [[rebuilt]] view is listed
   * - frozen
     - n/a
     - the configuration freezes nothing
   * - antenna
     - n/a
     - the kit has no antenna rules
   * - macros
     - n/a
     - the layout holds no macro
   * - placement
     - pass
     - utilization 54.4%
   * - size
     - pass
     - 19,533 logic cells of 40,000 planned
   * - structure
     - pass
     - 6 of 6 items passed
   * - design
     - pass
     - 14 of 14 items passed
   * - lvs
     - pass
     - pins and ports traced, no device extraction
   * - routing
     - pass
     - 0 router violations
   * - grid
     - pass
     - 7 of 7 items passed
   * - equiv
     - pass
     - final netlist against synthesis, scan_en at 0
   * - parasitics
     - pass
     - 3 of 3 items passed
   * - electrical
     - pass
     - no slew or capacitance miss
   * - slack
     - pass
     - setup +11.2 ps, hold +0.9 ps
   * - corners
     - pass
     - 11 of 11 items passed
   * - clocks
     - pass
     - skew 34.3 ps, port skew 19.4 ps, clock slew 22.6 ps
   * - constrained
     - pass
     - 19 of 19 items passed
   * - exceptions
     - pass
     - 11 exceptions, each with its reason
   * - sdc
     - pass
     - 21 of 21 items passed
   * - crossings
     - pass
     - 5 listed crossings, 134 paths
   * - rtl
     - pass
     - 20 of 8,950 points by 20,000 random cycles
   * - power
     - pass
     - 13.68 mW on the workload
   * - coverage
     - pass
     - lines and branches 100.0%
   * - ir
     - pass
     - 0.31% (2.18 mV) against 1.0%
   * - bench
     - pass
     - 15 of 15 runs, through the top bench
   * - gatesim
     - pass
     - 22 of 22 runs on the synthesized and final netlists
   * - drc
     - pass
     - 0 judged markers, 36 of 72 windows
   * - mutants
     - pass
     - 96.7% of all and 100.0% in control logic (90.0% and 90.0% by the
       design's own bench alone); one survivor, the enable of
       ring.assembly_gate stuck at 1
   * - levels
     - n/a
     - no macro is a hardened block with a gds and no netlist
   * - goals
     - n/a
     - the design's goal.claimed (54) is not judged; this run gives 54.427; no [[goal]] has a bound
   * - faults
     - n/a
     - no [[fault]] is listed for this run
   * - record
     - n/a
     - 17 figures were written to runs/signoff.csv, not compared

Timing, by mode and corner, with the extracted parasitics and 5% OCV:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup slack (ps)
     - hold slack (ps)
   * - func
     - SS
     - +11.2
     - +16.3
   * - func
     - TT
     - +55.9
     - +5.8
   * - func
     - FF
     - +77.0
     - +0.9
   * - shift
     - SS
     - +131.7
     - +16.3
   * - shift
     - TT
     - +239.0
     - +5.8
   * - shift
     - FF
     - +297.2
     - +0.9

The worst setup path starts at cmd_op[1] and the worst hold path at
factor_data[107], both into the operand registers.

Clocks on the final layout, as sign-off measures them (mean arrival at
the registers, with one corner loaded):

.. list-table::
   :header-rows: 1

   * - clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - core_clk
     - 241.1
     - 174.8
     - 137.7
   * - ring_clk
     - 193.3
     - 139.7
     - 110.0

Clock skew is 34.3 ps, the skew at port registers 19.4 ps, and the
clock-pin slew at the typical corner 22.6 ps against ASAP7's 60 ps.
The cell area is 3,345.9 um2 in a core of 6,197.1 um2 (54.4%), and
the die 88.02 um by 72.36 um.

The tile's SDCs set no clock-path transition limit (no
``set_max_transition -clock_path`` in either mode), so no own clock
slew measurement is needed beyond the clocks check.

Not covered
-----------

The hold slack at the fast corner is +0.9 ps, and the factor paths
cannot take a hold buffer within their 820 ps budget. Flat timing of the
top with this tile, which reads a block's hold a few ps worse, has not
been run. The DRC deck ran on 36 of the die's 72 windows, as sign-off
draws them. ASAP7 has no antenna rules and no LVS deck, so those checks
are what sign-off notes above. The equivalence and RTL checks compare
only with scan_en at 0, and scan is covered by the scan shift script
(5 of 5 chains).

tile_signoff_3 and tile_signoff_4
---------------------------------

The tile was rebuilt from the committed files (runs/tile_rebuild.rst),
with its result budget derived again as 720 ps outside. Both runs were
``signoff run signoff/skarn_tile.toml -j 6 --record`` on tile_eco3 after
its Vt step.

::

   SIGNOFF FAIL skarn_tile (not signed off): 26 passed; failed: sdc
   fail output_delay/func: result_data[0], result_data[100], result_data[101] and 130 more: [0, 0.72] ns against the mean clock arrival at SS (min at most 0, max at least 0.8)

tile_signoff_3 failed only because the configuration's port entries for
result_* and scan_* still gave 800 ps. With them at 720 ps, as in the
SDC, tile_signoff_4 passed in 22 minutes::

   SIGNOFF PASS skarn_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - tile_signoff_2 (tile_eco2)
     - tile_signoff_4 (tile_eco3)
   * - setup at SS
     - +11.2 ps
     - +7.7 ps (cmd_op[1] to operand_b_q[3])
   * - hold at FF
     - +0.9 ps
     - +0.9 ps (factor_data[0] to operand_a_q[0])
   * - static drop VDD, VSS
     - 0.29%, 0.31%
     - 0.33%, 0.30% (limit 0.5%)
   * - core_clk arrival SS, TT, FF
     - 241.1, 174.8, 137.7 ps
     - 239.2, 173.7, 137.1 ps
   * - ring_clk arrival SS, TT, FF
     - 193.3, 139.7, 110.0 ps
     - 191.8, 138.5, 109.0 ps
   * - clock skew, port-register skew
     - 34.3, 19.4 ps
     - 34.7, 17.7 ps
   * - clock-pin slew at TT
     - 22.6 ps
     - 21.9 ps
   * - cell area
     - 3,345.9 um2
     - 3,342.8 um2

The release keeps +7.7 ps of setup and +0.9 ps of hold in the tile. The
hold figure is the same factor path as before, which has no room for a
hold buffer within its 820 ps budget, and flat timing reads a block's
hold a few ps worse than the block alone.
