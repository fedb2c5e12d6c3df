Top run 8: 18 um spine corridors
================================

The die grew from 248.4 to 271.08 um in height, because each spine corridor
between a tile row and the SRAMs went from 6 to 18 um (design review R19).
The tile rows, the channels between tiles, the SRAM pairs and the pin edges
are unchanged. The run took views of the routed tile_run7, written one corner
a session from an SDC without set_driving_cell, and the output buffer whose
clock gates no longer see out_ready.

Global route
------------

A global route of the placed database with two congestion iterations, the
same probe as top_grt_4, left 2,930 of overflow, against 9,878 before:

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M4       1329707   354105      26.63%      4 /  0 /  426
   M6       1438678   417445      29.02%      5 /  0 / 2503
   Total    8245092  1392985      16.89%      9 /  1 / 2930

Nine tenths of the M6 overflow lay in the upper corridor, most of it within
10 um of the upper tiles' spine edge, where their 455 pins on M5 turn into the
corridor (counted from the route guides). With thirty iterations the same
database routed with no overflow after three, and so did the flow's own
global route of the clock tree database:

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Total          8245095       1423755           17.27%             0 /  0 /  0

SRAM clocks
-----------

The tree builder now splits core_clk into a macro tree for the tiles and a
register tree behind a chain of delay buffers (clknet_*_core_clk_regs), which
holds the top's registers about 300 ps after the tile pins, the tiles' own
insertion delay. The hook that hangs each SRAM on the tree matched only
macro-tree nets, so all ten SRAMs were clocked from one leaf 73 ps before
their target. Register-tree nets are now candidates too.

Clock arrivals at SS after the tree, with estimated parasitics, show how far
the gated groups spread (ps):

.. list-table::
   :header-rows: 1

   * - registers
     - count
     - mean
     - range
   * - output head register
     - 1,024
     - 604
     - 598 to 611
   * - first skid entry
     - 1,024
     - 637
     - 630 to 644
   * - second skid entry
     - 1,024
     - 668
     - 661 to 682
   * - lookup
     - 719
     - 680
     - 465 to 692
   * - witness buffer
     - 216
     - 696
     - 501 to 734
   * - tile core_clk pins
     - 8
     - 314
     - 281 to 340

Routing and final timing
------------------------

After the tree (setup +0.6 ps, hold -35.8 ps on estimates, worst at the
address pins of SRAMs 0 and 1), the flow's repair at global route reached
setup +12.9 ps and hold +10.0 ps with 478 hold buffers. Detailed routing
took 80 minutes on 8 threads and ended with no violation:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 8533.     (iteration 0)
   [INFO DRT-0199]   Number of violations = 758.      (iteration 1)
   [INFO DRT-0199]   Number of violations = 0.

The flow's final report, on the extracted parasitics, reads setup
-38.0 ps (TNS -574.1 ps) on the head register's lanes 4 and 5, whose
select comes from out_ready, and hold -8.5 ps at the address pins of
SRAM 0 and the weight and witness input registers. Cell area outside the
tiles and SRAMs is 4,325 um2.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
   * - placement
     - +2.1
     -
     -
     -
   * - clock tree
     - +0.6
     - -35.8
     -
     -
   * - global route
     - +12.9
     - +10.0
     - 0
     -
   * - final, extracted
     - -38.0
     - -8.5
     - 0
     - 0

Views and reproduction
----------------------

Placement read views written from tile_run7 by the stock abstract step,
the tree and routing read views of tile_run7 written without driving
cells, and the final report and GDS merge read the views of tile_eco2.
All three share one LEF. Stages after synthesis were started as the
flow's do- targets, so that a newer tile view did not restart
synthesis. ``make signoff`` from a clean checkout reads the views of
tile_eco2 throughout, so its top can differ from run 8 in the tree and
in repair. All stages ran on 8 threads (TOP_CORES).

The full sign-off of this database is recorded in runs/top_signoff.rst.

Hand-off views
--------------

``make handoff`` on this database wrote build/handoff in 95 seconds: the
merged GDS, the abstract LEF, Liberty at SS, TT and FF each from a
session with one corner loaded, both levels' netlists and SPEF, and the
SDCs by mode. The corners are not mixed: out_valid's clock-to-output
starts at 791 ps at SS, 599 ps at TT and 491 ps at FF in the three
views.
