Skarn-MLE integration
=====================

``skarn_mle`` is placed in the sumcheck cluster as one hard macro. It is
built on ASAP7 by the flow in this repository, with eight ``skarn_tile``
macros and ten fakeram_256x128 SRAMs inside it. The witness source
faces its west edge and the sumcheck unit abuts its east edge. Port
functions and protocols are specified in doc/interface.rst.

This manual describes release 1.1. It is release 1.0 (the tile after its
hold stage and top run 12 after its Vt stage) with a clock buffer beside
each of the 16 tile clock pins, added by ECO on release 1.0's routed top
(runs/top_eco_clock.rst). No port, pin, outline, logic function or
placed cell of release 1.0 changed. Release 1.1 was built by ``make
signoff`` in a fresh clone of the release commit, e564cd2, with the
build stages of release 1.0 and the ECO stage kept from the build cache
by content hash, and ``make handoff`` wrote its views into
build/handoff/skarn_mle-1.1 (runs/release_1.1.rst). Both levels are
signed off (tile_signoff_11 at skarn_tile and eco_signoff_4 at the ECO's
configuration skarn_mle-eco, whose figures equal those of the first
release run, tile_signoff_9 and eco_signoff_2).

The RTL on main mends faults of both levels at the assertion of either
reset (runs/top_reset.rst). The Resets section and the reset rows of
doc/interface.rst describe the mended RTL. Its layout is not signed off
yet, so the pins, figures, views and chain lengths in this manual remain
those of release 1.1.

Outline and layers
------------------

The outline is 420.336 x 271.080 um with its origin at the lower left
corner. It follows from the tile and SRAM outlines (flow/top/geometry.tcl)
and never grows. The block routes signals on M1 to M7 and its supply mesh
on M8 and M9. The abstract LEF obstructs M1 to M8 over the whole outline,
and on M9 it holds only the supply straps, which are the VDD and VSS pins.
Cluster routing must therefore go around the block below M9.

Pins
----

Every signal pin is on M4, 0.240 um long and 0.024 um wide, centred on
an M4 track (0.048 um pitch, 0.012 um offset) at the die edge. Each edge
is listed from south to north, and each bus runs in bit order with bit 0
southmost. The delays are those outside the block, in the functional mode
unless the row says otherwise, and count from the mean clock arrival at
the block's registers (see Clocking). Inputs are driven by
BUFx4_ASAP7_75t_R in the constraints. scripts/check_lef_pins.py holds the
delivered LEF to this table and to the RTL port list.

.. list-table::
   :header-rows: 1

   * - edge
     - ports, south to north
     - direction
     - layer
     - y (um)
     - pitch (um)
     - clock
     - delay outside (ps)
     - load (fF)
   * - west
     - scan_in[38:0]
     - input
     - M4
     - 4.284 to 38.940
     - 0.912
     - ring_clk for chains 4, 37 and 38, core_clk for the rest
     - 3,000 in shift mode, unused in func
     -
   * - west
     - scan_out[38:0]
     - output
     - M4
     - 39.852 to 74.508
     - 0.912
     - as scan_in
     - 3,000 in shift mode, unused in func
     - 4
   * - west
     - core_rst_n
     - input
     - M4
     - 76.716
     -
     - none
     - asynchronous (see Resets)
     -
   * - west
     - ring_rst_n
     - input
     - M4
     - 78.396
     -
     - none
     - asynchronous (see Resets)
     -
   * - west
     - scan_en
     - input
     - M4
     - 80.076
     -
     - none
     - static, low in func and high in shift
     -
   * - west
     - ring_clk
     - input
     - M4
     - 81.756
     -
     - ring_clk
     - clock
     -
   * - west
     - core_clk
     - input
     - M4
     - 83.436
     -
     - core_clk
     - clock
     -
   * - west
     - wit_valid
     - input
     - M4
     - 85.116
     -
     - core_clk
     - 450
     -
   * - west
     - wit_data[63:0]
     - input
     - M4
     - 86.796 to 192.636
     - 1.680
     - core_clk
     - 450
     -
   * - west
     - wit_ready
     - output
     - M4
     - 194.316
     -
     - core_clk
     - 450
     - 10
   * - west
     - ring_in[15:0]
     - input
     - M4
     - 195.948 to 230.508
     - 2.304
     - ring_clk
     - 2,500
     -
   * - west
     - ring_out[15:0]
     - output
     - M4
     - 232.812 to 267.372
     - 2.304
     - ring_clk
     - 2,500
     - 4
   * - east
     - out_data[511:0]
     - output
     - M4
     - 5.916 to 128.556
     - 0.240
     - core_clk
     - 400
     - 4
   * - east
     - out_valid
     - output
     - M4
     - 134.556
     -
     - core_clk
     - 400
     - 4
   * - east
     - out_ready
     - input
     - M4
     - 136.524
     -
     - core_clk
     - 400
     -
   * - east
     - out_data[1023:512]
     - output
     - M4
     - 142.476 to 265.116
     - 0.240
     - core_clk
     - 400
     - 4

