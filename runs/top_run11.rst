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
