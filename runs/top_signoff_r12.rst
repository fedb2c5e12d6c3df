Release 1.2 top sign-off (top_signoff_r12_1)
============================================

``make r12-signoff`` ran from 19:03 to 20:27 on the databases of
top_route_r12_b, with release 1.2's tile kept by its input hash and the top
kept by the hash written after its build (e3ce0124f1e69342). The top's Vt
stage moved 87 cells to a slower Vt for hold and 38 plus 129 to SLVT for
setup and the tiles' budget pins.

The tile's sign-off gave SIGNOFF PASS skarn_tile-r12 (28 passed). The top's
gave SIGNOFF FAIL skarn_mle-r12: 27 passed, and slack, goals and record
failed. drc passed in 3,528 s::

   FAIL  goals        5 of 7 items passed
   figures: ... power_mw=186.34 period_ns=1 setup_slack_ns=0.016726 hold_slack_ns=-0.002414 ...
   SIGNOFF FAIL skarn_mle-r12 (not signed off): 27 passed; failed: slack, goals, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (eco_signoff_4)
     - release 1.2
     - target
   * - core_clk arrival at SS, top's registers
     - 556.1 ps
     - 421.3 ps
     - at most 400 ps, not met
   * - ring_clk arrival at SS
     - 397.9 ps
     - 367.1 ps
     - at most 397.9 ps, met
   * - unit power at TT
     - 190.42 mW
     - 186.34 mW
     - at most 181.0 mW, not met
   * - top cells
     - 28,753
     - 27,498
     - at most 28,753, met
   * - top drop, VDD and VSS
     - 2.20%, 2.08%
     - 1.79%, 1.71%
     - sum with the tile at most 2.3%, met (ir_sum)
   * - setup at SS
     - not read here
     - +16.7 ps
     - at least 0
   * - hold at FF
     - +3.8 ps
     - -2.4 ps
     - at least 0, not met

The worst VDD drop is at place15556 (198.9, 193.1) and the worst VSS drop
at place17668 (199.0, 192.8), repair buffers in the upper corridor beside
u_tile5. The hold miss is one scan path at FF in both modes,
u_sequencer.cmd_valid[2] to u_weight.weight_q[54]/SI: the capture branch
(u_weight's gate, twelve pads) is 41 ps later at FF than the launch branch
(u_sequencer's control gate, ten pads) after common-path pessimism, and
the flow's hold repair had left +10.0 ps on the global-route estimate.
The Vt stage reads the same -2.41 ps on the flow's extraction. Its launch
buffer place14570 (BUFx2) is LVT in the routed top and SLVT after the Vt
stage, and the path's only other data cell is the register. The buffer
also drives u_tile2/cmd_valid, one of the tiles' budget pins, whose step
moves the cells of the worst paths into those pins to SLVT although that
pin has 400 ps of setup slack in this top, and judges each cell's hold
reserve before any of the batch is swapped. Not swapping that buffer is
the next fix, and it needs the Vt stage to change.

Power by group
--------------

``make power-groups LEVEL=top`` on the same databases, with the sign-off
run's activity (TOP_SIGNOFF=build/signoff/skarn_mle-r12,
TILE_SIGNOFF=build/signoff/skarn_tile-r12, MEASURE_OUT=build/r12/measure),
gives the sign-off's 186.340 mW to the microwatt. Against release 1.1
(measure_1.1), in mW at TT on the sign-off workload:

.. list-table::
   :header-rows: 1

   * - group
     - release 1.1
     - release 1.2
     - change
   * - top clock (tree, pads, spines, gates, clock steps)
     - 3.304
     - 3.936
     - +0.632
   * - registers
     - 5.588
     - 5.584
     - -0.004
   * - design repair
     - 9.802
     - 9.769
     - -0.033
   * - hold buffers
     - 0.118
     - 0.125
     - +0.007
   * - logic, synthesized buffers, ports, select tree, ties
     - 3.731
     - 3.697
     - -0.034
   * - the top's own cells
     - 22.544
     - 23.112
     - +0.568
   * - ten SRAMs
     - 58.836
     - 58.849
     - +0.013
   * - eight tiles
     - 109.038
     - 104.379
     - -4.659
   * - unit
     - 190.418
     - 186.340
     - -4.078

The tiles' trees save 4.66 mW. The top's tree draws 0.63 mW more than
release 1.1's: its 228 branch buffers are BUFx12f and BUFx16f in SLVT
(2.306 mW, 1.059 of it internal), and its 232 pads 0.58 mW. Design repair
on the tile result buses (5.928 mW) and SRAM outputs (2.200 mW) is as
before. Reaching 181.0 mW needs 5.3 mW more, which is about half of the
top's design repair, so smaller branch buffers alone cannot close it.

Project checks
--------------

Of the checks on the final databases, tile slices, utilization, Vt mix
and scan, top slices, top Vt mix, four-state reset, tile clock pins, top
scan and the IR sum passed. Two failed:

- top_floorplan stopped with an error (check_floorplan.tcl line 272) after
  it read no routing layer and no macro halo for the top, because release
  1.2's configuration includes release 1.1's by a path relative to its own
  folder, which the check's reader of settings did not follow. The reader
  now follows such includes. Run again by hand on the same databases with
  release 1.2's configurations, every item passes but tile_utilization,
  53.4% of the tile core against the check's floor of 54.0%: release 1.2's
  tile has fewer clock cells in release 1.1's outline (176 tree buffers
  against 564). The tile's own check reads 53.00% and passes, since it
  allows 54% plus or minus 2 points. Given a configuration that includes
  a missing file, the check fails (routing_layers and keep_out_setting,
  exit 1); on release 1.1's placement and configuration it still passes
  both items.
