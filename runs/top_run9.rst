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

Detailed route and final report
-------------------------------

The router ended with 0 violations after about 75 minutes on 8 threads
(8,304 violations after its first pass, 1,076 after the second, as in
run 8). The flow's final report read +0.6 ps of setup on its own SDC.

Sign-off (top_signoff_9)
------------------------

``signoff run signoff/skarn_mle.toml -j 10 --record`` on the final
database and GDS with the views of tile_eco3 took 49 minutes::

   SIGNOFF FAIL skarn_mle (not signed off): 25 passed; failed: macros; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - top_signoff_8b (run 8)
     - top_signoff_9 (run 9)
   * - setup at SS
     - -20.1 ps
     - +17.3 ps (out_ready to the first skid entry)
   * - hold, func
     - -22.7 ps at SS, -20.9 ps at FF
     - +1.8 ps at SS, -7.8 ps at TT, -16.7 ps at FF (wit_data, 36 endpoints)
   * - hold, shift
     - -22.7 ps at SS
     - -71.2 ps at SS (scan_in[4] to u_ring.ring_to_tiles[7], 1 endpoint)
   * - port-register skew SS, TT, FF
     - 96.4, 79.8, 71.5 ps (1,043 over at SS)
     - 52.1, 63.6, 69.8 ps (8 to 10 over)
   * - clock-pin slew at TT
     - 93.3 ps, 46 ring registers
     - 77.2 ps, 26 lookup pair registers
   * - signal slew over 320 ps at SS
     - 249 pins, 421 ps worst
     - 11 pins, 403 ps worst (clock step buffers)
   * - static drop VDD, VSS (limit 2.5%)
     - 2.19%, 2.09%
     - 2.28%, 2.21%
   * - DRC
     - 0 outside the stock classes, 100,040 markers
     - 0 outside the stock classes, 101,815 markers
   * - cell area outside the macros
     - 4,069 um2
     - 4,059 um2

The insertion delay of each clock, as the mean arrival at the top's
registers (sign-off figures, func mode):

.. list-table::
   :header-rows: 1

   * - clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - core_clk
     - 591.2
     - 441.5
     - 357.1
   * - ring_clk
     - 411.2
     - 310.7
     - 254.5

The clock skew figure is 87.7 ps, and the port registers lie within
52 ps of the mean at SS, with the
witness buffer's head_valid register latest at +52.1 ps. The clock step
had held every register within 35 ps on placement estimates; after
routing the witness control registers moved out by 17 ps.

The macros check failed on the tile abstract: the layout was placed with
tile_eco2's LEF, whose blanket obstruction starts at x 0.540 um, and the
rebuilt tile_eco3's starts at 0.535 um on the same 12 layers. The deck
found no marker outside the stock classes with the rebuilt tile's GDS
merged.

The new slew misses are all inputs of buffers that the clock step added
(balancetap_*, balancebuf_*). The step chose a feeding net by arrival and
distance and placed each new buffer at the register or gate it drives,
so the wire before the buffer can be long. Bounding that distance, or inserting
the taps with a repeater, is the next change to the step. The witness
hold was +10 ps on global-route parasitics and is now -16.7 ps at FF,
and the scan_in[4] hold miss follows from the slew buffer that delayed
the clock of ring_to_tiles[7]. Both are fixed by hold buffers at those
inputs, which the top ECO stage would place once its detailed route
ends in time.

Project checks on run 9 with tile_eco3 (scripts/signoff_checks.sh): slices
100.0% at both levels (2,387 and 3,776 registers), tile utilization
53.94%, SLVT 25.2% in the tile and 16.5% in the top, channels 7.9 to
8.3 um, scan 5 of 5 tile chains and 39 of 39 top chains, four-state
pass, IR sum 2.61% VDD and 2.51% VSS (make ir-sum, after the sign-off
run). Flat timing (flat_run9) meets setup (+9.9 ps) and fails hold on
the same top ports as sign-off: func -33.5 ps at SS and -29.9 ps at FF
on wit_data, shift -76.2 ps at SS and -47.6 ps at FF on scan_in[4].
