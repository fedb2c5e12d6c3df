Top ECO on run 8
================

The routed top of run 8 missed setup by 38.0 ps and hold by 8.5 ps in the
flow's final report, and sign-off read 249 pins over the slew limit. The
ECO stage (flow/top/eco.tcl, make top-eco) reads the final database with
both corners and the extracted parasitics, repairs on it, places only new
and resized cells, removes the wires of every net that touches them, and
routes again along the updated guides. Its result goes through the
flow's own final report and GDS steps as FLOW_VARIANT eco.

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

The tool lines of the first three:

.. code-block:: text

   rsz::Resizer::estimateSlewsAfterBufferRemoval(...)
   [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.
   [ERROR DPL-0033] detailed placement checks failed.
    place13513 (BUFx4_ASAP7_75t_L) overlaps _19282_ (NAND2x1_ASAP7_75t_R)

The router's track assignment took 133,472 vertical and 101,204 horizontal
wires (132,905 and 100,846 in the first route), although only 790 nets had
lost theirs, and its first iteration ran at the pace of the first route.
An ECO at the top therefore costs about as much as the first detailed
route (80 minutes on 8 threads) unless the router can be kept to the
changed region.

Sign-off of the top in this landing is the run on the database of run 8,
before any ECO. The ECO stage is kept as a make target of its own (make
top-eco) and is not part of make signoff until one of its results is
signed off.
