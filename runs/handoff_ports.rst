Port timing of the Liberty views against flat timing
====================================================

The Liberty views of the full unit stand in for both netlists in the
cluster's timing, so each port's figures in the views were compared with
flat timing of the same database. ``make handoff-check`` runs
scripts/port_timing.tcl in OpenSTA twice a corner. One session places the
unit's Liberty view once in a wrapper with the RTL's ports. The other
reads the top and tile netlists, links the eight tiles as netlists and
reads each level's SPEF, as scripts/flat_timing.tcl does. Both take the
same constraints: both clocks at their ports, propagated, with no
uncertainty and in asynchronous groups, a delay of 0 on every port from
the clock of its logic, the loads of func.sdc, scan_en free and scan_in
false as in the flow's SDC that the views were written from. From each
port's slack the script derives the setup (period less setup slack), the
hold (hold slack negated), and the late and early clock to output
(period less setup slack, and hold slack). The flat session applies the
sign-off derates (5% on cells and nets, 10% on the SRAM) and then writes
the figures once more without them.

The run is handoff_run8 (runs/handoff_views.rst): the views of top run 8
written by ``make handoff``, and the netlists and SPEF files of top run 8
and tile_eco2. Each flat session took about two minutes with two
threads.

Results
-------

Each figure is the Liberty view's less the flat one, in ps, over the
ports of a group (min to max), at SS. "Over" counts the ports more than
10 ps apart. scan_in is false in both, so it has no figure.

.. list-table::
   :header-rows: 1

   * - ports
     - figure
     - with derates
     - over
     - without derates
     - over
   * - wit_valid, wit_data (65)
     - setup
     - -49.4 to -30.5
     - 65
     - -0.7 to 0.0
     - 0
   * - wit_valid, wit_data (65)
     - hold
     - -37.9 to -30.1
     - 65
     - 0.0 to 0.4
     - 0
   * - out_ready
     - setup, hold
     - -42.8, -31.6
     - 1
     - -0.7, 0.7
     - 0
   * - ring_in (16)
     - setup, hold
     - -31.6 to -28.7
     - 16
     - 0.0
     - 0
   * - core_rst_n, ring_rst_n
     - setup
     - -32.9, -24.9
     - 2
     - 0.0, 0.0
     - 0
   * - scan_en
     - setup, hold
     - -157.0, -32.6
     - 1
     - -21.3, 0.2
     - 1 (setup)
   * - wit_ready, out_valid, out_data (1,026)
     - late
     - -45.6 to -29.0
     - 1,026
     - -2.0 to 0.1
     - 0
   * - wit_ready, out_valid, out_data (1,026)
     - early
     - 49.3 to 66.5
     - 1,026
     - 19.1 to 24.6
     - 1,026
   * - ring_out (16)
     - late
     - -44.0 to -32.4
     - 16
     - -10.6 to -0.4
     - 1 (ring_out[13])
   * - ring_out (16)
     - early
     - 39.0 to 49.7
     - 16
     - 6.7 to 18.8
     - 15
   * - scan_out (39)
     - late
     - -105.5 to -41.3
     - 39
     - -59.0 to 0.2
     - 34 (chains 5 to 38)
   * - scan_out (39)
     - early
     - 11.5 to 85.6
     - 39
     - -28.1 to 29.2
     - 23

TT and FF show the same pattern, smaller in proportion to the delays:

.. list-table::
   :header-rows: 1

   * - corner
     - inputs, setup and hold, with derates
     - outputs late, with derates
     - outputs early, with derates
     - figures over 10 ps, with and without derates
   * - SS
     - -49.4 to -24.9
     - -45.6 to -29.0
     - 39.0 to 66.5
     - 2,330 and 1,100
   * - TT
     - -34.1 to -19.4
     - -35.9 to -22.1
     - 25.9 to 50.2
     - 2,325 and 1,082
   * - FF
     - -29.9 to -16.2
     - -31.3 to -18.1
     - 18.0 to 40.6
     - 2,324 and 1,075

