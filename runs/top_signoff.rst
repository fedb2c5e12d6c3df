Top: sign-off of run 8
======================

top_signoff_8
-------------

::

   SIGNOFF FAIL skarn_mle (not signed off): 22 passed; failed: crossings, routing, ir, slack, clocks, electrical, levels, record; not applicable: frozen, antenna, rebuilt, faults

The run was ``signoff run signoff/skarn_mle.toml -j 6``, every check, on
the final database and GDS of top run 8 with the views of tile_eco2. It
took 71 minutes, 50 of them in the deck, which ran on 241 of the die's
1,204 windows.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure, cause and what followed
   * - lock, placement, size, structure, design, grid, equiv, parasitics,
       corners, exceptions, constrained, sdc, macros, goals
     - pass
     - 19,806 synthesized cells; cell area 4,069 um2 outside the macros
   * - lvs
     - pass
     - metal and vias traced to the cells' pins; no LVS deck in the kit
   * - drc
     - pass
     - 100,040 markers in 18 rules that stock blocks break too, not judged
   * - bench, gatesim, rtl, coverage, mutants
     - pass
     - 11 runs on RTL and gates; 65,536 and 65,554 cycles
   * - power
     - pass
     - 80.7 mW, SRAMs at 3 mW each
   * - crossings
     - fail
     - no [[crossing]] was listed; the entries added since pass 10 of 10
       (run top_crossings)
   * - routing
     - fail
     - only the stale pending row of the overflow, which is now 0
   * - ir
     - fail
     - VDD 2.21% against 2.0% at (418.96, 40.23), 44 um from the nearest
       VDD bump, with the tiles' power left out (see levels); with a
       column of bumps at each die edge the same database read 1.63% and
       1.62% (run top_ir_8), still without the tiles' power
   * - slack
     - fail
     - setup -20.1 ps at SS, out_ready to u_output.out_data[622], 10
       endpoints; hold -22.7 ps at SS and -20.9 ps at FF, wit_data to
       the witness input registers, 64 endpoints at FF
   * - clocks
     - fail
     - port-register skew 96 ps at SS against 50 (1,043 of 3,159 port
       registers over), clock-pin slew 93 ps at TT against 60 on 46
       ring-node pins
   * - electrical
     - fail
     - 249 pins over the 0.32 ns slew limit at SS (0.421 ns worst on
       placement buffers) and 2 over 92.16 fF
   * - levels
     - fail
     - the tile's own run was in another folder than build/signoff, so
       its PASS on the same GDS was not found, and the tiles' power
       (from that run) was not counted in power and ir
   * - record
     - error
     - runs/signoff.csv had no row for the top

The slack, clocks and electrical misses are listed in signoff/pending.
The output buffer's data selects now take out_ready to every one of its
3,072 registers, so all of them are port registers, and its three gated
groups lie about 60 ps apart in the tree. The witness input registers
are clocked 60 to 100 ps after the mean register arrival, which leaves
their zero-delay inputs short of hold. Both call for work on the top's
tree rather than on the budgets.

top_signoff_8b
--------------

::

   SIGNOFF FAIL skarn_mle (not signed off): 25 passed; failed: ir; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The second full run, ``signoff run signoff/skarn_mle.toml -j 8 --record``,
on the same database after the configuration changes: the crossings
listed, ten bump columns a rail, the stale routing row removed and the
tile's PASS report under build/signoff. It took 47 minutes. Crossings,
routing and levels now pass, and slack, clocks and electrical are open
on their pending rows with the same figures as before. The record check
wrote the top's row of runs/signoff.csv.

With the tiles' own power counted (190.1 mW in all, against 80.7 mW
without it), the static drop is over the top's share:

.. code-block:: text

   fail drop/VDD: 2.1857 % (at most 2), 15.3 mV at u_tile3 (354.192, 39.777)
   fail drop/VSS: 2.0877 % (at most 2), 14.6 mV at u_tile5 (161.946, 231.687)

The worst points lie in the tiles, where the top's M7 straps feed their M6
pins, so the top's grid carries the tiles' current with too little metal
between the bumps and the tile rows. Modelling each bump as three points
7 um apart along its strap (run top_ir_pads) gave VDD 2.10%, so the bump
model is not the cause. The sum with the tile's own drop stays within 3%
per rail (make ir-sum: VDD 2.48%, VSS 2.40%). The miss stands in
signoff/pending; the fix is a denser top grid over the tile rows (M7 and
M8 pitch), which needs a new top run.

Clock tree experiment
---------------------

The port-register skew comes from the tree builder's coarse balance of
gated against free branches. A clock tree built on the placement of run 8
with ``clock_tree_synthesis -balance_levels`` added (top_cts_exp1, views
of tile_eco2, estimated parasitics) drew the register groups closer
together at SS (ps):

.. list-table::
   :header-rows: 1

   * - registers
     - run 8 tree, mean
     - with -balance_levels, mean
   * - output head register
     - 604
     - 604
   * - first skid entry
     - 637
     - 613
   * - second skid entry
     - 668
     - 643
   * - witness buffer
     - 696
     - 639
   * - table load
     - 696
     - 617
   * - all core registers
     - 651
     - 628

Setup after the tree stayed at +0.6 ps and hold at -35.8 ps (the same
SRAM address pins, which the flow repairs at global route). The run was
not carried further, so its effect on the routed skew and on the witness
hold is still to be measured; it is the first change for the next top
run.
