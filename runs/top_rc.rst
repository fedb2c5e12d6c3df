Top run 8: wire parasitics against extraction
=============================================

After extraction the routed top of run 8 had 249 pins over the 0.32 ns slew
limit at SS and 2 over 92.16 fF, all on nets that the flow had repaired on
its own estimates:

.. code-block:: text

   place13513/Y                            0.320000    0.420875   -0.100875 (VIOLATED)
   place13604/Y                            0.320000    0.420523   -0.100523 (VIOLATED)
   place13513/Y                           92.160004   93.698143   -1.538137 (VIOLATED)

They lie on 216 nets. The drivers of 175 are BUFx3 and BUFx2 buffers that
repair_design placed at placement on the sum_data broadcast from the central
band to the four tiles of a row (about 300 um, four loads each). The other
41 nets are driven by tile ring outputs (ring_out[6] to ring_out[15] of u_tile5, u_tile6
and u_tile7, and two of u_tile3), single-load nets of 180 um between the
upper tiles that carry no buffer.

Cause
-----

Every signal net of 6_final.odb was timed three ways at SS: on 6_final.spef,
on the placement estimate of flow/top/parasitics.tcl, and on its global-route
estimate (5_1_grt.odb). Wire lengths per layer came from the routed DEF and
the extracted capacitance and resistance from the SPEF.

Two effects add up on the band nets. Their routes are 13% longer than the
Steiner trees that the placement estimate measures, and they run mostly on
M6 (60% of their length) in the spine buses, where 71% of their capacitance
is coupling to the neighbouring bus bits. They extract at 0.215 fF/um against
the 0.173 fF/um of set_wire_rc -signal, so the placement estimate is
1.13 x 1.24 = 1.40 times low. The global-route estimate follows the detours
but prices M6 at 0.176 fF/um, against 0.244 fF/um extracted on these nets,
and is 1.20 times low. Over all nets both estimates are close (extracted
over estimated wire capacitance 1.12 and 0.99), so the error sits in the
long nets.

The length check of repair_design did not split these nets either. The
limit derived from the current wire RC is 173 um (rsz::find_max_wire_length
on 3_place.odb), yet one buffer drives each band net across 290 um of
half-perimeter. A lower wire resistance raises the derived limit, and ORFS
passes no -max_wire_length to repair_design, so the slew margin is the
lever that works at both repair stages.

The ring nets are a separate case. The current placement estimate already
puts up to 338 ps on them, above the limit, yet they were left unbuffered.
The cause is given under Open points.

Per layer
---------

Capacitance is a least-squares fit of extracted net capacitance to routed
length per layer and via count over 28,537 signal nets. Resistance per layer
comes out of the SPEF exactly (fF/um, ohm/um):

.. list-table::
   :header-rows: 1

   * - layer
     - share of length
     - C, platform
     - C, extracted
     - ratio
     - R, platform
     - R, extracted
   * - M2
     - 16%
     - 0.185
     - 0.154
     - 0.83
     - 46.2
     - 29.7
   * - M3
     - 15%
     - 0.154
     - 0.149
     - 0.97
     - 36.3
     - 31.3
   * - M4
     - 25%
     - 0.189
     - 0.196
     - 1.03
     - 20.3
     - 18.0
   * - M5
     - 13%
     - 0.172
     - 0.179
     - 1.04
     - 19.3
     - 19.0
   * - M6
     - 30%
     - 0.176
     - 0.205
     - 1.17
     - 11.9
     - 11.9
   * - M7
     - 2%
     - 0.147
     - 0.173
     - 1.18
     - 12.5
     - 12.5

On the 200 nets with the worst extracted slew, M6 fits to 0.244 fF/um. Via
resistances agree with setRC.tcl to within 0.6 ohm. Clock nets extract at
0.155 fF/um and 41.7 ohm/um with their vias.

Fix
---

flow/top/parasitics.tcl takes the fitted capacitances for M2 to M7. It keeps
the platform resistances, because with the lower M2 and M3 figures the
global-route estimate of wire delay on long nets fell to 1/1.24 of the
extracted delay. Placement estimates signal wires at 2.50e-2 kohm/um and
0.209 fF/um (0.1905 fF/um on nets over 100 um, times their routed over
Steiner length of 1.096). Clock wires keep the platform's M7 values, written
out as numbers so that the new M7 capacitance does not reach the clock
estimate. The config sets SLEW_MARGIN and CAP_MARGIN to 20, which
ORFS passes to repair_design at placement and at global route. That covers
the remaining 16% and 9% by which the bus nets on M6 exceed the layer
average.

Results
-------

Extracted over estimated figures, on the same database (ratio of summed
wire capacitance, and median ratio of driver slew):

.. list-table::
   :header-rows: 1

   * - nets
     - estimate
     - capacitance, now
     - capacitance, proposed
     - slew, now
     - slew, proposed
   * - worst 200
     - placement
     - 1.40
     - 1.16
     - 1.38
     - 1.16
   * - worst 200
     - global route
     - 1.20
     - 1.10
     - 1.19
     - 1.09
   * - 2,646 over 100 um
     - placement
     - 1.20
     - 1.00
     - 1.25
     - 1.04
   * - 2,646 over 100 um
     - global route
     - 1.07
     - 1.02
     - 1.07
     - 1.04
   * - all 28,537
     - placement
     - 1.12
     - 0.93
     -
     -
   * - all 28,537
     - global route
     - 0.99
     - 0.97
     -
     -

Wire delay on the nets over 100 um moves from 0.94 to 1.01 of the extracted
figure at placement and from 1.12 to 1.09 at global route. Of the 216 driving
pins over the limit after extraction, the estimates see:

.. list-table::
   :header-rows: 1

   * - estimate
     - over 320 ps
     - over 256 ps (20% margin)
     - nets over 256 ps in all
   * - placement, now
     - 5
     - 169
     - 203
   * - global route, now
     - 48
     - 215
     - 281
   * - placement, proposed
     - 88
     - 216
     - 292
   * - global route, proposed
     - 169
     - 216
     - 295

The worst pins, as capacitance and driver slew at SS:

.. list-table::
   :header-rows: 1

   * - pin
     - extracted
     - placement, now
     - global route, now
     - placement, proposed
     - global route, proposed
   * - place13513/Y
     - 93.7 fF, 421 ps
     - 59.9 fF, 269 ps
     - 69.8 fF, 312 ps
     - 71.4 fF, 322 ps
     - 78.8 fF, 351 ps
   * - place13604/Y
     - 93.6 fF, 421 ps
     - 61.2 fF, 271 ps
     - 69.1 fF, 309 ps
     - 72.8 fF, 326 ps
     - 77.5 fF, 348 ps
   * - u_tile5/ring_out[8]
     - 69.1 fF, 461 ps
     - 54.2 fF, 338 ps
     - 56.6 fF, 374 ps
     - 60.6 fF, 388 ps
     - 61.8 fF, 408 ps

Open points
-----------

The figures are estimates made on the final database of run 8, not a new run.
The proposed values flag every pin that extraction found, but the new run must
show that the extra buffers keep the band nets under the limit after routing.
About 80 more nets than the 216 cross the 20% margin, so a little more buffer
area is expected.

The ring nets and the tile inputs on the band nets (up to 521 ps at SS on
the u_tile sum_data pins) went unrepaired because the tile's Liberty view
sets no transition limit on its pins, so repair_design saw no violation on a
net whose only loads or driver are tile pins. The flow SDC
(flow/top/flow.sdc) now sets the cells' 320 ps limit on every pin with
set_max_transition, which brings those nets into repair from placement on.