The rows for inputs and outputs leave out scan_en and scan_out, which
are given above for SS.

Causes
------

The views carry no OCV derate. ``write_timing_model`` builds its tables
from the delay calculator's delays, not from the derated arrivals, even
though the SDC that the flow reads for it sets the derates. Without
derates on the flat side, every input agrees within 0.7 ps and every
output driven from a top register agrees within 2.0 ps late, so the
derate alone explains about 30 ps on each input at SS and 30 to 45 ps on
each output. The views are therefore optimistic at the ports by about 5%
of the clock path and the data path together.

Each arc in the views has one table for early and late, and the view's
early clock to output lies within 7 ps of its late one. Flat timing
without derates finds the early path 7 to 29 ps earlier on wit_ready,
out_valid, out_data (20.0 to 23.6 ps), ring_out and the top's own chains
(scan_out 0 to 3). The views are optimistic there for hold in the
cluster.

scan_en and scan_out 5 to 38 run through the tiles, whose own Liberty
views stand in for them when the top's view is written, so these ports
take both simplifications twice. They differ by up to -59.0 ps
(scan_out[10], late) and -21.3 ps (scan_en setup) without derates.

ring_out[13] reads 10.6 ps earlier late in the view than flat without
derates, while the other fifteen ring_out bits are within 0.5 ps. Its
path ends in the slowest port wire of the ring bits, from an INVx1 with a
126 ps output slew through a BUFx16f to the pin (flat, SS, no derates)::

   7.5  125.9   81.8  559.3 ^ _18103_/Y (INVx1_ASAP7_75t_R)
  19.9   21.1   63.3  622.6 ^ wire3258/Y (BUFx16f_ASAP7_75t_R)
       144.7   45.0  667.6 ^ ring_out[13] (out)

ring_out[12] takes 20.2 ps on the same kind of wire. The difference
probably lies in how the view models that wire, but this was not
confirmed.

Fix and open points
-------------------

No fix was made to the views. OpenSTA's ``write_timing_model`` has no
option that applies derates, and scaling the written tables would not
give the derated setup and hold, which combine a late data path with an
early clock path. doc/integration.rst tells the cluster to add the
margins above at the block's ports. The margin on the shift-mode ports
is larger (scan_en -157.0 ps at SS), but those paths run at 100 MHz.

``make handoff-check`` reports these figures and does not fail on them.
It fails when a port is timed on one side only. That was seen once on
the first flat session of this run, written before the constraints made
reset hold false as the flow's SDC does::

   over: core_rst_n hold timed on one side only (Liberty -, flat 505.6)
   over: ring_rst_n hold timed on one side only (Liberty -, flat 353.4)
   PORT COMPARE FAIL: slow against flat_slow: 2 port figures are timed on one side only

Not checked: the views' input slew and load tables away from the ideal
input slew and the func.sdc loads, the shift mode (the views carry one
set of arcs for both modes), and hold at the fast corner with the
cluster's own clock tree.

Views timed as the cluster reads them
-------------------------------------

From handoff_dev_1 on (runs/handoff_views.rst) the comparison times the
views the way the cluster will. The wrapper session reads a late and an
early view (``read_liberty -max`` and ``-min``), or one file for both,
and takes the same 5% derate on cells and nets as the flat session, which
scales the view's clock-to-output arcs as those of any cell and leaves
its setup and hold checks as written. Each session times two passes.
The functional pass is the one above, without the scan ports. The shift
pass gives both clocks a 10 ns period, holds scan_en at 1 (on the scan
flops' SE pins in the flat session, since OpenSTA stops the clock at an
ICG whose SE is constant) and times scan_in and scan_out only. The resets
and scan_en reach registers of both clocks and are timed against each
clock apart, with a row for each. Figures are written to 0.001 ps, and
the tables without derates are no longer written.

scripts/compare_ports.py now fails when a view is kinder than flat timing
by more than 1 ps: a setup, hold or late clock to output below flat's, or
an early clock to output above it. On release 1.0's views it fails at
every corner, as the record of handoff_views_1.0_check shows.
