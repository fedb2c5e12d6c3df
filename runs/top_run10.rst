Top run 10
==========

Run 10 is the top rebuilt from synthesis on the final tile views
(tile_eco3), so that its placement uses the same tile abstract as its
sign-off. It changes the clock step after the tree and the flow's hold
repair of the top's input ports, following what run 9's sign-off found.
It ran at 8 threads from commit 5b161c2 up to placement and with the
clock step of 87e5996 from the tree on.

Why run 9's clock step missed
-----------------------------

Run 9's clock step held every register within 35 ps of the mean on
placement estimates, but sign-off read port skew up to 70 ps at FF and
11 slew misses. Clock arrivals at every register of run 9 were compared
between the estimate after the tree (4_cts.odb, the flow's wire RC) and
the extracted final database at SS, each against its own mean register
arrival:

.. list-table::
   :header-rows: 1

   * - registers
     - estimate after the tree (ps)
     - extracted (ps)
   * - u_witness.head_valid, wit_ready, u_ring.u_start_sync.sync_out
     - +12.5 to +13.4
     - +51.3 to +53.8
   * - u_witness.remaining_q (17)
     - -11.6 to +13.2
     - -6.0 to +53.6
   * - u_lookup.pair_q (512)
     - -9.9 to +33.0
     - -0.5 to +40.3
   * - u_output.skid_valid_q (2)
     - +2.1 to +5.2
     - +19.5 to +28.1
   * - u_witness.head_data (64)
     - -5.3 to +19.7
     - +3.6 to +19.8

The registers that moved by 40 ps hang on buffers that the step added
(balancetap_27 and balancetap_16, behind balancetap_90 and
balancebuf_7318331). Those buffers were fed from delaynet_7_core_clk,
whose driver stands at x = 410 um, 280 um east of them. The step ranked
a feeding net by arrival and distance but bounded the distance only when
it moved a register without a new buffer, so twelve buffer inputs hung on
one 280 um net. That net's edge reached 403 ps (the 11 slew misses) and
its delay was far from the estimate. The lookup pair registers' leaf
buffers had been legalized 45 to 55 um from their sinks, and their clock
pins, estimated at 58 ps at SS, extracted at 87 ps.

Clock step
----------

The step (flow/top/cts_balance.tcl, sourced by flow/top/cts_post.tcl)
now works as follows:

- The SRAM clock buffers are hooked up first, at most two on one net,
  with the delay chains of the tree among the candidates, so that the
  balancing sees their load.
- Register clock pins over 45 ps at SS, on either clock, get a buffer at
  the centre of each 20 um group, fed from the net ahead of their leaf
  buffer, so it stands in for that buffer.
- Gated groups move by their clock gate, and free registers in groups
  of one net and one 20 um bin. A late group moves directly only to a
  net whose driver is within 15 um. Otherwise it is fed from an earlier
  net, of any free-running core_clk net within 160 um, by a chain of
  buffers that starts at that net's driver and has one stage for every
  50 um. The feeding net then carries only one more buffer input, and no
  wire of the chain is long enough to slow the edge. An early group gets
  delay buffers ahead of its clock pins.

Each version was run on run 9's placement, and the last on run 10's,
through the tree step alone (do-cts, 5 to 6 minutes at 4 or 8
threads). Figures are slow-corner estimates after the step:

.. list-table::
   :header-rows: 1

   * - version
     - placement
     - widest register from the mean (ps)
     - result
   * - run 9's step, distance bound on every move (60 um)
     - run 9
     - 53.9
     - did not converge, setup -36.9 ps after the step, repaired to +5.4
   * - slow pins fed from the net ahead of their leaf
     - run 9
     - 64.5
     - gated groups within 16 ps, free registers drift later each round
       as moves load the trunk nets
   * - late groups through a buffer at the earlier net's driver
     - run 9
     - 48.5
     - witness control registers find no earlier net (two moves a net)
   * - free registers in 20 um groups
     - run 9
     - 27.1
     - converged, but the SRAM buffers, hooked up after the step, then
       loaded one tree net and moved 24 registers by 35 ps
   * - SRAMs first, two a net
     - run 10
     - 47.7
     - u_output.skid_valid_q[1] finds no earlier net within 100 um, and
       a single buffer over 100 um gives 77 ps of clock-pin slew
   * - any free-running core_clk net a candidate, one buffer sized by
       its loads and distance
     - run 10
     - 51.7
     - a first try hung in its third round, because a moved buffer was
       hooked to a net that it fed itself and closed a loop; with that
       excluded, u_output.skid_valid_q[1] still finds no earlier net
   * - buffer chain, one stage per 50 um, 160 um reach
     - run 10
     - 19.9
     - converged in three rounds, free registers -6.0 to +10.7 ps,
       clock-pin slew at most 52.5 ps, setup +0.7 ps and hold +10.0 ps
       after repair (1,197 hold buffers)

Run 10's own tree step first ran with the fifth version and was stopped
in global route. The tree step's result of the last version, run on run
10's placement with the same inputs and thread count, was taken into run
10's results, and the flow went on from global route.

Input hold in the flow
----------------------

The flow's SDC (flow/top/flow.sdc) now repairs hold on wit_data and
scan_in as if they came 30 ps before sign-off's minimum input delay of
0, so that their hold buffers stand at the witness and ring registers
before routing. The functional SDC false-paths scan_in in func mode; the
flow's SDC sets skarn_flow_scan_hold, which keeps that false path to
setup, so that the first register of each chain is repaired at the shift
edge (the shift mode's own check). Sign-off and the hand-off SDCs never
set it, and sign-off's sdc, exceptions and constrained checks pass with
the changed file (21, 3 and 19 items on run 9's database). On run 9's
routed database, with a first margin of 25 ps, the flow's SDC read
-96.3 ps at scan_in[4] (sign-off read -71.2 ps in shift) and -20.5 ps
at wit_data[14] at SS (sign-off +4.5 ps), so both paths are now timed in
the flow with the margin on top. The margin was then set to 30 ps.

Global and detailed route
-------------------------

Global route ended with 0 overflow on every layer (17.4% of the capacity
used). The flow's repair on global-route parasitics left setup at
+0.3 ps (u_output.skid_valid_q[1]) and hold at +10.0 ps after 281 more
hold buffers, and detailed routing was started. The router ended with 0
violations after its third iteration (898 violations after the second),
in 73 minutes on 8 threads, and the flow's final report read +15.8 ps of
setup on its own SDC.

Sign-off of the routed database
-------------------------------

``make signoff`` (at d4c30ad) kept the tile and the top by their input
hashes and ran the sign-off command on the routed top. Every check that
had failed on run 9 passed: the macros check (the top now carries the
final tile abstract), clocks (port-register skew and clock-pin slew at
every corner), electrical (worst slew 0.317 ns at SS against 0.32) and
hold on wit_data and scan_in. The command reported the pending rows of
these checks with nothing failing under them. The one real miss was hold
into the write data and address pins of SRAMs 6 and 7, at FF on 60
endpoints and at TT on one:

.. code-block:: text

   fail hold/func/FF: -0.017684 ns (at least 0), u_table_load.write_data[18]$_DFF_P_/QN to u_sram6.ram/wd_in[18]; 60 of 12811 endpoints miss, by 0.2534 ns in all
   fail hold/func/TT: -0.000137 ns (at least 0), u_table_load.write_data[18]$_DFF_P_/QN to u_sram6.ram/wd_in[18]; 1 of 12811 endpoints miss

The clock step had hooked SRAMs 6 and 7 to clknet_0_core_clk_regs, whose
arrival lay 37 ps after their target, since no net near them was
earlier and still free under the limit of two SRAMs a net. Their inputs
then need about 100 ps of data delay at FF, and the flow's 10 ps of hold
margin on global-route parasitics was not enough after extraction. This
run was stopped before its drc check ended, because the database that
the Vt stage writes replaces it.

Vt stage
--------

The routed database is final once no wire changes, so the last hold
misses are fixed by a scripted stage that swaps cells between Vt
flavours of the same footprint (make top-eco-vt, flow/top/eco_vt.tcl,
FLOW_VARIANT vt). It reads the final database with the flow's extracted
parasitics at both corners and the functional SDC. Cells on hold paths
under +5 ps move to a slower flavour (SLVT to LVT, LVT to RVT) where
their setup slack is at least 20 ps, in rounds until none is left. An
SRAM whose inputs still miss then gets its own clock buffer in a faster
flavour, which its input setup can spare and its read paths gain from.
The flow's final report and GDS steps then take the result.

.. code-block:: text

   eco vt: before
   worst slack min -17.7
   eco vt: round 1, 132 cells to a slower Vt
   eco vt: round 2, 1 cells to a slower Vt
   eco vt: round 3, 0 cells to a slower Vt
   eco vt: 5 SRAM clock buffers to a faster Vt

Timed again in a session of its own, the Vt result has +2.7 ps of hold
(u_sram6.ram/wd_in[21]), and the flow's final report reads +15.9 ps of
setup. The stage's figures in the session that made the swaps are not
used, because that session reported -1,269 ps of setup after
swapMaster, which no fresh session reproduces. The first try read its
timing paths after timing queries had invalidated them, and crashed on
an assertion in OpenSTA. The stage takes about six minutes on 4 threads
and is part of make signoff, with a stamp of its own, so it is redone
when the top or the stage changes.

Sign-off of the Vt result (top_signoff_10)
------------------------------------------

``make signoff`` at 1a732a8 ran the Vt stage and then the sign-off
command on the Vt result. Every check of the layout passed; its levels
and record checks failed for reasons of order that runs/release_1.0.rst
gives, and the top's run was repeated alone with ``--record`` on the same
database. The figures of both runs are the same, but for the static
drop, which the run beside the tile's read without the tiles' power
(2.05% and 2.01%), since the tile's report was not yet written:

.. list-table::
   :header-rows: 1

   * - figure
     - top_signoff_9 (run 9)
     - top_signoff_10 (run 10 after the Vt stage)
   * - setup at SS, TT, FF
     - +17.3, +158.9, +229.7 ps
     - +2.2, +150.7, +231.0 ps (out_ready to the output register)
   * - hold at SS, TT, FF (both modes)
     - +1.8, -7.8, -16.7 ps func; -71.2 ps shift at SS
     - +21.1, +13.0, +2.7 ps
   * - port-register skew at SS, TT, FF
     - 52.1, 63.6, 69.8 ps
     - 19.4, 18.3, 18.1 ps, no port register over
   * - clock-pin slew at TT
     - 77.2 ps (26 pins over)
     - 55.9 ps (u_core_reset.sync_rst_n)
   * - signal slew at SS
     - 11 pins over, 403 ps worst
     - none over, 316.7 ps worst (wire19614/A)
   * - static drop VDD, VSS
     - 2.28%, 2.21%
     - 2.24%, 2.14% (tiles' power counted)
   * - DRC outside the stock classes
     - 0 (101,815 stock markers)
     - 0 (101,636 stock markers, 241 of 1,204 windows)
   * - insertion delay of core_clk at SS, TT, FF
     - 591.2, 441.5, 357.1 ps
     - 563.6, 421.1, 341.2 ps
   * - insertion delay of ring_clk at SS, TT, FF
     - 411.2, 310.7, 254.5 ps
     - 411.8, 307.8, 249.7 ps

Setup at SS is the thinnest figure of the release: +2.2 ps on out_ready
into the output register, which the select tree feeds. Hold at FF is
+2.7 ps into the write data of SRAM 6, on the SRAM's typical-only view.