The west pins are spread over three groups that face the lower tile row,
the central band and the upper tile row. Lanes 0 to 3 of out_data (bits
511:0) come from the lower tile row and lanes 4 to 7 from the upper row,
so the sumcheck unit must take the bus in the same bit order to avoid
crossing it over the edge.

wit_ready, out_valid, out_data and ring_out are driven from registers,
and no combinational path runs from an input port to an output port.
Hold is checked with a minimum delay of 0 on every clocked port. In
shift mode every data port is given 3,000 ps outside at 100 MHz. Any
slack on a path through an SRAM is an estimate (see SRAM views).

Clocking
--------

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
   * - core_clk
     - 1.0 GHz
     - 100 MHz
   * - ring_clk
     - 200 MHz
     - 100 MHz

The clock pins are core_clk and ring_clk on the west edge, at y 83.436
and 81.756 um. The two clocks are asynchronous, and every crossing
between them is synchronized inside the block. The cluster must not balance them against
each other.

Port delays count from the mean clock arrival at the block's own
registers, not from the clock pins. The cluster tree must therefore clock
core_clk and ring_clk early by the block's insertion delay, so that the
block's registers are clocked with the cluster's. The insertion delay is
the mean over the top's registers of the clock arrival, midway between
early and late, with 5% OCV derate, as the sign-off run of release 1.1
measured it (eco_signoff_2, repeated by eco_signoff_4), one corner at a
time.

.. list-table::
   :header-rows: 1

   * - clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - core_clk, both modes
     - 556.1
     - 416.5
     - 338.0
   * - ring_clk, both modes
     - 397.9
     - 299.4
     - 243.8

Inside the block the same rule holds for the tiles. The top tree clocks
each tile's clock pin, through a buffer of its own beside the pin, early
by the tile's own insertion delay, so that a tile's registers are
clocked close to the top's. Timed flat on release 1.1's final databases
(flat_rel11_fix), the mean clock arrival at each tile's registers lies
528.5 to 579.5 ps after the core_clk port at SS, and single tile registers
511.5 to 597.1 ps, against a mean of 556.1 ps for the top's registers.

.. list-table::
   :header-rows: 1

   * - tile clock
     - insertion at SS (ps)
     - insertion at TT (ps)
     - insertion at FF (ps)
   * - core_clk
     - 239.2
     - 173.7
     - 137.0
   * - ring_clk
     - 191.7
     - 138.4
     - 109.0

These are the mean register arrivals of the tile after its hold stage
(tile_signoff_7e, the same as in tile_signoff_6).

Delivered constraints
~~~~~~~~~~~~~~~~~~~~~

