Top ECO on run 8
================

The routed top of run 8 failed sign-off (top_signoff_8b) on setup by
20.1 ps, on hold by 22.7 ps, on slew at 249 pins and on capacitance at 2
pins. The ECO stage (flow/top/eco.tcl and flow/top/eco_route.tcl, make
top-eco) reads the final database with both corners and the extracted
parasitics and repairs on it. Only new and resized cells are placed, and the
wires of every net that touches them are removed. The stage then routes
those nets again while the rest of the wiring is held, and the flow's own
final report and GDS steps take the result as FLOW_VARIANT eco.

The stage was run on a copy of run 8's results and the tile views that
they were built with, with TOP_WORK set to a scratch folder:

.. code-block:: text

   make top-eco TOP_WORK=... TOP_RESULTS=$PWD/build/top_run8/results_base \
     TOP_CORES=4 TILE_VIEWS=$PWD/build/top_run8/tile_views

No run of the stage has reached the final steps yet, so the stage is still
kept out of make signoff.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - top_eco1
     - repair_timing setup then hold
     - setup reached +0.2 ps, then the resizer crashed (signal 11 in
       estimateSlewsAfterBufferRemoval, from UnbufferMove)
   * - top_eco2
     - -skip_buffer_removal
     - repairs done, wires removed from 481 nets, then detailed_route
       refused its layer options (DRT-0509: set_routing_layers is used
       instead)
   * - top_eco3
     - repair_design for slew first, layer options dropped
     - slew 231 violations repaired (164 resized, 22 buffers), setup
       +5.3 ps, hold +10.0 ps with 213 buffers on estimates; detailed
       placement failed (DPL-0033) because resized cells were locked in
       place and overlapped their neighbours
   * - top_eco4
     - resized cells free to move
     - wires removed from 790 nets; the detailed router then worked on
       the whole die, at the pace of the first route (about 3 minutes
       for each tenth of an iteration, 3,651 violations at 80% of the
       first iteration), and the run was stopped after 30 minutes to
       leave the machine to the top's sign-off run
   * - top_eco5
     - router's incremental mode alone, on the final database with the
       wires of every 150th signal net removed (197 nets) and the other
       nets' guides cleared
     - track assignment took only the changed nets, but the first
       iteration still ran at 4 min 22 s a tenth of the die on 4
       threads; stopped
   * - top_eco6
     - every wired net held as a special net, stock detailed_route, on
       a placement made again by the script of top_eco4
     - first iteration 23 min on 4 threads with 1,006 violations, then
       the second started another sweep of the die; stopped
   * - top_eco7
     - as top_eco6, with single steps: a first pass of 21-gcell workers,
       then repair passes only
     - first pass 16 min with 567 violations; the first repair pass ran
       at 5 min a tenth of the die; stopped
   * - top_eco8
     - as top_eco7, nets over changed cells released as well,
       constraints read again on the routed layout
     - repair met setup and hold on estimates with 950 slew buffers and
       253 hold buffers; first pass 23.5 min with 1,954 violations; the
       first repair pass reached 20% (1,715 violations) in 13 min with
       the router at 16 GB, and was stopped
   * - top_eco9
     - the router steps of top_eco8 on the placement of top_eco6
     - 1,279 nets released over changed cells; first pass 17.5 min with
       1,335 violations (567 in top_eco7 without the release, 498 of them
       now M2 eolKeepOut); the first repair pass ran at 5.8 min a tenth
       of the die; stopped

Routing only the changed nets
-----------------------------

In top_eco4 the router's track assignment took every net, because the
final database still carried the global route guides of all 30,000 nets:

.. code-block:: text

   [INFO DRT-0184] Done with 133472 vertical wires in 15 frboxes and 101204 horizontal wires in 10 frboxes.

With the guides of unchanged nets cleared (top_eco5), track assignment
took 784 vertical and 605 horizontal wires. The router keeps nets that
still have their wiring in its incremental rip-up mode during the first
three iterations, but each of those iterations still opens a worker over
every gcell of the die, with every routed net loaded into it. The first
iteration would have taken about 44 minutes on 4 threads.

