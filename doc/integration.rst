Skarn-MLE integration
=====================

``skarn_mle`` is placed in the sumcheck cluster as one hard macro. It is
built on ASAP7 by the flow in this repository, with eight ``skarn_tile``
macros and ten fakeram_256x128 SRAMs inside it. The witness source
faces its west edge and the sumcheck unit abuts its east edge. Port
functions and protocols are specified in doc/interface.rst.

Outline
-------

The outline is 420.336 x 271.080 um with its origin at the lower left
corner. It follows from the tile and SRAM outlines (flow/top/geometry.tcl)
and changes if the tile outline changes. The block routes signals on M2
to M7 and its supply mesh on M8 and M9, so cluster routing must go
around it.

Pins
----

Every signal pin is on M4, 0.240 um long and 0.024 um wide, centred on
an M4 track (0.048 um pitch, 0.012 um offset) at the die edge. Within a
group the buses follow in the order listed, and each bus runs in bit
order from south to north, bit 0 lowest.

.. list-table::
   :header-rows: 1

   * - edge
     - ports, south to north
     - y (um)
     - pitch (um)
   * - west, beside the lower tile row
     - scan_in, scan_out
     - 4.284 to 74.508
     - 0.912
   * - west, beside the band
     - core_rst_n, ring_rst_n, scan_en, ring_clk, core_clk, wit_valid,
       wit_data, wit_ready
     - 76.716 to 194.316
     - 1.680
   * - west, beside the upper tile row
     - ring_in, ring_out
     - 195.948 to 267.372
     - 2.304
   * - east
     - out_data[511:0]
     - 5.916 to 128.556
     - 0.240
   * - east
     - out_valid, out_ready
     - 134.556 and 136.524
     -
   * - east
     - out_data[1023:512]
     - 142.476 to 265.116
     - 0.240

Lanes 0 to 3 of out_data (bits 511:0) come from the lower tile row and
lanes 4 to 7 from the upper row, so the sumcheck unit must take the bus
in the same bit order to avoid crossing it over the edge.

Views
-----

All files are written under build/skarn_mle/results/asap7/skarn_mle/base.
The top flow reads the tile's views from build/skarn_tile/views, so
``make tile-final`` and ``make tile-views`` must run first.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - make target
   * - GDS
     - 6_final.gds
     - ``make top-final``
   * - netlist
     - 6_final.v
     - ``make top-final``
   * - SPEF
     - 6_final.spef
     - ``make top-final``
   * - SDC
     - 6_final.sdc
     - ``make top-final``
   * - abstract LEF
     - skarn_mle.lef
     - ``make handoff``
   * - Liberty at SS, TT and FF
     - skarn_mle_slow.lib, skarn_mle_typical.lib, skarn_mle_fast.lib
     - ``make handoff``

``make handoff`` gathers these, the tile's netlist and SPEF and the SDCs
by mode into build/handoff. Each Liberty view is written in a session
with one corner loaded and from an SDC without set_driving_cell, so that
no corner takes another's clock arrival and the clock port's driver is
not counted into the arcs. The GDS holds the merged tile layout.

The sign-off constraints of the interface are constraints/skarn_mle/func.sdc
and constraints/skarn_mle/shift.sdc. 6_final.sdc is written from the
flow's SDC, which adds the scan multicycle paths and leaves scan_en free
for hold repair, so it is not the functional constraint. Top run 8 is the
first to reach GDS, and ``make handoff`` has been run on it
(runs/top_run8.rst).

Clocks
------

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

The two clocks are asynchronous, and every crossing between them is
synchronized inside the block. The cluster must not balance them against
each other.

Port delays count from the mean clock arrival at the block's registers,
not from the clock pins. The cluster tree must therefore see the block's
insertion delay, which the Liberty view will carry, and clock the
core_clk pin early by that amount. The same rule holds inside the block
for the tiles, where the top tree clocks each tile's clock pin early by
the tile's own insertion delay.

.. list-table::
   :header-rows: 1

   * - tile clock
     - insertion at SS (ps)
     - insertion at FF (ps)
   * - core_clk
     - 241.1 (205.3 to 274.7)
     - 137.7 (120.0 to 159.8)
   * - ring_clk
     - 193.3 (173.3 to 213.4)
     - 110.0 (99.7 to 121.4)

These are the mean register arrivals of tile_eco2 (range in
parentheses). In top run 8 the tile core_clk pins are clocked 240 to 340
ps at SS, and the top's registers about 530 ps after the clock port on
average, so a tile's registers are clocked close to the top's.

Resets
------

core_rst_n and ring_rst_n are active low and asynchronous. Each must be
held low for at least eight ring_clk cycles (40 ns) with both clocks
running. They may be asserted alone or together and need no relation to
either clock. Inside the block each passes through a two-stage reset
synchronizer, and the port wire is bounded to one core cycle with no hold
check.

Configuration ring
------------------

Each unit has a ring of its own. ring_in is driven by the host, the
ring passes through the eight tiles and the top node, and ring_out
returns to the host. ring_out is driven from a register.

Power
-----

The supply pins are VDD and VSS on M9. The top grid is a mesh of 1.6 um
straps at a 21.6 um pitch on M8 and M9, fed at bump sites on M9, with
M7 straps beneath it that join the tiles' M6 supply pins. The cluster
connects its bumps or its own grid to the M9 straps.

The drop figures assume bumps on a staggered 43.2 um grid on each rail,
ten columns a rail, with the outer VDD column on the strap at the east
edge (x 418.68 um) and the outer VSS column on the strap at the west
edge (x 5.08 um), and six rows (signoff/skarn_mle.toml, power.sources).
With nine columns a rail the east edge was 44 um from a VDD bump and VDD
dropped 2.21% there, with the tiles' power not yet counted. The
cluster's bump map must feed the block at least as densely near both
edges.

The static drop is held to 3% per rail, shared as 0.5% in the tiles and
2.5% in the top, because the drops of the two levels add at a tile cell.
Each SRAM is assumed to draw 3 mW (30 mW in all), because the SRAM has
only a typical view. The block's SRAM power and the drop around the
SRAMs are therefore estimates. Measured: 0.29% on VDD and 0.31% on VSS
in the tile (tile_signoff_2), and 2.19% and 2.09% in the top with the
tiles' power counted (top_signoff_8b), so 2.48% and 2.40% in all.

Port timing
-----------

Budgets hold at SS, 0.63 V, 100 C with 5% OCV derate, and hold is
checked with a minimum delay of 0 on every port. Inputs are driven by
BUFx4_ASAP7_75t_R in the constraints.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside the block (ps)
     - load (fF)
   * - wit_valid, wit_data (in)
     - core_clk
     - 450
     -
   * - wit_ready (out)
     - core_clk
     - 450
     - 10
   * - out_ready (in)
     - core_clk
     - 400
     -
   * - out_valid, out_data (out)
     - core_clk
     - 400
     - 4
   * - ring_in (in)
     - ring_clk
     - 2,500
     -
   * - ring_out (out)
     - ring_clk
     - 2,500
     - 4

wit_ready, out_valid, out_data and ring_out are driven from registers,
and no combinational path runs from an input port to an output port.
The scan ports are timed only in shift mode, at 100 MHz. Any slack on a
path through an SRAM rests on its typical-only view derated by 10%, and
is an estimate.