The sign-off constraints are constraints/skarn_mle/func.sdc and
shift.sdc. They take each port delay from the register whose clock
arrival is nearest the mean (``at_mean_arrival`` of the sign-off
command), which needs the command's own Tcl and the routed layout. The
hand-off SDCs stand alone. scripts/handoff_sdc.tcl reads the sign-off
SDC of one mode on the final database with the SPEF and one corner
loaded, writes the constraints back with ``write_sdc`` and replaces each
reference register by its clock arrival at that corner. A maximum delay
takes the late arrival and a minimum delay the early one, because OpenSTA
times a delay with a reference pin from the arrival at that pin on the
same side. The arrival is added to an input delay and subtracted from an
output delay. For example, wit_data has a maximum input delay of
450 + 593.5 = 1,043.5 ps from the core_clk port at SS.

The resulting delays count from the clock ports, so the files hold only
with propagated clocks on the delivered netlist and SPEF of the same run.
Each corner has its own file because the arrivals differ, and the
reference register is chosen again at each corner. Its arrivals in the
hand-off of release 1.1 are:

.. list-table::
   :header-rows: 1

   * - mode, clock
     - SS late, early (ps)
     - TT late, early (ps)
     - FF late, early (ps)
   * - func, core_clk
     - 593.5, 518.7
     - 443.0, 390.1
     - 359.9, 316.1
   * - func, ring_clk
     - 426.0, 377.7
     - 320.1, 284.2
     - 260.2, 231.3
   * - shift, core_clk
     - 617.3, 545.6
     - 464.4, 411.1
     - 378.7, 335.6
   * - shift, ring_clk
     - 426.0, 377.7
     - 320.1, 284.2
     - 260.2, 231.3

Timed with the sign-off SDC and with the delivered SDC in separate
sessions on the same database, every port's setup and hold slack agrees
within 0.001 ps in both modes at all three corners (runs/handoff_views.rst).

Resets
------

core_rst_n and ring_rst_n are active low and asynchronous. Each must be
held low for at least eight ring_clk cycles (40 ns) with both clocks
running. They may be asserted alone or together and need no relation to
either clock. Inside the block each passes through a two-stage reset
synchronizer, core_rst_n also through a two-stage synchronizer on
ring_clk, and the port wire is bounded to one core cycle with no hold
check.

wit_ready and out_valid fall when core_rst_n falls, through the clear of
the core reset synchronizer and a gate behind their registers, and not
at a core_clk edge. That path is not timed against the port budgets, so the
witness source and the output sink must be reset with the block or treat
that fall as asynchronous.

Scan and shift mode
-------------------

The block has 39 scan chains, listed in doc/interface.rst. With scan_en
high both clocks run at 100 MHz and every chain shifts one bit a cycle.
Synchronizer first stages and reset synchronizers are not on any chain.
In functional mode scan_en must be held low, and scan_in and scan_out
are unused.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops in each
   * - 0 to 3
     - core_clk
     - 1,095 or 1,096
   * - 4
     - ring_clk
     - 133
   * - 5 to 36
     - core_clk
     - 664 or 665
   * - 37 and 38
     - ring_clk
     - 1,096

The lengths are those of the delivered netlists, 27,964 flops in all, as
``python3 scripts/handoff_chains.py check`` reports them from the chain
file (see Scan chain file). A full load of the longest chain takes 1,096
shift cycles, 11.0 us at 100 MHz.

Scan chain file
~~~~~~~~~~~~~~~

skarn_mle_scan_chains.txt gives the order of every chain in the
delivered netlists. Each chain starts with a line such as::

   chain 37 scan_in[37] scan_out[37] clock ring_clk length 1096 inversion 0 through u_tile0 chain 4, u_tile1 chain 4, u_tile2 chain 4, u_tile3 chain 4

followed by one line for each flop from scan_in to scan_out, with its
position, its instance path and whether its SI pin sees the scan_in value
inverted (1) or not (0)::

   0 u_tile0/ring.coefficient_assembly_q[3]$_DFF_P_ 0

