Top run 11
==========

Run 11 is the top built again from synthesis by ``make signoff``,
because the tile's hold stage (runs/tile_hold.rst) changed the tile's
Liberty views, which the top's input hash now covers. Its flow and
constraints are those of run 10. ``make signoff`` was started at
3fed1b6 on this checkout's build cache. The tile's base build was kept
by its input hash, the hold stage and the views were made, and the top
was built at 8 threads on a machine that ran other jobs beside it. The
commits f1386bf and 9318584 changed only the top's Vt stage, which has
a stamp of its own, and landed while the top was building, so the Vt
stage read them when it started. The stage log (build/signoff_stages.log)::

   19:28:33 tile kept 496cda5fcdb73bfd
   19:32:49 tile hold 50507e4ed74210b8
   19:34:48 tile views
   19:34:50 top start eb6292159a37af5a
   22:35:12 top final
   22:43:17 top vt 64bdf9344fa3b245

Flow
----

The top's stages took about as long as run 10's, a little longer on the
shared machine:

.. list-table::
   :header-rows: 1

   * - stage
     - run 10 (min)
     - run 11 (min)
   * - global placement
     - 35.8
     - 49.2
   * - clock tree with the clock step
     - 4.6
     - 8.3
   * - global route with repair
     - 11.4
     - 14.9
   * - detailed route
     - 77.7
     - 87.8

The clock step balanced core_clk to a mean of 566.9 ps at SS with no
group more than 19.7 ps from it (run 10: 567.7 and 19.9 ps). Global
route ended without overflow at 874,218 um (run 10: 873,722 um), and the
router's iterations read 8,176, 1,058, 552, 1 and 0 violations. The
flow's final report reads +23.7 ps of setup.

Vt stage
--------

.. code-block:: text

   eco vt: before
   worst slack max 20.2
   worst slack min -14.2
   eco vt: round 1, 93 cells to a slower Vt
   eco vt: round 2, 2 cells to a slower Vt
   eco vt: round 3, 0 cells to a slower Vt
   eco vt: setup round 1, 0 cells to SLVT
   eco vt: 64 budget pins of the tiles, 133 cells to SLVT, 0 kept for hold
   eco vt: 2 SRAM clock buffers to a faster Vt

A fresh session on the result with the functional SDC reads +20.2 ps of
setup at SS (u_output.out_data[58], behind out_ready) and +1.6 ps of
hold at FF (u_sram0.ram/addr_in[0]).

First sign-off (top_signoff_11a)
--------------------------------

``make signoff`` signed off the tile (SIGNOFF PASS, 28 checks) and went on
to the top, whose electrical check failed at SS::

   FAIL  electrical   11 of 13 items passed, 161 s
         fail slew/func/SS: 4 pins over; worst _35009_/A1 0.3413 ns (at most 0.32), _26053_/A 0.3412 ns (at most 0.32)

The run was stopped there. Every check before it passed, slack, clocks,
crossings, equivalence and LVS among them. Three of the pins are the
loads of net17060, driven by the placement buffer place17066 (BUFx3,
LVT), and the fourth is place14866/A. The flow's own extraction reads the
same slews to 0.01 ps, so the miss was visible after routing, but the
flow repairs slew only on global-route parasitics and the Vt stage had no
electrical round.

A slew round was added to the Vt stage (ff7a700): drivers of pins over
310 ps move to SLVT where they keep 15 ps of hold. It swapped the two
drivers. A fresh session then reads:

.. list-table::
   :header-rows: 1

   * - pin
     - before (ns)
     - after (ns)
   * - _35009_/A1, _26053_/A, _26952_/A (net17060)
     - 0.341
     - 0.328
   * - place14866/A
     - 0.326
     - 0.292
   * - place17066/Y, the driver's own output
     - 0.163
     - 0.138

The slew of net17060 comes from its wire: with the driver's output at
138 ps, the far pins still see 328 ps, and no buffer of BUFx3's
footprint drives harder. A larger buffer or a split net changes the
routing, which the top's ECO stage cannot yet do (runs/top_eco.rst), so
the three pins are listed in signoff/pending. The next top build should
leave slew margin in the flow's repair after global route.

The same probe shows the tile's ring_clk pin of u_tile4 at 309 ps of
slew at SS. The top's leaf buffer clkbuf_1_0_0_ring_clk drives eight
tile clock pins over long wires, which is also the uncredited wire of
runs/tile_hold.rst. A buffer beside each tile's clock pins would shorten
both.

Sign-off (top_signoff_11)
-------------------------

``make signoff`` at c4481b0 kept every level and stage by its hash and
ran both sign-offs and the project checks (runs/release_1.0.rst)::

   SIGNOFF OPEN skarn_mle (not signed off): 29 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - top_signoff_10 (run 10)
     - top_signoff_11 (run 11)
   * - setup at SS, TT, FF
     - +2.2, +150.7, +231.0 ps
     - +12.3, +155.0, +221.9 ps
   * - hold at SS, TT, FF
     - +21.1, +13.0, +2.7 ps
     - +22.7, +12.7, +1.6 ps
   * - port-register skew at SS, TT, FF (core_clk)
     - 19.4, 18.3, 18.1 ps
     - 34.5, 29.9, 25.9 ps
   * - clock-pin slew at TT
     - 55.9 ps
     - 36.7 ps
   * - signal slew at SS
     - 316.7 ps
     - 328.1 ps on 3 pins (open)
   * - static drop, VDD and VSS
     - 2.24%, 2.14%
     - 2.29%, 2.18%
   * - power at TT
     - 191.0 mW
     - 190.5 mW
   * - DRC
     - nothing outside 18 stock rules (101,636 markers)
     - nothing outside 17 stock rules (101,754 markers)

Port-register skew grew from 19 to 35 ps at SS, within its 50 ps. Its
worst register is u_witness.remaining_q[0], which was not traced. Flat timing across the levels passes in both modes at both
corners (flat_run11).
