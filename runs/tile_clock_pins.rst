Tile clock pins
===============

The top's clock tree drives the core_clk and ring_clk pins of the eight
tiles (u_tile0 to u_tile7), 16 pins in all. Each pin feeds the tile's own
tree, so it is held to the plan's limit for register clock pins, 60 ps of
slew at TT (Top clock tree). The sign-off command measures that limit at
register clock pins only, so scripts/tile_clock_pins.sh measures it at the
tiles' pins, and ``make signoff`` runs it in the databases phase of
scripts/signoff_checks.sh (check tile_clock_pins).

Method
------

The script reads the routed top in OpenSTA, one session for each mode
(func, shift) and corner (SS, TT, FF), since one session with several
corners mixes their clock latencies. Each session loads the cell Liberty
files of its corner as the flow lists them (WC_NLDM_LIB_FILES,
TC_NLDM_LIB_FILES, BC_NLDM_LIB_FILES), the SRAM view (SRAM_LIB), the
tile's view of the corner (skarn_tile_slow.lib, _typical.lib,
_fast.lib), the top's 6_final.v and 6_final.spef, and the mode's SDC from
constraints/skarn_mle, with propagated clocks. The pins are the pins of
every skarn_tile instance that the tile's view marks as clocks.

At each pin the script reports the slew (rise and fall, late), the late
arrival of the rising edge, the net's driver and cell, its fanout and its
wire capacitance. A pin over 60 ps at TT in either mode fails the check.
The check also fails on a missing input, on a netlist without tiles or
clock pins, on a pin without a net, a clock or a slew figure, on a clock
net without extracted wire, and on a session that stops or runs past 15
minutes. The six sessions take about three minutes on one thread.

Release 1.0
-----------

The check was run on the database of release 1.0, which is top run 12's Vt
result, with the tile views of release 1.0::

   TOP_FINAL=build/skarn_mle/results/asap7/skarn_mle/vt TILE_VIEWS=build/skarn_tile/views \
     scripts/tile_clock_pins.sh

It fails with exit status 1. Some of its lines::

   pin               corner   clock     rise (ps) fall (ps)  arrival wire (fF) fanout  limit driver
   u_tile4/ring_clk  typical  ring_clk      242.4     237.4    196.8      48.1      4  over  clkbuf_1_0_0_ring_clk/Y (BUFx12_ASAP7_75t_L)
   u_tile2/core_clk  typical  core_clk       40.9      39.2    254.4       9.7      2  ok    delaybuf_6_core_clk/Y (BUFx8_ASAP7_75t_L)
   TILE CLOCK PINS FAIL: func typical: 12 of 16 pins over 60 ps, worst 242.4 ps at u_tile4/ring_clk;
     shift typical: 12 of 16 pins over 60 ps, worst 242.4 ps at u_tile4/ring_clk

The func and shift sessions give the same figures at every pin and corner,
so the table gives them once. The slew is the larger of rise and fall,
which is the rise at every pin. The SS figures are those of top run 12's
record (runs/top_run12.rst, Tile clock pins).

.. list-table:: Slew and arrival at the tile clock pins (ps), release 1.0
   :header-rows: 1

   * - pin
     - SS before
     - TT before
     - FF before
   * - u_tile0/core_clk
     - 112.9, 360.6
     - 97.6, 281.7
     - 90.8, 237.5
   * - u_tile0/ring_clk
     - 251.8, 235.1
     - 235.7, 194.3
     - 228.5, 172.5
   * - u_tile1/core_clk
     - 83.6, 344.4
     - 63.4, 265.6
     - 53.6, 221.6
   * - u_tile1/ring_clk
     - 205.2, 215.2
     - 186.8, 175.2
     - 178.4, 153.7
   * - u_tile2/core_clk
     - 50.6, 331.3
     - 40.9, 254.4
     - 36.8, 211.2
   * - u_tile2/ring_clk
     - 173.9, 202.9
     - 145.7, 159.9
     - 132.4, 137.0
   * - u_tile3/core_clk
     - 167.1, 322.1
     - 155.7, 261.2
     - 150.5, 227.0
   * - u_tile3/ring_clk
     - 242.3, 236.3
     - 220.6, 191.8
     - 210.7, 167.9
   * - u_tile4/core_clk
     - 60.1, 337.8
     - 49.8, 262.4
     - 45.2, 219.8
   * - u_tile4/ring_clk
     - 258.2, 237.7
     - 242.4, 196.8
     - 235.3, 175.0
   * - u_tile5/core_clk
     - 79.4, 303.6
     - 57.6, 239.8
     - 47.1, 203.6
   * - u_tile5/ring_clk
     - 213.0, 218.6
     - 195.1, 178.4
     - 186.8, 156.9
   * - u_tile6/core_clk
     - 127.9, 328.9
     - 113.9, 264.4
     - 107.9, 228.0
   * - u_tile6/ring_clk
     - 177.0, 204.6
     - 149.1, 161.4
     - 136.1, 138.5
   * - u_tile7/core_clk
     - 53.0, 316.2
     - 43.6, 242.4
     - 39.5, 201.4
   * - u_tile7/ring_clk
     - 243.6, 236.9
     - 222.2, 192.4
     - 212.6, 168.6

