Skarn-MLE integration
=====================

``skarn_mle`` is placed in the sumcheck cluster as one hard macro. It is
built on ASAP7 by the flow in this repository, with eight ``skarn_tile``
macros and ten fakeram_256x128 SRAMs inside it. The witness source
faces its west edge and the sumcheck unit abuts its east edge. Port
functions and protocols are specified in doc/interface.rst.

This manual describes release 1.0, the tile after its hold stage and top
run 12 after its Vt stage, built by one ``make signoff`` at commit 8566459
from a fresh clone with an empty build folder, whose views ``make
handoff`` wrote into build/handoff/skarn_mle-1.0 (runs/release_1.0.rst).
Both levels are signed off (tile_signoff_8 and top_signoff_13). The
netlists and routed layout are byte for byte those of the build at
b867e8f, so the figures below that name top_signoff_12, tile_signoff_7e,
flat_run12 and handoff_run12 hold for the release.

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
early and late, with 5% OCV derate, as the sign-off run of release 1.0
measured it (top_signoff_12), one corner at a time.

.. list-table::
   :header-rows: 1

   * - clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - core_clk, both modes
     - 562.7
     - 419.9
     - 339.9
   * - ring_clk, both modes
     - 397.7
     - 299.3
     - 243.7

Inside the block the same rule holds for the tiles. The top tree clocks
each tile's clock pin early by the tile's own insertion delay, so that a
tile's registers are clocked close to the top's. Timed flat
(flat_run12), the tiles' registers are clocked 512.5 to 571.3 ps after
the core_clk port at SS, against 562.7 ps for the top's registers.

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
450 + 600.3 = 1,050.3 ps from the core_clk port at SS.

The resulting delays count from the clock ports, so the files hold only
with propagated clocks on the delivered netlist and SPEF of the same run.
Each corner has its own file because the arrivals differ, and the
reference register is chosen again at each corner. Its arrivals in
handoff_run12 are:

.. list-table::
   :header-rows: 1

   * - mode, clock
     - SS late, early (ps)
     - TT late, early (ps)
     - FF late, early (ps)
   * - func, core_clk
     - 600.3, 525.0
     - 447.1, 392.6
     - 361.1, 318.7
   * - func, ring_clk
     - 425.3, 377.0
     - 319.4, 283.6
     - 259.6, 230.7
   * - shift, core_clk
     - 621.8, 549.9
     - 470.0, 416.2
     - 383.1, 339.6
   * - shift, ring_clk
     - 425.3, 377.0
     - 319.4, 283.6
     - 259.6, 230.7

Timed with the sign-off SDC and with the delivered SDC in separate
sessions on the same database, every port's setup and hold slack agrees
within 0.001 ps in both modes at all three corners (runs/handoff_views.rst).

Resets
------

core_rst_n and ring_rst_n are active low and asynchronous. Each must be
held low for at least eight ring_clk cycles (40 ns) with both clocks
running. They may be asserted alone or together and need no relation to
either clock. Inside the block each passes through a two-stage reset
synchronizer, and the port wire is bounded to one core cycle with no hold
check.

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
     - 1,128 or 1,129
   * - 4
     - ring_clk
     - 133
   * - 5 to 36
     - core_clk
     - 664 or 665
   * - 37 and 38
     - ring_clk
     - 1,096

The lengths are those of top run 8 and tile_eco2. A full load of the
longest chain takes 1,129 shift cycles, 11.3 us at 100 MHz.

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

The tile figures are from tile_signoff_7e and the top figures from
top_signoff_12 (make ir-sum). The drop around the SRAMs is an estimate.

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
build/handoff/skarn_mle-1.0, from the final databases of the top
(build/skarn_mle/results/asap7/skarn_mle/vt, after the Vt stage) and the
tile (build/skarn_tile/results/asap7/skarn_tile/hold, after its hold
stage). ``make signoff``,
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
   * - skarn_mle_slow.lib, skarn_mle_typical.lib, skarn_mle_fast.lib
     - timing views at SS, TT and FF
   * - skarn_mle.v, skarn_tile.v
     - netlists, the top with the tiles and SRAMs as macros
   * - skarn_mle.spef, skarn_tile.spef
     - parasitics of each level
   * - skarn_mle_func_slow.sdc and the like
     - constraints by mode (func, shift) and corner (slow, typical, fast)

Each Liberty view is written by ``write_timing_model`` in a session with
only its own corner loaded, so that no corner takes another's clock
arrival, and from the flow's SDC without set_driving_cell, so that the
clock port's driver is not counted into the arcs. The flow's SDC leaves
scan_en free and adds the scan multicycle paths, so the views carry the
arcs of both modes. The abstract LEF is written by
``write_abstract_lef`` and then scripts/handoff_lef.py checks that every
bump site lies on a strap of its own rail and limits the obstructions to
M1 to M8.

``make handoff-check`` checks the folder. It fails if the LEF's pins
differ from this document's pin table or from the RTL in name, edge,
layer, order, position or pitch, if a delivered SDC gives any port a
setup or hold slack more than 0.005 ps from the sign-off SDC's on the
same database, or if a port is timed in the Liberty view and not in the
netlists or the other way round. It also compares each port's setup,
hold and clock to output in the Liberty views with flat timing of both
netlists and reports every figure more than 10 ps apart
(runs/handoff_ports.rst). The sessions' logs and port tables are
written to build/handoff/ports. The make variables TOP_FINAL, TILE_FINAL,
TILE_VIEWS and HANDOFF point both targets at other databases.

Slice placement
---------------

The slice registers of each level (flow/tile/slices.tcl and
flow/top/slices.tcl) are placed at slots aligned to their pins.
scripts/check_slices.tcl reads a database and a slice table and reports,
for each register and in all, the share of bits whose origin lies within
two rows of its slot, along and across the rows. It fails below 98%::

   DB=build/skarn_mle/results/asap7/skarn_mle/vt/6_final.odb TABLE=flow/top/slices.tcl \
     openroad -exit -no_splash -no_init scripts/check_slices.tcl

Without TABLE it reads the tile's table. ``make tile-slices`` and
``make top-slices`` run it on the tile's final database and the top's
routed database. Both levels have 100.0% in place, 2,387 bits in the
tile and 3,776 in top run 12.

Known limits
------------

Release 1.0 is signed off at both levels (tile_signoff_8 and
top_signoff_13). Its hold margin at the fast corner is thin: +0.9 ps in
the tile (factor_data[0]) and +5.1 ps in the top (u_sram6 write data).
README.md lists every open item with its run.

The Liberty views carry no OCV derate, because ``write_timing_model``
builds its tables from the delays without the SDC's derates, and each arc
has one table for early and late. Against flat timing of both netlists
with 5% derate, the views ask too little setup and hold at the inputs and
give the clock to output too early (late) and too late (early) by up to
these amounts, which the cluster must add as margin at the block's ports
(handoff_run12, runs/handoff_views.rst):

.. list-table::
   :header-rows: 1

   * - corner
     - input setup and hold (ps)
     - clock to output, late (ps)
     - clock to output, early (ps)
   * - SS
     - 47.7
     - 46.4
     - 65.6
   * - TT
     - 36.6
     - 37.7
     - 49.0
   * - FF
     - 30.3
     - 32.6
     - 39.4

These cover the functional ports. scan_en and scan_out need up to
144.8 ps and 93.2 ps at SS, on paths that run at 100 MHz.

Paths to scan_en and from the tile chains' scan_out pins pass through
the tiles' own Liberty views in the block's view, so they carry the same
simplification twice.

The SRAM layout is missing from the GDS, and the SRAM timing and power
are estimates (see SRAM views).
