Top run 9
=========

Run 9 is the top rebuilt from synthesis after the witness buffer lost its
skid entries (review R20), with the changes that run 8's sign-off called
for: wire parasitics fitted to extraction, repair margins on slew and
capacitance, a transition limit on every pin, a placed tree for the
out_ready selects, and a clock step after the tree that balances the
port registers and buffers the far ring registers. It ran at 8 threads
on a machine shared with the tile's rebuild and its sign-off.

Placement
---------

Global placement took about an hour, 18 routability rounds as in run 8
(weighted congestion 1.84 falling to about 1.3). The first try of the
out_ready select tree stopped on a Tcl variable, because the flow
sources its hooks inside a procedure, and the second on ODB-0372 when
repair_timing tried to split a select net that the tree had marked
dont_touch. The tree is now left open to repair. It rebuilt seven select
nets of 1,024 to 2,051 pins, removing 27 to 57 buffers from each::

   select tree: _12207_, 2050 pins (2 on the root), 44 buffers removed, 5 levels
   select tree: _17760_, 2049 pins (0 on the root), 57 buffers removed, 5 levels
   worst slack max 7.50

On run 8's placement the same tree raised the worst out_ready path from
+28.4 to +53.8 ps on placement estimates (build check, not a run).

Clock tree
----------

clock_tree_synthesis ran with -balance_levels, clusters of at most 16
sinks within 40 um and a buffer every 60 um. The clock step
(flow/top/cts_balance.tcl) then gave 6 ring registers far from their
leaf buffer a buffer of their own, and moved clock gates and free
registers between free-running nets, added taps for late registers and
delay buffers ahead of early gates, until every register lay within
35 ps of the mean at SS on estimates. Arrival against the mean register
arrival of core_clk (599.2 ps at SS, estimate):

.. list-table::
   :header-rows: 1

   * - registers
     - count
     - run 9 after the clock step (ps)
     - run 8, same measure (ps)
   * - output head register
     - 1,024
     - -15.7 to +2.8
     - -23 (group mean)
   * - output first skid entry
     - 1,024
     - -15.1 to +1.2
     - -15
   * - output second skid entry
     - 1,024
     - +6.5 to +35.7
     - +14
   * - free registers (out_valid, skid_valid, ring node, resets)
     - 33
     - -8.7 to +13.4
     - up to +104
   * - witness input register
     - 64
     - -18.9 to +4.6
     - +18 (group mean)
   * - lookup pair registers
     - 512
     - -7.6 to +33.0
     -

Setup after the tree was +0.5 ps and hold +10.0 ps after 1,863 hold
buffers, whose worst endpoints were SRAM inputs.

Global route
------------

0 overflow on every layer (17.5% of the capacity used, 879,082 um of
wire). After the flow's repair on global-route parasitics setup stood
at -2.7 ps on two endpoints (wit_valid to u_witness.wit_ready) and hold
at +10.0 ps with 407 more buffers.

The flow's make rebuilt synthesis and the floorplan when the tile views
were replaced between stages, since the views are inputs of every
stage. That second pass was stopped at global placement, the outputs of
placement and the clock tree were dated after the new views, and route
and finish were started by their own targets. The top therefore used the
views of tile_eco2 up to the clock tree and those of tile_eco3 from
global route on (runs/tile_rebuild.rst).
