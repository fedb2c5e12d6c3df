Top clock of release 1.2 (top_cts_r12)
======================================

In release 1.1 the tree builder put the tiles' clock pins and the top's
clock gates on a macro tree and balanced the registers against the tiles'
239 ps of insertion with delay buffers. Its mean path at SS ran through
three repair buffers from the west port (116 ps), six delay buffers
(175 ps), the gate and three gated levels (152 ps), 556.1 ps in all
(measure_1.1).

Trials
------

Each trial ran the tree step of release 1.2's top configuration on release
1.1's placed top, with release 1.1's tile views unless said otherwise, and
read arrivals at SS midway between early and late on the placement
estimate, as the matching does.

.. list-table::
   :header-rows: 1

   * - trial
     - latest tile pin (ps)
     - target (ps)
     - top register mean (ps)
   * - tree builder for the top's registers, tiles held out, one spine with taps in the band's channels
     - 239
     - 389
     - 444 (tree builder alone)
   * - own branches under the gates, spines in both corridors
     - 239
     - 389
     - 403, the output buffer's groups 22 ps over
   * - the same with a middle level where trunks spread wider
     - 239
     - 389
     - 403
   * - gates and drivers at the centre of their branch
     - 239
     - 389
     - 389
   * - BUFx24 spine nodes, upper spine fed from the lower one
     - 248
     - 402
     - 399
   * - BUFx16f nodes, a root buffer at the port, upper spine from the west column
     - 227
     - 377
     - 379
   * - release 1.2's tile views (tile_r12_2, 148 ps in the tile)
     - 225
     - 373
     - 371

The tree builder alone, without the tiles, still put the top's registers
at 444 ps, because it balanced the gates' branches against a macro tree.
The output buffer's three gated groups of 1,024 registers stand along the
east edge, 271 um tall, and their trunks hung 115 to 157 ps behind a
driver at the gate, which the placer had put away from them. A middle
level alone did not help, because the long wire moved to the driver's
net. With the gate and its driver at the centre of the branch the long
wire is on a spine tap, and the output buffer no longer sets the target.

A spine stage of BUFx16f costs about 35 ps for 95 um on the top's M7
clock wire, and a BUFx24 was slower (43 ps), since its larger output
stage loads it. The port's own net cost 26 to 31 ps while it fed three
spines; a single root buffer beside the port and an upper spine that
starts halfway up the west column took 12 to 20 ps off the farthest tile
pin (u_tile7).

Pads
----

Pads are BUFx4f, about 14 ps each at SS. With one pad chain per sink,
the first full trial needed 305 sink pads and 82 tile pads. A delay block
after the top spine's root and pads shared at each tap took most of the
top's share, and free registers grouped within 150 um instead of 60 um
left two ring groups instead of twelve. On release 1.2's tile views the
tree step ends with 576 clock cells at the top (593 tree builder cells and
110 clock step cells in release 1.1), 388 hold buffers after its repair
(1,279 in release 1.1) and 26,798 cells in all (27,789).

Global route (top_grt_r12)
--------------------------

