Tile: ECO on the routed tile, and views without port drivers
============================================================

tile_run7 reached GDS with no overflow and no DRC marker, but missed on
one command select net, one reset select net and one operand input.
The fix is an ECO stage on its final database (``make tile-eco``, run
by ``make tile-final``), so that the flow itself stays as it was. The
same run record covers the tile's timing views, which are now written
from an SDC without ``set_driving_cell``.

Views
-----

``write_timing_model`` sets the port delays, loads and derates aside
while it builds the model, but it keeps the driving cells. The flow's
SDC puts a BUFx4 on every input, the clocks included, so the delay of
that buffer into the clock root was counted into every clock-to-output
arc and every setup and hold constraint. A top timed on such a view
reads hold on the tile's outputs about 24 ps better than it is.

``make tile-views`` now removes ``set_driving_cell`` from the SDC of the
view's stage and writes each corner's Liberty and the LEF in an
OpenROAD session of its own (flow/tile/views.tcl), with the library
named skarn_tile_<corner>. The stage's SDC is used rather than the
functional one because the flow leaves scan_en free, and a view made
with scan_en held at 0 would have no arcs at scan_in and scan_en for the
top's shift mode. The first three columns below are from tile_run7's
final database, the last from the ECO's.

.. list-table::
   :header-rows: 1

   * - arc (1.44 fF load)
     - corner
     - with driving cells (ps)
     - without (ps)
     - after the ECO (ps)
   * - core_clk to result_data[0]
     - slow
     - 370.2
     - 346.2
     - 343.9
   * - core_clk to result_data[0]
     - fast
     - 203.9
     - 194.4
     - 193.4
   * - ring_clk to ring_out[0]
     - slow
     - 294.0
     - 267.0
     - 267.3
   * - hold of factor_data[107]
     - fast
     - 105.2
     - 98.7
     - 97.2
   * - setup of cmd_op[2]
     - slow
     - 145.3
     - 160.5
     - 131.3

Over the 150 clock-to-output arcs the change is -24.4 ps at the slow
corner and -9.5 ps at the fast one. The fast view's clock-to-output arcs
lie between 174 and 197 ps and the slow view's between 307 and 356 ps,
so no view carries another corner's clock arrival. The LEF written from
the ECO database is identical to tile_run7's, and the 483 pin shapes of
the two databases are equal.

Misses of tile_run7
-------------------

The flow's final report and sign-off's timing read::

   wns max -14.22 / tns max -60.35          (flow, 8 endpoints)
   setup/func/SS: -0.013483 ns, cmd_op[2] to operand_b_q[30]$_DFF_P_/D
   hold/func/FF: -0.000909 ns, factor_data[107] to operand_a_q[107]$_DFF_P_/D
   slew/func/FF: 10 pins over; worst _24005_/B 0.3289 ns (at most 0.32)

The setup path runs from cmd_op[2] through the port buffer and an AND2
into one BUFx6f, which drives the B pin of 57 OA211 operand multiplexers
along the north edge. The driver stands at x = 52.6 um and the loads
from x = 6.6 to 41.0 um::

    57   39.8   67.8   31.8  977.7 v place1557/Y (BUFx6f_ASAP7_75t_L)
               178.1   56.7 1034.4 v _23270_/B (OA211x2_ASAP7_75t_R)
     1    1.2   27.8  113.7 1148.1 v _23270_/Y (OA211x2_ASAP7_75t_R)

The wire alone takes 57 ps, and the 178 ps slew it leaves doubles the
delay of the RVT multiplexers, while the SLVT ones on the same net kept
positive slack. The operand registers are clocked 47 ps before the
mean arrival that the port delays count from, which leaves the path
little room.

The slew misses are on the select of the 61 base register
multiplexers, which core_rst_n drives through one BUFx10 at x = 56 um
across 41 um of wire. The slew at the far loads is 329 ps at both
corners, so only the fast corner's 320 ps limit is broken.

factor_data[107] is a port buffer and the operand multiplexer into the
operand register. The factor paths have only about 25 ps between their
setup and hold slack, since the 820 ps budget is spent against the
slow corner. A hold buffer costs 21 ps of setup, which this path
(18.3 ps) does not have.

ECO
---

flow/tile/eco.tcl reads tile_run7's final database with the slow and
fast Liberty and the extracted parasitics at both corners. It finds its
targets from the timing and not by name:

- every net with 32 or more loads on a failing setup path, and every net
  with a slew miss, is split into groups of at most 20 loads along its
  longer side, each driven by a BUFx4f (SLVT) at the group's centroid.
  The command select got 3 groups and the reset select 4;
- the cells of failing setup paths go to SLVT where their hold slack
  stays above 30 ps (the port buffer, the AND2 and the BUFx6f);
- the port buffer of each port path under the 10 ps hold margin goes to
  RVT where its setup slack is above 20 ps. RVT is slower than LVT by a
  larger share at the fast corner. On factor_data[107] the swap gave
  +2.1 ps of hold, and the endpoint's setup slack went from 18.3 to
  17.5 ps. 105 buffers were changed;
- port paths still under the hold margin get a BUFx2 where 30 ps of
  setup remain (``buffer_port_hold``). None qualified.

New cells are placed with every other cell locked, the incremental
global route updates the guides, and then detailed routing, fill and
the global connection follow. The flow's own final report and GDS
steps take the result as the eco variant.

The first run (eco1) removed only the wires of the two split nets. Its
detailed routing stopped in the second iteration on a pin that the ECO
had not touched::

   [ERROR DRT-1231] Pin ring.coefficient\[122\]$_DFF_P_/SI does not have access point

The swapped and added cells give their neighbours new pin access, which
no longer matches the wires left in place. The second run (eco2)
removes every signal and clock wire and routes the tile again along the
kept guides. It ended with no violation after 52 minutes on 4 threads::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - tile_run7
     - tile_eco2
   * - WNS, flow final report (ps)
     - -14.2
     - +10.7
   * - TNS (ps)
     - -60.4
     - 0
   * - hold, flow final report (ps)
     - -1.2
     - +0.4
   * - slew, capacitance and fanout misses (flow)
     - 0
     - 0
   * - detailed routing violations
     - 0
     - 0
   * - cells added
     -
     - 7
   * - cell area with taps (um2), utilization
     - 3,372, 54.4%
     - 3,373, 54.4%
   * - SLVT share
     - 25.1%
     - 25.2%
   * - slice registers within two rows
     - 2,387 of 2,387
     - 2,387 of 2,387
   * - scan shift
     - 5 of 5 chains
     - 5 of 5 chains

The flow's final report reads the extracted parasitics once for both
corners. Sign-off's own figures for tile_eco2 are in the sign-off
record of the tile.

Clock insertion on the final layout, as the mean over the registers of
each clock from the extracted parasitics with one corner loaded:

.. list-table::
   :header-rows: 1

   * - clock
     - SS mean (min to max) (ps)
     - FF mean (min to max) (ps)
   * - core_clk
     - 241.1 (205.3 to 274.7)
     - 137.7 (120.0 to 159.8)
   * - ring_clk
     - 193.3 (173.3 to 213.4)
     - 110.0 (99.7 to 121.4)

The minimum and maximum include the clock gates' own sinks.

Not checked
-----------

The flow's hold figure is +0.4 ps, so the hold margin of 10 ps that the
flow keeps for flat timing at the top is not met on the factor paths,
and cannot be with a buffer while their budget stays at 820 ps. The
incremental global route of the ECO printed no overflow figure of its
own, so the overflow is taken from detailed routing, which ended
clean. The top has not been timed on the new views.