- flat_timing failed the 40 ps clock balance at SS in both modes: 13 of
  u_tile7's 2,660 core_clk registers lie 40.0 to 44.7 ps before the top's
  mean of 421.3 ps, and every tile's mean lies within -13.0 and +15.1 ps.
  At FF it failed the same -2.4 ps hold path. Setup holds at SS (+12.0 ps).

Not done: the tile's hold margin derived again from flat timing, the
hand-off views of release 1.2, and a release run from an empty build
folder.

CI dry run
----------

A fresh clone of f59f685 (the floorplan check's change among the files
that CI runs), ``env -i`` with HOME set to a scratch folder,
SIGNOFF_CORES=4 and ``bash .ci/run``, passed 11 of 11 in 2,857 s. Later
commits change records, documents and signoff/pending only.

Second top: wide spine nets (top_signoff_r12_2)
-----------------------------------------------

Built from the seed placement with a01ce10's configuration (spine nets
on a 0.16 um rule at the default spacing, no power recovery): tree step
8 min (top_cts_r12_wide_b), global-route stage 33 min with 0 overflow
(top_grt_r12_nr), detailed route 40 min to 0 violations (9,322 after
the first pass), finish and the Vt stage, input hash d9d15921092093aa.
``make r12-signoff`` then took 83 min on this machine.

- SIGNOFF PASS skarn_tile-r12, 28 passed (setup +6.2 ps, hold +6.5 ps,
  13.05 mW), the same tile database as tile_signoff_r12_1.
- SIGNOFF FAIL skarn_mle-r12: 26 passed (drc, lvs, ir, routing, equiv,
  gatesim, mutants among them); failed electrical and goals; open slack
  and record.

.. list-table::
   :header-rows: 1

   * - figure
     - top_signoff_r12_1
     - top_signoff_r12_2
   * - core_clk insertion at SS, mean of the top's registers
     - 421.26 ps
     - 369.03 ps (goal met; its pending row removed)
   * - ring_clk insertion at SS
     - 367.13 ps
     - 313.60 ps
   * - setup at SS
     - +16.7 ps
     - +28.4 ps
   * - hold at FF
     - -2.4 ps (one scan path)
     - -8.8 ps, 36 of 12,811 endpoints, -114.4 ps in all
       (u_table_load.low_q[23] to write_data[23])
   * - worst slew
     - within 0.32 ns
     - wire847/A 0.3663 ns at SS, one pin
   * - unit power at TT
     - 186.34 mW
     - 186.53 mW (macros 163.22, top clock 3.78, sequential 5.58,
       combinational 13.95, leakage 1.41)
   * - top IR drop
     - 1.79% / 1.71%
     - 1.78%
   * - top placed cells
     - 27,498
     - 27,663
   * - port skew
     - not recorded here
     - 39.2 ps

Project checks (signoff_checks.sh): 10 of 12 pass. flat_timing fails the
FF hold (-8.8 ps, the same path) and the 40 ps balance: the top's mean
is now 369.0 ps, and u_tile3 and u_tile6 (-8.0 to +43.2 ps) and u_tile7
(-1.2 to +50.0 ps) have 1,553 core_clk registers more than 40 ps late.
top_floorplan fails the tile's utilization (53.4% against 54.0%) as
before. Not run on this build: an ECO for the hold and slew misses, the
hand-off views and their check, and power by group and clock stages.
Pictures: runs/skarn_mle_1.2_wide_floorplan.png and
runs/skarn_mle_1.2_wide_tile_clocks.png; the spines now run mostly along
the corridors and the SRAMs' edges, with one detour
of the lower core_clk spine over u_sram6 and u_sram7 to u_tile3.