The tree step's result on release 1.2's tile views (release 1.1's
placement with release 1.2's grid) was taken into the flow's global
route. Its repair then met setup within its margin (-4.5 ps against the
10 ps margin at wit_ready) but started hold repair at -108.8 ps and
-96,301 ps of total slack on the output buffer's skid_second registers,
adding about 2 buffers an iteration, and the run was stopped.

The clock read on the global-route estimate explains it. The matching
uses the placement estimate of the clock wire (the platform's M7 values),
and on that estimate the late mean of the top's registers is 399.8 ps
with the three output buffer groups within 11.4 ps of each other. On the
global-route estimate the same tree reads 597.6 ps, and 562 ps with
release 1.1's layer values, and the output buffer's groups part by
23.3 ps (608.1, 616.5 and 631.4 ps). The long nets of the spines, taps
and branches are routed on every layer from M2 up, whose resistance is
up to three times M7's, while the tree builder's nets of release 1.1 were
short enough for the M7 estimate to hold within 9 ps of extraction.

.. list-table::
   :header-rows: 1

   * - estimate of the same tree, SS, late
     - top registers' mean (ps)
     - output buffer groups (ps)
   * - placement, M7 clock wire (the matching's)
     - 399.8
     - 395.1, 395.1, 406.5
   * - global route, release 1.2 layer values
     - 597.6
     - 608.1, 616.5, 631.4
   * - global route, release 1.1 layer values
     - 561.9
     - 567.7, 574.6, 588.1
   * - global route, clock nets held to M6 and M7
     - 529.6
     - 532.6, 538.4, 552.8

Stage by stage (top_grt_r12_stages)
-----------------------------------

The tree of top_grt_r12 was read stage by stage to u_tile7's core_clk pin
on both estimates, with the clock held to M6 and M7 (scripts in the build
folder, 8 threads). The spine buffers cost about 28 ps on both, and the
difference is in the wire: a 100 um spine net takes 6 to 11 ps on the
placement estimate and 20 to 39 ps on the global-route estimate, where it
runs on M6 with the fitted M6 values and some M7 jogs (lowerspine_core_clk_3
has 101 um on M6 and 84 um on M7 in its guides), and the input slews grow
from 36 ps to 67 to 121 ps.

.. list-table::
   :header-rows: 1

   * - SS, late (ps)
     - placement estimate
     - global-route estimate
   * - spine root out
     - 31.1
     - 31.5
   * - upperspine_core_clk_1 in
     - 80.9
     - 104.1
   * - upperspine_core_clk_4 out
     - 213.1
     - 293.7
   * - u_tile7 core_clk pin (one pad)
     - 246.2
     - 329.6
   * - u_tile0 core_clk pin (ten pads)
     - 238.0
     - 262.7

Wide clock nets (top_grt_r12_wide)
---------------------------------

M6 and M7 allow widths of 0.032 and 0.16 um. With a rule of 0.16 um width
and 0.072 um spacing on M6 and M7 on the 27 spine nets, the global-route
estimate put u_tile7's pin at 250.4 ps (329.6) and u_tile3's at 252.6 ps
(319.9): a 100 um spine stage fell from about 55 to 37 ps. The global route
took about 12 minutes instead of 1.5. With the rule on all 74 clock nets
of at least 30 um and at most 16 sinks (spines, taps, branch drivers and
trunks), the global route was still in its congestion iterations after
35 minutes on 6 threads and had dropped the rule on lowerspine_core_clk_1
and two trunk nets of the output buffer (GRT-0273). It was stopped, and
the build does not use wide nets: the corridor under the band and the
east edge, where the output buffer's trunks run beside out_data, have no
room for them as placed.

Matching on global route (top_cts_r12_grt)
------------------------------------------

The clock step now matches on a global route of the whole design with the
clock held to M6 and M7, in two rounds. Each round routes, reads every tile
pin and top sink on that estimate, and then inserts the pads on the
placement estimate, because the routed estimate has no parasitics for the
new nets (EST-0104). A top branch that cannot reach the target raises it,
and the tile pins with it. Both runs below start from release 1.1's
placement with release 1.2's grid and abstracts (make r12-top-seed), and
a global route took about 3 minutes.

In the first run the top spine's taps stood at the centres of their sinks.
The output buffer's second gate then set the target, 90.8 ps above the
latest tile pin plus the tile's insertion. Read stage by stage on the
global-route estimate, its path ran along the top spine at 85 to 90 ps a
stage, with nets of 175 to 221 um and slews of 145 to 171 ps, because the
runs to the taps hung on the spine's own nets:

.. list-table::
   :header-rows: 1

   * - output buffer, second gate, SS late (ps)
     - in
     - out
   * - topspine_core_clk_2 (net 221 um before it)
     - 162.7
     - 199.9
   * - topspine_core_clk_4
     - 335.2
     - 369.9
   * - toptap_core_clk_5
     - 391.3
     - 423.2
   * - gate, driver, middle trunk, trunk, leaf
     - 432.7
     - 585.6
   * - register (skid_second_q[0])
     - 588.9
     -

In the second run each tap stands beside its spine node and drives the run
to its sinks itself. The raise fell to 0.5 ps.

.. list-table::
   :header-rows: 1

   * - global-route estimate, SS (ps)
     - taps at their sinks
     - taps at the spine
   * - core_clk target raised by
     - 90.8
     - 0.5
   * - core_clk target
     - 542.3
     - 451.8
   * - core_clk register mean after two rounds
     - 551.0
     - 448.1
   * - core_clk tile pins after two rounds
     - 369.8 to 397.3
     - 274.1 to 301.9
   * - ring_clk target
     - 417.7
     - 412.6
   * - ring_clk register mean after two rounds
     - 387.6
     - 407.4
   * - core_clk pads (at tile pins)
     - 227 (106)
     - 164 (56)
   * - ring_clk pads
     - 74
     - 68

The second run ends the tree step with 232 pads, and its setup repair
(placement estimate) left -0.14 ps at u_output.out_data[59]. The core_clk
target of 451.8 ps on this estimate is above the 400 ps of release 1.2,
because the tile spines reach the farthest tile pins at about 303 ps and
the tile adds 148 ps.

Global route of the build (top_grt_r12_b)
-----------------------------------------

The flow's global-route stage took the tree step of top_cts_r12_grt_b
(make r12-top-final) with 0 overflow (M7 2.6% used, M6 28.5%). Its repair
added 348 buffers for slew and capacitance and 714 for hold, against 401
hold endpoints at -44.7 ps (u_witness.head_data[26], from the wit_data
ports), and ended at -1.71 ps setup and +10.0 ps hold with the 10 ps
margin. A fresh global route of that database, read late at SS (midway
is about 5% less):

.. list-table::
   :header-rows: 1

   * - late, SS (ps)
     - mean
     - range
   * - core_clk, top registers (4,414)
     - 482.1
     - 272.8 to 525.7
   * - core_clk, output buffer groups (3 x 1,024)
     - 480.5 to 481.8
     -
   * - core_clk, tile pins
     -
     - 324.8 to 347.6
   * - ring_clk, top registers (155)
     - 430.2
     - 272.8 to 449.8
   * - ring_clk, tile pins
     -
     - 272.8 to 285.3

The tile pins, matched within 28 ps in the tree step, part by 23 ps here,
since each global route lays the long nets a little differently.

Routed top (top_route_r12_b)
----------------------------

Detailed routing of top_grt_r12_b ended with 0 violations in 30 minutes
on 8 threads, and the flow's final report gives +28.1 ps of setup slack.
The routed clock paths from the ports to the tile pins
(runs/skarn_mle_1.2_tile_clocks.png) leave the corridors under and over
the band and run over the SRAMs for much of their length, up to about
100 um away from the straight spine, because M6 in the corridors is taken
by the tile buses (runs/skarn_mle_1.2_floorplan.png, M6 in blue). That
detour is the wire that puts the farthest tile pins near 300 ps.

Extracted (top_flat_r12)
------------------------

``make clock-stages`` read the routed top after its Vt stage and the routed
tile flat, with both levels' extracted parasitics, at SS in the functional
mode (MEASURE_OUT=build/r12/measure, the release 1.2 databases as TOP_FINAL,
TILE_FINAL and TILE_VIEWS). Arrivals are midway between early and late:

.. list-table::
   :header-rows: 1

   * - group
     - registers
     - mean (ps)
     - range (ps)
   * - core_clk, top
     - 4,388
     - 421.3
     - 398.0 to 442.3
   * - core_clk, SRAMs
     - 10
     - 378.9
     - 370.3 to 391.4
   * - core_clk, tiles (means)
     - 2,660 each
     - 408.3 (u_tile7) to 436.4 (u_tile0)
     - 376.6 to 456.0
   * - ring_clk, top
     - 139
     - 367.1
     - 343.0 to 376.9
   * - ring_clk, tiles (means)
     - 277 each
     - 372.8 (u_tile6) to 392.2 (u_tile1)
     - 365.2 to 397.7

Against release 1.1 (measure_1.1) the top's core_clk mean fell from 556.1
to 421.3 ps and ring_clk's from 397.9 to 367.1 ps, and each tile's mean
lies within -13.0 and +15.1 ps of the top's (-44.6 to +41.0 ps). Extraction
reads the tree about 35 ps earlier than the global-route estimate that it
was matched on (448 ps), and evenly enough that the matching held.

The path to u_tile7's bank 1 reaches the tile's clock pin at 290.7 ps
late: five spine stages of 50 to 57 ps each, of which 20 to 27 ps is wire
into the next node with slews of 65 to 83 ps, and the driver beside the
pin (15.8 ps). The tile then adds 151 ps. The top's register nearest the
mean (u_output.skid_second_q[730]) is reached through the top spine, its
tap beside node 4, the gate and four levels of its branch, 138.7 ps of it
in wire. To reach 400 ps, about 21 ps must come off, most simply from the
spines' wire, for example by giving them room on M6 in the corridors.

Open
----

The design of the spines and branches stands, but its matching must use
delays that routing will give. Holding the clock nets to M6 and M7 took 68 ps
off on the global-route estimate, whose M6 and M7 resistances are 1.3
times the extracted ones, so it is not enough alone. The next top build
must keep the clock's long nets on M6 and M7 (set after the flow's
fastroute.tcl, which sets the range again), and match the taps on a
global-route estimate or on extraction instead of the placement estimate,
for example by a matching step after global route that moves pads.
Until then the top's insertion and the unit's power are not measured, and
no release 1.2 top has been routed.

Wide spine nets in the build (top_cts_r12_wide)
-----------------------------------------------

The detour of the spines' routes over the SRAM band is wire resistance
that the corridors' M6 could not spare width for at the default rule. The
tree step now gives the 27 spine nets (the root, lower, upper and top
spines of both clocks, but not taps, branches, trunks or pads) a rule of
0.16 um width and the layers' wide-wire spacing of 0.072 um on M6 and M7
(TOP_SPINE_NDR_* in flow/r12/top/config.mk). Built from the same seed
placement on 8 threads:

- First try (stopped): a pad buffer's new net takes the rule of the net
  that it splits, so the 101 pads of the first round were on the wide rule
  too, and in the second round's global route the router dropped the rule
  on 26 nets, mostly spines, to relieve congestion (GRT-0273), and the
  route ran past 20 minutes. The tree step now takes the rule off every
  non-spine net after each round's pads.
- Second try: the router dropped the rule on spineroot_ring_clk (first
  round) and on lowerspine_core_clk_1 and upperspine_core_clk_3 (second
  round); 24 of the 27 spine nets keep it. The tree step took 27 min. The
  global-route stage routed the design with 0 overflow in 26 min (M6 28.0%,
  M7 2.2%; it dropped the rule on upperspine_ring_clk_3), but its repair's
  detailed placement could not place the wire buffer wire909 within its
  default reach of 500 sites and 100 rows, about 27 um (DPL-0036).
- Third try, of the global-route stage alone from the tree step's
  database: a hook that widened the reach of the stage's detailed
  placement (150 um) did not take effect, because the failing placement
  is the one that the repair runs inside repair_design, not the stage's
  own command, and the stage failed the same way on wire909 after 34 min
  of global route (0 overflow). The hook was removed. A session that
  stops inside repair_design and prints wire909's place, net and the
  macro or blockage around it found it (build folder diag_dpl, the same
  global route and repair_design in one session): wire909 is a BUFx12f
  that repair_design put at (201.15, 270.54) um on net1679, between
  wire910 at (117.1, 193.1) and place16149 at (215.8, 184.4), about 80 um
  above both ends, at the die's north edge, inside no macro or placement
  blockage. The buffer follows the net's global route, which runs up to
  the north edge, far from any free site. The top with wide spines is
  not routed; the next step is to keep that net's route (or repair's
  buffers) near its pins.

On the global-route estimate at SS, midway:

.. list-table::
   :header-rows: 1

   * - tree step
     - default rule (top_cts_r12_grt_b)
     - wide spines
   * - core_clk tile pins, first round
     - not recorded
     - 89.0 to 214.5 ps
   * - core_clk tile pins after two rounds
     - 274.1 to 301.9 ps
     - 214.5 to 233.7 ps
   * - core_clk target (raised for the output buffer's second gate)
     - 451.8 ps (0.5)
     - 379.0 ps (16.5)
   * - core_clk register mean after two rounds
     - 448.1 ps
     - 376.9 ps
   * - ring_clk target (raised)
     - 412.6 ps
     - 352.8 ps (17.6)
   * - ring_clk register mean after two rounds
     - 407.4 ps
     - 353.3 ps
   * - pads, first and second round
     - 232 in all
     - 159 and 11

The farthest tile pins now come about 70 ps earlier, and the top's own
branch to the output buffer's second gate sets the target by 16.5 ps.

The wide rule's spacing (top_grt_r12_ndr)
-----------------------------------------

The congestion reports of the 34-minute global route (congestion-5 to
congestion-25) name the spine nets at the gcells along the macros' edges:
above the lower tiles (y 76.4 um, 85 gcells on topspine_ring_clk_1),
at the SRAMs' lower edge (y 92.9 to 96.3 um) and in the upper corridor
(y 184.7 um), each with a capacity of 14 to 24 tracks and a usage of 300.
The router charged the wide nets far beyond their width there, and took
all 30 extra rounds to clear it by moving signal nets. The same global
route was run alone from the tree step's database (top_cts_r12_wide),
with the spine rule changed in the session (3 threads beside other runs):

.. list-table::
   :header-rows: 1

   * - spine rule on M6 and M7
     - extra rounds
     - global route
     - wire length
     - nets routed through the strips beyond the tiles' outer edges
   * - 0.16 um wide, 0.072 um spacing (the build)
     - 30
     - 34 min
     - 876,847 um
     - not written
   * - 0.16 um wide, 0.032 um spacing
     - 6
     - 4.2 min
     - 875,159 um
     - 28
   * - 0.096 um wide, 0.032 um spacing
     - 6
     - 4.1 min
     - 875,159 um (the same guides)
     - 28
   * - no rule
     - 4
     - 2.8 min
     - 865,339 um
     - 9

The router's reservation follows the rule's spacing, not its width: 0.096
and 0.16 um gave the same guides. The detailed router applies the layer's
wide-wire spacing (0.072 um for any width above 0.033 um, from the
technology's spacing table) whatever the rule says, so the rule now keeps
the default spacing of 0.032 um and its width of 0.16 um
(flow/r12/top/config.mk). The strips above and below the tile rows hold
no row, so a repeater on a route there cannot be placed; the stage's
repair then meets such a net only where its route also runs far from the
rows.

The global-route stage of the flow (repair, timing repair and power
recovery) was then run from the same tree-step database with the rule's
spacing set to 0.032 um in the database (top_grt_r12_e16): global route
took 3.5 min and repair_design passed its own placements, inserting 557
buffers in 387 nets, and timing repair ended at 0 ps WNS on the
estimate. The flow's power recovery step then stopped the stage: it
prints the design's power with report_power, which needs a scene when both
corners are loaded (STA-0103). A hook before the stage
(flow/r12/top/grt_pre.tcl) now replaces that step with the same
repair_timing -recover_power call, without the power report. A second
copy with the strips closed to routing (region adjustment 1.0 on M2 to
M7) ran beside it as a fallback and was stopped once the first had
passed repair.

Power recovery (top_grt_r12_recover). The stage built from the new tree
step with the hook routed with 0 overflow in 5.5 min, repair_design
inserted 740 buffers in 514 nets and timing repair reached 0 ps WNS on
the estimate (12 buffers, 457 resizes, 396 of them Vt). The recovery then
ran for 50 minutes and resized 8,591 cells for 0.1% less area, its slack
column reading -0.971 ns from its 10,900th iteration on, and had not
ended; it was stopped. Its saving is bounded by that area and by
leakage, which is under 1% of the unit's power, so the power recovery is
set off (RECOVER_POWER = 0) and the hook is removed. The same stage
without it (top_grt_r12_nr) took 33 min to its database.

The tree step was then built again with the committed rule
(top_cts_r12_wide_b, 8 min on 8 threads against 27): all 27 spine nets
keep the rule (no GRT-0273), core_clk is matched to 387.4 ps (raised by
15.0 ps for the output buffer's second gate; register mean 391.0 ps after
two rounds) and ring_clk to 353.0 ps (mean 350.6 ps) on the global-route
estimate, tile pins 228.2 to 242.2 ps (core_clk) and 190.1 to 213.2 ps
(ring_clk), with 123 and 12 pads.