eco_route.tcl therefore copies the shapes of every net that keeps its
wiring into special wires (shape type COREWIRE, so that the router does
not extend the segment ends) and marks the net special. The router reads
only the special wires of such a net, never its own wire, so the held
wiring is untouched and is restored by clearing the special flag and
removing the copies. This halved the first iteration (top_eco6).

The router's second and third iterations sweep the die again in the same
way. The stage now calls the router in single steps (detailed_route
-single_step_dr, drt::step_dr, drt::step_end): one first pass with workers
of 21 gcells (12 um) instead of 7, which cut it from 23 to 16 minutes on
the same nets, and then up to 24 repair passes in the DRC rip-up mode,
which open workers only where violations are.

A held wire on M1 to M3 over a changed cell can block the access to one
of its new pins. The router can neither move such a wire nor route
around it, and reports DRT-1231 when no access point is left. Every net
with such a shape within 0.1 um of a changed cell loses its wire too and
is routed along its old guides (1,575 nets in top_eco8). DRT-1231 was not
seen in any of the runs above. The release did not lower the violations
after the first pass, though (top_eco9 against top_eco7), and should be
judged again once a run converges.

Constraints
-----------

6_final.sdc, which the stage first read, has no on-chip variation derates,
and its port delays keep the reference pins that were chosen before
routing. The flow's final report therefore read setup -38.0 ps and hold
-8.5 ps where sign-off read -20.1 ps and -22.7 ps. The stage now sets
::clock_tree_built and sources the flow's SDC after the parasitics are
read, so the budgets count from the routed layout's mean clock arrival:

.. code-block:: text

   eco: before
   worst slack max -21.0
   worst slack min -22.7
   tns max -106.3

With these constraints repair_design found 485 pins within its 10% slew
margin (231 with 6_final.sdc) and inserted 950 buffers, after which
repair_timing found no setup violation. Hold repair, worst at the witness
input registers, took the worst hold slack from -22.7 ps to +10.0 ps
with 253 buffers.

Runtime
-------

The stage prints the time of each of its steps to its log and adds it to
reports/asap7/skarn_mle/eco/eco_runtime.rpt as it goes, down to each pass
of the router, so a stopped run keeps its record. make top-eco prints that
file and the flow's elapsed times of the final report and GDS steps. The
times of top_eco8, on 4 threads of a machine shared with two other flow
runs, were read from its log:

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - load, both corners and parasitics
     - 94 s
   * - repair_design and repair_timing
     - 48 s
   * - placement, wire removal, incremental global route
     - 107 s
   * - router pin access
     - 6 min
   * - router first pass
     - 23.5 min
   * - router first repair pass
     - stopped at 20% after 13 min

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 8 (top_signoff_8b)
     - top_eco8, repair on extracted parasitics
   * - setup WNS at SS
     - -20.1 ps
     - no violation (estimates for the changed nets)
   * - hold WNS
     - -22.7 ps
     - +10.0 ps (estimates)
   * - pins over the slew limit at SS
     - 249
     - 485 within the 10% margin, all repaired (estimates)
   * - pins over 92.16 fF
     - 2
     - not reported
   * - router violations
     - 0
     - 1,715 when stopped

Open items
----------

No ECO run has reached the end of detailed routing, so no ECO database
has been through the final report, the GDS step or sign-off, and the
figures in the last column are the resizer's own. The repair passes are
now the cost. A repair pass took 5 to 6 minutes a tenth of the die, more
than twice the first pass, although it opens workers only where
violations are, and the router grew to 16 GB. The violations lie next to
held wiring that the router treats as fixed, so many workers probably run
all eight maze iterations, which was not measured. Fewer slew buffers (the
10% margin doubled the pins to repair) may shorten both passes. The
antenna check, filler placement and the stage's exit on router
violations were not reached in any run. Nor was it checked that the
router's final write leaves the held nets' own wires as they were, which
the stage relies on. With the router left out, releasing the held nets
restored the wires of all 28,349 of them on the placement of top_eco6.
