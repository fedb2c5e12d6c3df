Top run 12
==========

Run 12 is the top built again from synthesis by ``make signoff`` at
b867e8f, for two changes of that commit:

- the tile's hold stage gives the cells between the result registers and
  the result ports SLVT (runs/tile_hold.rst, Result outputs), which
  changes the tile's Liberty views and so the top's input hash;
- the top's repair keeps 35% slew margin instead of 20%
  (flow/top/config.mk), because net17060 of run 11 extracted at
  0.341 ns after routing, 1.33 times over the 0.256 ns that repair after
  global route had left it at.

``make signoff`` ran on this checkout's build cache at 8 flow threads.
The tile's base build was kept by its input hash. The stage log
(build/signoff_stages.log)::

   02:17:11 tile kept 496cda5fcdb73bfd
   02:20:56 tile hold 59f02c90e28c7820
   02:22:13 tile views
   02:22:15 top start 32917c37bb317f01
   05:37:28 top final
   05:44:55 top vt 4fa922626e438fa1

The tile's sign-off had already run on the same tile database and commit
while the top was building (tile_signoff_7e, 6 threads, SIGNOFF PASS).
To land within the session, ``make signoff`` was stopped once the top's
Vt stage had ended, that run was copied to build/signoff/skarn_tile,
where the top's levels check reads it, and the top's sign-off and
scripts/signoff_checks.sh were run by hand with the commands of the
Makefile (runs/release_1.0.rst).

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - run 11 (min)
     - run 12 (min)
   * - global placement
     - 49.2
     - 58.4
   * - clock tree with the clock step
     - 8.3
     - 18.5
   * - global route with repair
     - 14.9
     - 26.9
   * - detailed route
     - 87.8
     - 74.3

The clock tree's hold repair took 880 s (223 s in run 11) for about as
many buffers (1,279 against 1,291). The clock step balanced core_clk to a
mean of 567.5 ps at SS with no group more than 22.4 ps from it (run 11:
566.9 and 19.7 ps).

Repair after global route found more nets over the tighter margin, and
setup read worse before its timing repair:

.. list-table::
   :header-rows: 1

   * - after global route
     - run 11 (20% margin)
     - run 12 (35% margin)
   * - slew repair
     - 109 buffers on 88 nets, 78 s
     - 514 buffers on 361 nets and 44 resized, 629 s
   * - setup endpoints over before timing repair
     - 6
     - 1,156
   * - setup after timing repair (flow SDC)
     - -14.3 ps (u_witness.wit_ready)
     - -18.5 ps (u_witness.wit_ready)
   * - hold buffers
     - 448
     - 445
   * - wire length
     - 874,218 um
     - 877,889 um

Global route ended without overflow, and the router's iterations read
8,600, 968, 628, 14, 1, 1 and 0 violations. The flow's final report reads
+4.66 ps of setup, and a design area of 69,365 um2 (run 11: 69,272).

Vt stage
--------

.. code-block:: text

   eco vt: before
   worst slack max 1.2
   worst slack min -4.8
   eco vt: round 1, 53 cells to a slower Vt
   eco vt: round 2, 2 cells to a slower Vt
   eco vt: round 3, 0 cells to a slower Vt
   eco vt: setup round 1, 150 cells to SLVT
   eco vt: setup round 2, 3 cells to SLVT
   eco vt: setup round 3, 0 cells to SLVT
   eco vt: 64 budget pins of the tiles, 132 cells to SLVT, 7 kept for hold
   eco vt: 0 SRAM clock buffers to a faster Vt
   eco vt: slew, place16662 BUFx3_ASAP7_75t_L to BUFx3_ASAP7_75t_SL
   eco vt: 1 drivers of pins over 310.0 ps, 1 to SLVT, 0 kept

The stage's own figures after the swaps are not read, since the session
that makes them reports nonsense setup after swapMaster
(runs/top_run10.rst).