The inversion on the chain line is that of scan_out against scan_in.
Flops inside a tile are named by the tile instance and the tile's own
instance name. ``make handoff`` traces every chain in the delivered
netlists from scan_out back to scan_in, through buffers, inverters, the
flops' SI pins and the tiles' scan pins, finds each flop's clock port
through the clock tree, and fails unless the order and inversions agree
with the stitch lists that the scan steps of both levels wrote (the top's
scan_chains.txt and the tile's).

Configuration ring
------------------

Each unit has a ring of its own. ring_in is driven by the host, the
ring passes through the eight tiles and the top node, and ring_out
returns to the host. ring_out is driven from a register.

Power
-----

The supply pins are VDD and VSS on M9. The top grid is a mesh of 1.6 um
straps at a 21.6 um pitch on M8 and M9, with M7 straps beneath it that
join the tiles' M6 supply pins. M8 carries only the mesh. On M9 each
rail has 20 straps that run the full height of the block, each VDD strap
3.2 um east of a VSS strap, and every strap is a pin shape of its rail.

The block is fed at bump sites on the M9 straps, on a staggered
43.2 um grid of ten columns and six rows on each rail:

.. list-table::
   :header-rows: 1

   * - rail
     - x (um)
     - y (um)
   * - VDD
     - 29.88 + 43.2 i, i from 0 to 9
     - 29.34 + 43.2 j, j from 0 to 5
   * - VSS
     - 5.08 + 43.2 i, i from 0 to 9
     - 26.14 + 43.2 j, j from 0 to 5

The outer VDD column lies on the strap at the east edge (x 418.68 um)
and the outer VSS column on the strap at the west edge (x 5.08 um). The
sign-off configuration (signoff/skarn_mle.toml, power.sources) lists the
same sites. With nine columns a rail the east edge was 44 um from a VDD
bump and VDD dropped 2.21% there, with the tiles' power not yet counted.
The cluster's bump map or its own grid must feed the straps at least as
densely near both edges.

The static drop is held to 3% per rail, shared as 0.5% in the tiles and
2.5% in the top, because the drops of the two levels add at a tile cell.
Each SRAM is assumed to draw 3 mW (30 mW in all).

.. list-table::
   :header-rows: 1

   * - rail
     - tile (%)
     - top, tiles' power counted (%)
     - sum (%)
   * - VDD
     - 0.33
     - 2.20
     - 2.53
   * - VSS
     - 0.30
     - 2.08
     - 2.38

The tile figures are from tile_signoff_9 and the top figures from
eco_signoff_2 (make ir-sum in release 1.1's first make signoff); the
release run at e564cd2 (tile_signoff_11, eco_signoff_4) gives the same
figures. The drop
around the SRAMs is an estimate.

SRAM views
----------

The SRAMs are the platform's fakeram_256x128. Its LEF is an abstract
with pins on M4 that obstructs M1 to M4, and its Liberty view has only a
typical corner. The constraints derate that view by 10% early and late at
every corner. The platform has no layout for it, so the fakeram_256x128
cell in skarn_mle.gds holds no shapes and only marks the ten placements.
The layout must be completed with a real SRAM of the same outline and
pins before tape-out, and the block's DRC and LVS do not cover it.

These figures rest on the typical-only model and are estimates: slack on
the factor path and on the lookup paths, the SRAM power of 3 mW each and
the static drop around the SRAMs.

Hand-off views
--------------

``make handoff`` writes one folder for each release,
build/handoff/skarn_mle-RELEASE (HANDOFF_RELEASE), from the final
databases of the top (build/skarn_mle/results/asap7/skarn_mle/hold,
after the clock ECO and the top's hold stage; release 1.1's is the clock
ECO's, under clock) and the tile
(build/skarn_tile/results/asap7/skarn_tile/hold, after its hold stage). ``make signoff``,
or the level targets that it calls, must run first.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - skarn_mle.gds
     - the full unit, with the tile layout merged and empty SRAM cells
   * - skarn_tile.gds
     - the tile alone
   * - skarn_mle.lef
     - abstract of the full unit
   * - skarn_mle_slow_late.lib, skarn_mle_slow_early.lib and the same for
       typical and fast
     - timing views at SS, TT and FF, late and early (see Timing views)
   * - skarn_mle.v, skarn_tile.v
     - netlists, the top with the tiles and SRAMs as macros
   * - skarn_mle.spef, skarn_tile.spef
     - parasitics of each level
   * - skarn_mle_func_slow.sdc and the like
     - constraints by mode (func, shift) and corner (slow, typical, fast)
   * - skarn_mle_scan_chains.txt
     - the order of every scan chain (see Scan chain file)

The abstract LEF is written by ``write_abstract_lef`` and then
scripts/handoff_lef.py checks that every bump site lies on a strap of its
own rail and limits the obstructions to M1 to M8.

Timing views
~~~~~~~~~~~~

Each corner has a late and an early view of the same cell, and the
cluster reads both into the scene of that corner::

   read_liberty -max skarn_mle_slow_late.lib
   read_liberty -min skarn_mle_slow_early.lib

It times them with its own SDC and the same 5% derate on cell delays
(0.95 early, 1.05 late) as on its own cells, and adds no margin at the
block's ports. The derate scales the views' clock-to-output arcs and
leaves their setup and hold checks as written. Both files carry the same
checks and differ only in the clock-to-output arcs, which the late view
gives for setup analysis and the early view for hold analysis.

Every port arc is a table over the conditions at the ports. A setup or
hold check is indexed by the transition at the clock pin
(related_pin_transition) and at the data pin
(constrained_pin_transition). A clock-to-output delay and the output
transition are indexed by the transition at the clock pin
(input_net_transition) and the total capacitance at the output pin
(total_output_net_capacitance), which is the view's pin capacitance and
the external load together. The tables cover this range:

.. list-table::
   :header-rows: 1

   * - condition at the ports
     - low end
     - high end at SS
     - high end at TT
     - high end at FF
   * - transition at every data input
     - ideal (0 ps)
     - 320 ps
     - 320 ps
     - 320 ps
   * - transition at core_clk and ring_clk
     - ideal (0 ps)
     - 100 ps
     - 60 ps
     - 72 ps
   * - external load on every output
     - the pin table's load
     - 40 fF
     - 40 fF
     - 40 fF

Each view gives the high ends as max_transition on its input pins and as
max_capacitance on its output pins (the pin capacitance plus 40 fF), so
the cluster's own slew and capacitance checks flag a port outside the
range. Such a port must be timed against the delivered netlists and SPEF
files.

A data input can be as slow as the cluster's nets are allowed to be.
Every pin of the kit's cell libraries has a max_transition of 320 ps, at
SS, TT and FF alike, and the specification's limits set no tighter
slew. The clock ports are held to the limit on register clock pins,
which is 60 ps and is stated at TT only. The range assumes that a
cluster tree built to that limit slows down between corners no more than
the kit's buffers and inverters do. Where their output transition at TT
lies between 30 and 80 ps, the same table entry is up to 1.63 times as
large at SS and up to 1.20 times at FF, which gives 100 ps at SS and
72 ps at FF. The block's own tile clock pins change less, by 1.35 to 1.46
times at SS and 0.78 to 0.84 times at FF in the tile clock pin check of
release 1.1's ``make signoff``.

The load range ends where the weakest output driver reaches the slew
limit. out_data, 1,024 of the 1,081 outputs, is driven by
BUFx2_ASAP7_75t_L, and its slowest bit at SS (out_data[295]) reaches
320 ps at the pin at 42.1 fF (handoff_dev_3, on a line through its
figures at 4 and 40 fF). wit_ready and out_valid stay within 320 ps up to
about 180 fF. The port wires of ring_out and scan_out are long, and at
SS ring_out[6] reaches 320 ps at 18.9 fF and scan_out[33] at 15.9 fF.
Their transition tables give those slews, so the cluster's slew check at
its receiving pins shows such a load.

``write_timing_model`` cannot give such views by itself. It builds its
arcs from delays without the SDC's derates, writes the checks as scalars
and gives each clock-to-output arc one table over the load alone for
early and late. With one table T, the derated view gives 1.05 T late and
0.95 T early, so T would have to lie between (L - 1) / 1.05 and
(E + 1) / 0.95 for flat figures L and E. No output of the block allows
that. At SS, for example, out_valid has a late clock to output of 920.9
ps and an early one of 797.0 ps flat at the pin table's load, which needs
T of at least 876.1 ps and at most 840.0 ps (handoff_dev_3). The port
arcs are therefore set from flat timing:

#. ``write_timing_model`` writes a raw model of each corner in a session
   with only that corner loaded, from the flow's SDC without
   set_driving_cell (the clock port's driver would be counted into every
   arc) and without the setup exception from scan_in (the model then has
   the scan_in setup arcs of shift mode). The flow's SDC leaves scan_en
   free and adds the scan multicycle paths, so the model carries the arcs
   of both modes.
#. scripts/port_timing.tcl times every port at points of the range,
   twice at each: flat, on both netlists with each level's SPEF and the
   sign-off derates (5% on cells and nets, 10% on the SRAM), and on the
   raw model placed as one cell in a wrapper, derated as above. A point
   is given as a fraction of the clock range and one fraction of the data
   transition and load ranges together, because no path runs from an
   input to an output, so the data transition does not move the outputs
   and the load does not move the inputs. At 0 the clock ports and data
   inputs are ideal and every output has the pin table's load, and at 1
   they are at the high ends of the table above. ``make handoff`` times
   18 points a corner:

   .. list-table::
      :header-rows: 1

      * - points
        - clock fraction
        - data and load fraction
      * - clock axis
        - 0, 1/4, 1/2, 3/4, 1
        - 0
      * - data and load axis
        - 0
        - 1/4, 1/2, 3/4, 1
      * - far end
        - 1
        - 1
      * - interior points of the clock axis
        - 1/8, 3/8, 5/8, 7/8
        - 0
      * - interior points of the data and load axis
        - 0
        - 1/8, 3/8, 5/8, 7/8

   Each point is timed in sessions of its own, because a load set on a
   port after timing has been read drops that port net's parasitics from
   the flat delay calculation (the net then reads as the load alone:
   ring_out[6] came out 182.6 ps early at 44 fF in a trial). Port delays
   are 0 from the clock ports and there is no uncertainty, so the slacks
   give each input's setup and hold and each output's late and early
   clock to output, beside the output's transition. The functional ports
   are timed with scan_en free and the scan ports in shift mode, with
   scan_en at 1 on the scan flops. The resets and scan_en are timed
   against each clock apart. A session fails unless every input port has
   the point's transition in both modes.
#. scripts/handoff_views.py writes each port arc again as a table with an
   index point at every quarter of both axes. An entry is the raw model's
   value there, moved by flat less raw in the worst mode. For a
   clock-to-output delay the move is divided by 1.05 (late) or 0.95
   (early), so that the derated arc gives the flat figure. Rise and fall
   tables move together by the change of the worse of the two. The clock
   transition moves only the clock arrival at the block's registers, by
   the same amount for every port of a clock, and the data transition and
   load move only the data paths, so an entry off both axes takes the sum
   of the changes along the two axes. The far end is timed to hold that
   sum, and the step fails if a timed point departs from it by more than
   0.01 ps. The raw model's pins, capacitances and clock tree path arcs
   are kept.
#. The index points are then raised on the pessimistic side where an
   interior point shows that interpolation would be kinder than flat
   timing. Where the interpolated figure at an interior point is kinder
   by some amount, both index points of its interval are raised by that
   amount. Flat timing of the output figures along the load also has
   steps, of up to 4.8 ps in the transition and 2.4 ps in the clock to
   output at a load that differs from port to port, and a step can lie on
   either side of the interior point. Along the load, both index points are therefore
   raised by twice the interior point's distance from the interpolated
   figure, on either side. That is the difference between the rises over
   the two halves of the interval, and a step of that size anywhere in
   the interval stays on the pessimistic side of the table. An entry off
   both axes takes the raises of both.

In handoff_dev_4 (release 1.1's databases, runs/handoff_views.rst) flat
less raw spans these amounts over the 18 points at SS. The fourth column
gives how much kinder than flat timing interpolation between the index
points would be at the worst interior point, and the fifth how far the
views are raised at most.

.. list-table::
   :header-rows: 1

   * - ports
     - figure
     - flat less raw (ps)
     - interpolation kinder by (ps)
     - largest raise (ps)
   * - wit_valid, wit_data, out_ready
     - setup
     - +20.8 to +103.3
     - 1.91
     - 1.92
   * - wit_valid, wit_data, out_ready
     - hold
     - -26.6 to +51.1
     - 0.43
     - 0.45
   * - ring_in
     - setup
     - +11.6 to +96.1
     - 2.29
     - 2.29
   * - ring_in
     - hold
     - -35.1 to +43.3
     - 0.40
     - 0.42
   * - core_rst_n, ring_rst_n, each clock
     - setup
     - +12.1 to +100.6
     - 1.80
     - 1.81
   * - scan_en, each clock
     - setup
     - +114.6 to +221.7
     - 0.72
     - 0.73
   * - scan_en, each clock
     - hold
     - -48.1 to +45.7
     - 0.43
     - 0.44
   * - scan_in, shift mode
     - setup
     - +20.9 to +145.7
     - 2.01
     - 2.02
   * - scan_in, shift mode
     - hold
     - -46.5 to +58.2
     - 0.43
     - 0.46
   * - wit_ready, out_valid, out_data
     - late clock to output
     - +0.1 to +22.4
     - 0.80
     - 3.67
   * - wit_ready, out_valid, out_data
     - early clock to output
     - -25.5 to -5.5
     - 1.09
     - 2.85
   * - ring_out
     - late clock to output
     - +2.8 to +144.5
     - 0.40
     - 1.21
   * - ring_out
     - early clock to output
     - -15.6 to +114.9
     - 0.36
     - 0.83
   * - scan_out, shift mode
     - late clock to output
     - +0.3 to +123.1
     - 0.43
     - 1.99
   * - scan_out, shift mode
     - early clock to output
     - -29.9 to +91.2
     - 0.69
     - 1.39
   * - every output
     - late transition
     - -0.2 to +492.2
     - 1.78
     - 4.77
   * - every output
     - early transition
     - -0.5 to +499.3
     - 1.86
     - 3.73

The checks move by the derate on the clock and data paths inside the
block and with the transitions, which the raw model leaves out. The
input stage gains less delay with each step of data transition as the
transition grows, so setup is concave over the data transition, most of
all below 80 ps. The clock arrival at the registers rises by 11.9 ps late
and 10.9 ps early on core_clk and by 12.6 and 11.5 ps on ring_clk over
the clock range at SS, most steeply at low transitions, which raises the
hold and late clock-to-output entries of the clock axis by up to 0.43 ps.
The clock-to-output delays and transitions move most on ring_out and
scan_out, whose port wires the raw model does not see. scan_en, scan_in
and the scan_out pins of chains 5 to 38 have paths through the tiles,
which the raw model takes from the tiles' own Liberty views without
derate. The amounts hold for this database only, and ``make handoff``
derives them again for each database that it is given and leaves each
arc's changes in build/handoff/models/padding_CORNER.tsv.

``make handoff-check`` times the views again on the delivered files at
seven conditions: the four ends of the range (table at 0 and 0, heavy at
0 and 1, clock at 1 and 0, clock_heavy at 1 and 1), the inside point at
1/2 and 1/2, and the quarter points at 1/4 and 1/4 and at 3/4 and 3/4.
It fails when a view is kinder than flat timing by more than 1 ps in any
figure, the output transitions included, at any port, corner, mode and
condition. Every one of the seven conditions lies on the grid of index
points. In handoff_dev_4 the views passed at all of them and were nowhere
kinder than flat timing by more than 0.002 ps. They were pessimistic by
up to 3.6 ps in timing (late clock to output of out_data[247] at the
quarter point at SS) and 4.8 ps in the output transition (out_data[973]
at 40 fF at SS), which are the raises. Release 1.1's views, with scalar
checks, a line in the load and the raw model's output transitions, fail
the check at every corner and condition (handoff_rel11_check). At SS they
are kinder by up to 75.4 ps in scan_en setup at 320 ps of data
transition and by up to 492.2 ps in the output transition of ring_out[6]
at 40 fF. The views of handoff_dev_3 fail it at the quarter points
(handoff_dev_3_check).

Between the index points the tables interpolate. Timed at SS at ten
points off the grid on both axes (handoff_dev_4_sample), the views of
handoff_dev_4 were kinder than flat timing by at most 0.73 ps (early
transition of scan_out[34] at 7/16 of the clock range and 29/32 of the
data and load range), 0.37 ps in the clock to output and 0.35 ps in setup
and hold. They were pessimistic there by up to 8.3 ps in the late
transition near the steps and 3.8 ps in the clock to output. At the 43
points of handoff_axes that ``make handoff`` does not time, the same SS
views were kinder by at most 0.90 ps (early transition of scan_out[34]
at an ideal clock and 57/64 of the data and load range). TT and FF
were timed at the check's seven conditions only. The clock tree path
arcs of the clock pins are the raw model's, scalar and without derate,
and give the earliest and latest register clock arrival.

Checks
~~~~~~

``make handoff-check`` checks the folder. It fails if a file of the table
above is missing or empty, if the LEF's pins differ from this document's
pin table or from the RTL in name, edge, layer, order, position or pitch,
if the chain file differs from the chains traced in the delivered
netlists or this document's chain table from the chain file, or if a
delivered SDC gives any port a setup or hold slack more than 0.005 ps
from the sign-off SDC's on the same database. It times the views as the
cluster reads them (see Timing views) and the delivered netlists and
SPEF files flat, at each corner, the functional ports in func mode and
the scan ports in shift mode, and fails if any port's setup or hold in
the views is less than flat's by more than 1 ps, its late clock to output
or late transition less than flat's by more than 1 ps or its early clock
to output or early transition more than flat's by more than 1 ps, at any
of the seven conditions of Timing views, or if a figure is timed on one
side only. The
sessions' logs and port tables are written to build/handoff/ports, and
those of ``make handoff`` to build/handoff/models. The make variables
TOP_FINAL, TILE_FINAL, TILE_VIEWS and HANDOFF point both targets at other
databases.

Slice placement
---------------

The slice registers of each level (flow/tile/slices.tcl and
flow/top/slices.tcl) are placed at slots aligned to their pins.
scripts/check_slices.tcl reads a database and a slice table and reports,
for each register and in all, the share of bits whose origin lies within
two rows of its slot, along and across the rows. It fails below 98%::

   DB=build/skarn_mle/results/asap7/skarn_mle/hold/6_final.odb TABLE=flow/top/slices.tcl \
     openroad -exit -no_splash -no_init scripts/check_slices.tcl

Without TABLE it reads the tile's table. ``make tile-slices`` and
``make top-slices`` run it on the tile's final database and the top's
routed database. Both levels have 100.0% in place, 2,387 bits in the
tile and 3,776 in top run 12.

Known limits
------------

Release 1.1 is signed off at both levels (tile_signoff_11 and
eco_signoff_4). Its hold margin at the fast corner is thin: +0.9 ps in
the tile (factor_data[0]) and +3.8 ps in the top (u_sram6 address).
README.md lists every open item with its run.

The timing views are checked at the four ends of their range of clock
transition, data transition and load, at its middle and at its quarter
points. Between those points they were sampled at SS only, and flat
timing of the output figures has steps along the load that sampling can
miss (see Timing views). Beyond the range (a data transition over
320 ps, a clock transition over 100, 60 or 72 ps at SS, TT or FF, or
more than 40 fF on an output) the views can be kinder than flat timing,
and their max_transition and max_capacitance flag such a port.

The SRAM layout is missing from the GDS, and the SRAM timing and power
are estimates (see SRAM views).
