Tile hold stage
===============

Flat timing of release 1.0 (flat_run10) missed hold by 1.0 ps at FF in
both modes inside u_tile4, between two scan neighbours on ring_clk with
no cell between them::

   Startpoint: u_tile4/ring.coefficient_assembly_q[106]$_DFF_P_
   Endpoint: u_tile4/ring.coefficient_toggle_q$_SDFFE_PN0P_
                        280.3  280.3   clock network delay (propagated)
                        314.9  314.9   clock network delay (propagated)
                        -11.5  311.4   clock reconvergence pessimism
                               -1.0   slack (VIOLATED)

The same pair has +10.9 ps in the tile alone with the flow's SDC at FF,
so the top costs it 11.9 ps, not the 1.9 ps that the release record
assumed by comparing with the tile's worst port path (+0.9 ps).

Cause
-----

The two registers take ring_clk through the two branches that part at
the tile's clock pin (the gated assembly clock and the register trunk).
In the tile alone the pin is the only common point, so no pessimism is
credited. Inside the top the pair shares the top's tree up to its leaf
buffer, clkbuf_1_0_0_ring_clk, which drives eight tile pins (84 fF).
The wire from that buffer to the tile pin is not common, and it carries
the 5% early and late derates on about 120 ps at FF. The expanded clock
paths show it in the first stage inside the tile:

.. list-table::
   :header-rows: 1

   * - first stage inside the tile
     - tile alone, early and late (ps)
     - flat, early and late (ps)
   * - clkbuf_0_ring_clk (launch)
     - 16.9
     - 117.4
   * - delaybuf_0_ring_clk (capture)
     - 18.9
     - 130.6

The credit of 11.5 ps covers only the top's path up to the leaf buffer.
Every register pair whose clock paths part at a tile's clock pin loses
about 12 ps this way, and pairs with a common point inside the tile lose
nothing.

Fix
---

A stage on the routed tile (make tile-hold, flow/tile/eco_hold.tcl,
FLOW_VARIANT hold) reads the ECO result with its extracted parasitics
at both corners and the flow's SDC, which leaves scan_en free. Cells on
register-to-register hold paths under 18 ps (12 ps for the top's wire
and 6 ps of margin) move to a slower Vt of the same footprint, where
their setup slack, and for a register the setup slack at its own
inputs, is at least 20 ps. No wire changes. Paths from or to a port are
timed at the top through the views and are left alone. The stage has a
stamp of its own in make signoff, and the tile's views, sign-off and
checks read its result.

.. list-table::
   :header-rows: 1

   * - trial
     - cells swapped
     - result
   * - margin 6 ps
     - 0
     - every internal pair already had 10.5 ps or more alone
   * - margin 18 ps, registers on port paths and their clock nets kept,
       to leave the views as they were
     - 966
     - the views changed all the same (clock-tree path bounds and the
       scan_en arcs); flat +0.3 ps at FF, on ring_out registers that
       were kept
   * - margin 18 ps (committed)
     - 983 (930, 45 and 8 in three rounds), all SDFHx1 LVT to RVT but one
       buffer
     - internal pairs at least 17.7 ps alone, but for 46 cells kept for
       setup

Flat timing of top run 10 with the stage's result read the least hold
inside a tile as +7.2 ps at FF (u_tile4), against -1.0 ps before
(build/flat_vt_test, with the top's Vt stage of 9318584). The views
regenerated from the unchanged ECO database are byte for byte the
cached ones, so the views' content can stand for the tile in the top's
input hash; the stage's own result changes them, so the top was built
again (top run 11).

Tile alone
----------

The flow's final report of the stage reads +8.35 ps of setup (flow SDC,
SS). A fresh session on the stage's result with the flow's SDC reads:

.. list-table::
   :header-rows: 1

   * - figure
     - ECO result
     - hold stage
   * - setup at SS (operand_b_q[3], cmd_op path)
     - +5.8 ps
     - +5.0 ps
   * - hold at FF (factor_data[0], port path)
     - +2.5 ps
     - +2.4 ps
   * - least internal hold at FF
     - +10.5 ps
     - +17.7 ps

The 0.8 ps of setup comes from the reference register of the port
budgets, which moved when the clock pins' loads changed. The session
that makes the swaps reports -3,108 ps of setup after swapMaster, which
no fresh session reproduces, as in the top's Vt stage (runs/top_run10.rst).

Result outputs
--------------

The setup reserve is taken in the tile alone, where the 720 ps output
delay of result_data leaves each result register ample slack, so the
stage moved 110 of them to RVT. Flat timing of top run 11 then read the
result pins 258.8 ps after the tile's mean register clock at SS, over
the tile's 250 ps budget, although the paths meet (+79.2 ps).

Keeping the registers in the fan-in of the result ports at their Vt was
tried first, in trial runs of ``make tile-hold``.
The result registers also launch scan shift paths (QN straight to the
next register's SI), and with them kept, 131 register-to-register hold
paths stayed under the 18 ps margin (11.1 ps the least, against 19 under
it with the committed stage), which flat timing would take below zero on
a tile whose clock pin sees the top's long wire. Keeping only the ring
outputs' fan-in free changed nothing for result_*.

The stage now swaps as before and then gives the other cells between the
result registers and the result ports, the inverters and output buffers
that only port paths cross, SLVT where the hold slack at their output
keeps the margin and 10 ps more. A probe session on each database (both
corners, 6_final.spef, the flow's SDC) reads:

.. list-table::
   :header-rows: 1

   * - figure
     - hold stage of c4481b0
     - hold stage of b867e8f
   * - cells to a slower Vt (rounds)
     - 983 (930, 45, 8)
     - 983 (930, 45, 8)
   * - cells of the result outputs to SLVT
     - 0
     - 258 of 388 in the fan-in of result_*
   * - result_* setup at SS (tile alone)
     - +74.3 ps (result_data[31])
     - +89.4 ps (result_data[5])
   * - register-to-register hold paths under 18 ps
     - 19
     - 19

The 15.1 ps won back would bring the flat arrival to about 243.7 ps.
Flat timing of release 1.0 (top run 12 with this stage, flat_run12) reads
243.9 ps against the 250 ps budget at SS (u_tile5), and at least +9.0 ps
of hold inside the tiles at FF. The tile's SLVT share rose from 25.2% to
26.4%, and its sign-off (tile_signoff_7e) reads the same slack, hold and
drop as tile_signoff_6.