Sign-off (top_signoff_12)
-------------------------

The first sign-off of run 12 was stopped after two minutes, when its
electrical check failed only on signoff/pending::

   FAIL  electrical   13 of 14 items passed, 132 s
         fail pending/*: nothing fails under the pending row skarn_mle:electrical: remove the row

The row was removed and the sign-off run again with --record, since the
top's cell area had moved by 2.9% from the recorded figure (more repair
buffers) and the record band is 2%:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 130 s
   PASS  slack        42 of 42 items passed, 133 s
   PASS  drc          3 of 3 items passed, 2197 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS skarn_mle: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - top_signoff_11 (run 11)
     - top_signoff_12 (run 12)
   * - verdict
     - SIGNOFF OPEN (electrical)
     - SIGNOFF PASS
   * - setup at SS, TT, FF
     - +12.3, +155.0, +221.9 ps
     - +16.0, +150.9, +222.0 ps
   * - hold at SS, TT, FF
     - +22.7, +12.7, +1.6 ps
     - +19.7, +12.7, +5.1 ps
   * - worst signal slew at SS
     - 0.328 ns on 3 pins of net17060
     - 0.3105 ns (_26826_/A), 0 pins over
   * - port-register skew at SS, TT, FF (core_clk)
     - 34.5, 29.9, 25.9 ps
     - 38.1, 34.3, 30.7 ps
   * - clock-pin slew at TT
     - 36.7 ps
     - 42.5 ps
   * - static drop, VDD and VSS
     - 2.29%, 2.18%
     - 2.20%, 2.08%
   * - power at TT
     - 190.46 mW
     - 190.38 mW
   * - cell area, utilization
     - 4,018.5 um2, 61.35%
     - 4,111.3 um2, 61.44%
   * - DRC deck, stock classes (241 of 1,204 windows)
     - 101,754 markers in 17 rules
     - 100,918 markers in 18 rules

The worst setup path at SS is out_ready to u_output.out_data[0]; the worst
hold at SS and TT is the shift path from u_sequencer.cmd_op[2] to
u_output.advance, and at FF the write data of u_sram6
(u_table_load.write_data[102]).

Tile clock pins
---------------

Run 11 had one ring_clk leaf buffer driving all eight tiles' ring_clk
pins, 309 ps of slew at u_tile4 at SS. In run 12 the clock step drew two:
clkbuf_1_0_0_ring_clk drives u_tile0, u_tile1, u_tile4 and u_tile5, and
clkbuf_1_1_0_ring_clk the other four. scripts/tile_clock_pins.tcl on run
12's Vt result (OpenSTA, SS libraries, the tile's slow Liberty, the routed
SPEF, the database's func constraints, propagated clocks) reads at the
tiles' clock pins:

.. list-table::
   :header-rows: 1

   * - tile
     - ring_clk slew, arrival (ps)
     - core_clk slew, arrival (ps)
   * - u_tile0
     - 251.8, 235.1
     - 112.9, 360.6
   * - u_tile1
     - 205.2, 215.2
     - 83.6, 344.4
   * - u_tile2
     - 173.9, 202.9
     - 50.6, 331.3
   * - u_tile3
     - 242.3, 236.3
     - 167.1, 322.1
   * - u_tile4
     - 258.2, 237.7
     - 60.1, 337.8
   * - u_tile5
     - 213.0, 218.6
     - 79.4, 303.6
   * - u_tile6
     - 177.0, 204.6
     - 127.9, 328.9
   * - u_tile7
     - 243.6, 236.9
     - 53.0, 316.2

Every pin is within the 0.32 ns slew limit, and the tiles' Liberty views
take the input slew into their clock-path tables, so flat timing
(flat_run12) and the top's sign-off count it. Each ring_clk buffer still
drives four tiles over long wires; a buffer beside each tile's clock pins
would bring the ring_clk slew to the core_clk figures and is left to the
next top build.