Each ring_clk net spans both tile rows, and each core_clk pin hangs off a
leaf buffer of the tree that also drives delay buffers or clock loads:

.. list-table:: Nets to the tile clock pins, release 1.0
   :header-rows: 1

   * - net
     - driver
     - loads
     - wire (fF)
   * - clknet_1_0_0_ring_clk
     - clkbuf_1_0_0_ring_clk (BUFx12)
     - u_tile0, u_tile1, u_tile4, u_tile5
     - 48.1
   * - clknet_1_1_0_ring_clk
     - clkbuf_1_1_0_ring_clk (BUFx12)
     - u_tile2, u_tile3, u_tile6, u_tile7
     - 67.8
   * - clknet_leaf_5_core_clk
     - clkbuf_leaf_5_core_clk (BUFx8)
     - u_tile0, u_tile1, delaybuf_19_core_clk
     - 24.6
   * - delaynet_6_core_clk
     - delaybuf_6_core_clk (BUFx8)
     - u_tile2, delaybuf_3_core_clk
     - 9.7
   * - clknet_leaf_4_core_clk
     - clkbuf_leaf_4_core_clk (BUFx8)
     - u_tile3, delaybuf_6_core_clk
     - 28.3
   * - clknet_leaf_0_core_clk
     - clkbuf_leaf_0_core_clk (BUFx8)
     - u_tile4, delaybuf_26_core_clk, clkload0
     - 11.0
   * - clknet_leaf_2_core_clk
     - clkbuf_leaf_2_core_clk (BUFx8)
     - u_tile5, u_tile6, delaybuf_12_core_clk
     - 24.6
   * - clknet_leaf_3_core_clk
     - clkbuf_leaf_3_core_clk (BUFx8)
     - u_tile7, delaybuf_8_core_clk, clkload2
     - 7.6

.. image:: skarn_mle_1.0_tile_clocks.png

The picture (``make top-image-clocks`` on the same database, ring_clk nets
in red, core_clk nets in cyan, a dot on each driver) shows the cause. Each
ring_clk buffer sits in the band between the SRAMs and reaches four tile
pins 62 to 158 um away (Manhattan, driver to pin) over 48.1 or 67.8 fF of
wire, so every ring_clk pin sees 146 to 242 ps at TT. The core_clk pins
pass where the leaf buffer is near (u_tile2, u_tile5 and u_tile7, 32 to
57 um) or its net is short (u_tile4, 72 um on 11.0 fF). u_tile0, u_tile3
and u_tile6 lie 80 to 131 um from their buffers and see 98 to 156 ps, and
u_tile1 (40 um) shares the net of u_tile0 and sees 63.4 ps.

The fix is a buffer beside each tile clock pin, placed by an ECO on the
routed top, so that each pin is driven over a short wire. This check then
holds the ECO's database to the limit.

Pictures
--------

Both pictures of release 1.0 come from the same database::

   make top-image-floorplan top-image-clocks TOP_FINAL=build/skarn_mle/results/asap7/skarn_mle/vt TOP_IMAGE_RELEASE=1.0

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - size
   * - runs/skarn_mle_1.0_floorplan.png
     - the top at 1,600 px wide, tiles in green, SRAMs in yellow, the
       spine's M6 buses in blue, every macro named
     - 96 kB
   * - runs/skarn_mle_1.0_tile_clocks.png
     - the nets to the 16 tile clock pins and their drivers, as above
     - 30 kB

Inputs that fail
----------------

A missing database and missing tile views each fail at once::

   $ TOP_FINAL=build/no_such_database scripts/tile_clock_pins.sh
   TILE CLOCK PINS FAIL: missing build/no_such_database/6_final.v
   $ TILE_VIEWS=build/no_such_views scripts/tile_clock_pins.sh
   TILE CLOCK PINS FAIL: missing build/no_such_views/skarn_tile_slow.lib

Both exit with status 1, and the check line in scripts/signoff_checks.sh
records the first as FAIL. A SPEF cut in mid-file fails one session at
read_spef ("cannot read ... syntax error"), so the guard against a clock
net without extracted wire was not seen to fail. The databases phase of
scripts/signoff_checks.sh was not run as a whole. The passing branch was
seen once, with the limit raised to 300 ps in a scratch copy of the
script (TILE CLOCK PINS PASS, worst 242.4 ps at u_tile4/ring_clk).
