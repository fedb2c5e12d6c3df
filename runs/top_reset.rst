Reset mend
==========

Two faults of the top appeared when a reset was asserted. At the first
core_clk edge after core_rst_n fell, wit_ready and out_valid were still
high, because their registers took the core reset synchronously from the
synchronizer, so a sink could take a beat and a source could count a
word as taken while the core domain was in reset. And each domain used
the other domain's reset through a reset synchronizer that asserts at
once: the core domain gated the START pulse and reset its end of the
crossings with core_ring_rst_n, and the ring domain formed its refusal,
STATUS.core_reset and its crossing resets from ring_core_rst_n. Those
signals changed at a time set by the reset port, not by the capturing
clock, and several registers captured them over paths of different
delay, so a ring reset could split a START between the sequencer, the
witness buffer and the table load, and a write at the fall of core_rst_n
could be taken by some of CONFIG's bits and refused by others.

Fix
---

wit_ready and out_valid are now cleared asynchronously by the core reset
synchronizer, so both fall with core_rst_n. The ring domain takes
core_rst_n as a level through a two-stage synchronizer on ring_clk
(u_ring_core_sync), and its refusal, STATUS.core_reset and the ring end of
the START, done and busy crossings use only that level. The core domain
no longer uses the ring reset: its end of the crossings is reset by the
core reset alone, and the START pulse is no longer gated. A ring reset
therefore leaves both toggles as they are, and a START that the node has
accepted is taken whole by the core domain. So that it is taken with the
configuration it was written with, the node holds CONFIG and LOAD through
a ring reset while a START is in flight (from the edge that accepts it
until the synchronized busy level or done toggle shows it taken). START's
latency is unchanged. The crossing rows of the sign-off configurations
and the SDC comments follow the new structure, and no timing exception
was added: every new path is a synchronizer first stage under the
existing bounds, or a recovery check within core_clk.

Checks
------

``make reset-domains`` (scripts/check_reset_domains.py) reads the RTL
into Yosys and fails when a register samples, through logic, a signal
that asserts asynchronously from the other domain's reset port. Its
self-test runs a bad and a good case from tests/cases/reset_domains.

.. code-block:: text

   previous RTL (0b0afd2)   RESET DOMAINS FAIL: 29 violations
   this RTL                 RESET DOMAINS PASS: 122 registers checked

The previous RTL's violations were u_ring.start_taken_q, done_toggle_q
and u_start_sync, every register reached by the gated START (sequencer,
table load, weight shifter, witness buffer), and on the ring side CONFIG,
LOAD, STATUS, reply_q, the start toggle and the done and busy
synchronizers.

The bench gained reset_handshake (seed 17): core_rst_n falls 100, 250,
400, 550, 700 and 800 ps after the edge at which an evaluation with n = 9
has a word on offer, or at which out_ready rises on an expansion with
n = 9 whose beats have waited 60 cycles, and each reset is followed by a
full case. A power-up check looks at both outputs before the first edge.
The core monitor now covers the first edge in reset and flags any
transfer there.

.. list-table::
   :header-rows: 1

   * - bench run
     - previous RTL
     - this RTL
   * - reset_handshake
     - fails: wit_ready 1 at the first edge in reset at 100, 250 and
       400 ps, out_valid 1 at 100 and 250 ps, words and beats taken
     - passes
   * - reset_core, reset_both
     - fail on the tightened monitor (beats and words taken at the first
       edge in reset)
     - pass
   * - the nine other runs
     - pass
     - pass

A zero-delay simulation applies a reset to every register at once, so no
bench run shows the split START, and the structural check stands for it.
The case of a CONFIG or LOAD write taken in the three ring cycles after
core_rst_n falls is not run.

First layout
------------

The top was laid out once with this RTL by ``make signoff`` (release
1.1's recipe, top input hash 2c1eea7597f75266), on the unchanged tile
(hash 496cda5fcdb73bfd, rebuilt from an empty build folder). Global
placement took 27.7 min, the clock tree 3.6 min with 577 hold buffers,
global route 17 min with no overflow and detailed route 63 min to 0
violations on 11 threads. The Vt stage brought hold at the flow's view
from -8.1 to +3.3 ps, with setup at +0.8 ps, and the clock ECO added its
16 buffers.
The tile signed off with SIGNOFF PASS (28 passed) and the top with
SIGNOFF PASS skarn_mle-eco (30 passed). Ten of the twelve project
checks passed. The flat timing check failed in every mode and corner
with one unconstrained endpoint, u_ring_core_sync.stage1/D, whose only
bound is the set_max_delay from core_rst_n (835 ps of slack in a probe
with report_checks), and ir_sum was not reached. This layout was
superseded before it landed, because the second part below changes the
tile and the top again.

Second part
-----------

The first part left four faults. A START whose last flit reached the top
node at the first ring_clk edge of a ring reset was still taken, because
the node decodes the write from a register that the reset clears only
at that edge, and the start toggle no longer had a ring reset. STATUS
read busy for one ring_clk cycle after core_rst_n fell, because the
synchronizers already showed the core end's reset values while the ring
end was cleared an edge later. The tile's ring node still used
asynchronously asserted copies of the other domain's reset as data. And
the wit_ready and out_valid registers had been taken off the scan
chains, since their asynchronous clear has no scan twin.

The start toggle now flips only while the ring reset is high, and busy
is qualified by ring_core_rst_n. In the tile each domain takes the other
domain's reset as a level through a two-stage synchronizer. At a ring
reset the ring end of the coefficient toggle and the hold register's
reload wait one more ring_clk edge (ring_reset_late_n), so the core end,
whose synchronizer sees the reset within 6.5 ns under the tile's bound,
is reset before the cleared toggle or a new hold value reaches it, 10 ns
after the edge that drives the pin. At a core reset the core end is
reset at once and the ring end two ring_clk edges later, so a tile core
reset must now last four ring_clk cycles (the top holds eight). The
registers of wit_ready and out_valid take a synchronous reset again and
the ports are gated by the core reset synchronizer's output, so the
registers are scan flops.

The flat timing check now lists an endpoint apart when a max-delay path
from an unclocked input port meets it, as the sign-off's rule for
asynchronous inputs has it. On the first layout's netlists it then
passes func at SS, and with the set_max_delay on the reset ports removed
it fails with one miss.

.. code-block:: text

   previous RTL, --top skarn_tile   RESET DOMAINS FAIL: 8 violations
   this RTL, --top skarn_tile       RESET DOMAINS PASS: 44 registers checked
   this RTL, skarn_mle              RESET DOMAINS PASS: 122 registers checked
   flat timing, func SS, first layout, as committed    FLAT TIMING PASS: func slow
   the same without the reset ports' set_max_delay     FLAT TIMING FAIL: func slow, 1 misses

The witness buffer's equivalence proof against the buffer with skid
entries now states the gated wit_ready, and passes. The four-state reset
simulation passes on this RTL.

The new bench runs fail on the RTL before the second part (086e790) and
pass on this RTL:

.. list-table::
   :header-rows: 1

   * - bench run
     - before (086e790)
     - this RTL
   * - reset_ring_start (within reset_ring)
     - 6 errors, the expansion ran in all six tries with ring_rst_n
       falling 0.8 to 4.7 ns before the sampling edge
     - passes
   * - reset_core_status (within reset_core)
     - 6 errors, STATUS 0x03 with core_rst_n 2.25 to 2.75 ring cycles
       before the fill
     - passes
   * - reset_core_coefficient (tile)
     - 8 errors, writes at edges 1 and 2 of the core reset refused
     - passes
   * - reset_ring_coefficient (tile)
     - 6 errors, a write completing 0.1 to 1.5 ns before ring_rst_n
       falls lost
     - passes

Second layout
-------------

Both levels were built again from an empty tile folder by ``make signoff``
with --record at both levels (tile input hash cbbbe9142f0b55b7, hold
stage a7ab7ab6356e5ac0, top input hash 768cee5446affd52). The tile took
1 h 47 min to final and 7 min for its hold stage and views.

The tile does not sign off. SIGNOFF FAIL skarn_tile, 26 passed, failed
slack only: setup at SS is -20.0 ps on 85 of 5,883 endpoints (0.85 ns
in all), every one a factor_data port path into operand_a_q.

.. code-block:: text

   fail setup/func/SS: -0.020005 ns (at least 0), factor_data[35] to operand_a_q[35]$_DFF_P_/D;
        85 of 5883 endpoints miss, by 0.8465 ns in all
   input external delay 0.8200, from the mean register clock arrival 0.2613
   data path 0.1013 (input70, place1713, OAI22x1, AO221x1, INVx1, all SLVT)
   operand_a_q clock arrival 0.2163, 45 ps before the mean

The flow ended at -23.5 ps (eco vt stage) with every cell on the paths
already in SLVT, so neither Vt stage could help. The port budget of
820 ps leaves about 100 ps for the tile's part of these paths, and this
layout's operand_clock subtree arrives 45 ps before the mean that port
delays count from. A probe on the routed tile moved the 20 clock
buffers of operand_clock to RVT: setup on these paths rose to +3.2 ps,
but hold at FF on the same paths fell from +3.0 to -7.4 ps, and an ICG
enable went to -7.0 ps, so the window cannot be met by the clock alone.
A sizing ECO on the port paths with an incremental route, and the top
then built on the tile's new views, was not attempted in this session.

The tile's project checks pass on it (slices 2,387 of 2,387 in place,
utilization 54.52%, SLVT 29.3% of cells, scan shift through its 5
chains).

The top's first run stopped at detailed placement after 54 min:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 1 instances:
   [INFO DPL-0035]  wire11699
   [ERROR DPL-0036] Detailed placement failed.

wire11699 is a BUFx16f that repair placed at (45.8, 226.9) um on the
ring_out[11] wire, 24 um inside u_tile4 (22.0 to 110.1 um across), and
the default window of 500 sites and 100 rows does not reach past the
tile's edge. DETAIL_PLACEMENT_ARGS in flow/top/config.mk widens the
window, and the run was resumed from the resized placement, which the
setting does not change.

The scan registers of wit_ready and out_valid were checked on the
resumed top's placed netlist (3_place, whose chains are stitched at
placement), with the tile's final netlist inside it.
u_witness.ready_q is bit 443 and u_output.out_valid_q bit 822 of chain
0, and the scan shift check passes through every chain:

.. code-block:: text

   chain 0: length 1095, inversion 1, 109 bits compared, 0 wrong, 0 unknown
   SHIFT PASS
   SCAN PASS: 39 chains of the top

The first layout's chain file holds neither register (top chains 0 to 3
of 1,095 to 1,096 flops, chain 4 of 134).

The resumed top took 5.3 min for the clock tree, 26.4 min for global
route and 67.7 min for detailed route, which ended with 0 violations on
11 threads. At the flow's view the routed top reads setup +16.7 ps and
hold -24.5 ps on 176 endpoints, which the Vt stage is there to repair.

The Vt stage (hash cba253dfce50776b) left the flow's view at setup
+22.6 ps and hold -1.8 ps. The clock ECO of release 1.1 and the
skarn_mle-eco sign-off were not run in this session. The Vt stage's
database was signed off in the configuration without the ECO
(signoff/skarn_mle.toml), and the project's database checks were run on
it beside the sign-off (scripts/signoff_checks.sh databases with
TOP_FINAL on the Vt stage).

.. code-block:: text

   FAIL  slack  40 of 42 items passed
         fail hold/func/FF: -0.00177 ns (at least 0), u_lookup.sram_address[56]$_DFF_P_/QN
              to u_sram7.ram/addr_in[0]; 1 of 12811 endpoints miss
         fail hold/shift/FF: the same endpoint
   FAIL  levels   fail skarn_tile: build/signoff/skarn_tile/report.json says FAIL
   FAIL  record   fail excepted_endpoints: 470, recorded as 482 (within 0.02)
   PASS  crossings 10 of 10, electrical, clocks, sdc, constrained, exceptions, drc,
         lvs, routing, power, ir, gatesim 24 of 24, bench 16 of 16, coverage, mutants, goals
   SIGNOFF FAIL skarn_mle (not signed off): 27 passed; failed: slack, levels, record

Setup at SS is +20.2 ps and the unit's power 192.04 mW. The record
compares with release 1.0's row of runs/signoff.csv, since this
configuration was not run with --record.

.. list-table::
   :header-rows: 1

   * - project check on the Vt stage
     - result
   * - top slices, floorplan, Vt mix
     - pass (3,776 of 3,776 in place, SLVT 22.2%)
   * - top scan
     - pass, 4,517 scan flops on 39 chains
   * - tile slices, utilization, Vt mix, scan
     - pass
   * - four-state reset
     - pass
   * - flat timing
     - fails at FF in both modes on the same SRAM address hold, -2.2 ps
       flat, setup +36.6 ps at SS, no unconstrained endpoint
   * - tile clock pins
     - fails, 12 of 16 pins over 60 ps at TT (worst 262.0 ps at
       u_tile4/ring_clk), since the clock buffers of release 1.1's ECO
       are not in this database
   * - IR sum
     - not run

Budgets and Vt stage on the second layout
-----------------------------------------

The tile's factor_data budget in its sign-off constraints moved from 820
to 760 ps and its cmd_* budget from 550 to 540 ps, since the flat timing
of release 1.1's databases reads those ports at 526.8 and 419.2 ps at SS
(runs/flat_timing.rst, doc/plan.rst). The flow still aims at 820 and
550 ps, so its written SDC and the tile's layout are unchanged; the
flow's SDC was written again and compared. The second layout's tile,
rebuilt from an empty folder (input hash f1a33ae932cbf3a7), was byte for
byte the earlier one and signed off with SIGNOFF PASS skarn_tile (27
passed) at the new budgets: setup +6.4 ps at SS (cmd_op[0] to the
accumulator1 clock gate's enable), hold +1.2 ps at FF (factor_data[12]
to operand_a_q[12]), 13.818 mW.

The top's Vt stage gained a launch round. A hold miss into an SRAM whose
data path is already in the slowest Vt takes a slower leaf clock buffer
at its start register, where every register on that buffer keeps 15 ps
of hold at D and SI and 20 ps of setup from Q, and the round is taken
back if the worst hold gets worse. On the second layout's routed top it
moved three leaf buffers from LVT to RVT and took hold at the flow's view
from -1.77 to +0.6 ps, with setup unchanged at +22.6 ps. After the clock
ECO the flow's view read setup +22.6 ps and hold +0.4 ps. The
skarn_mle-eco sign-off of that database passed every check but levels,
which read the tile's report while the tile's own sign-off was running
again beside it. The second layout was not signed off again after
that, because the third part below changes the tile.

Third part
----------

One fault was left. A coefficient write whose last flit reached its tile
in the ring_clk cycle after ring_rst_n fell at the unit's port was still
copied into base. The top registers the ring reset for the tiles, so the
tile's node samples its pin high at the edge that completes the write
and flips the coefficient toggle. The core end took ring_rst_n through
its two-stage synchronizer, which brought the reset to the toggle
synchronizer and the last-value register at the same core_clk edge at
which the flipped toggle arrived, so base took the coefficient and the
reset cleared the crossing only behind it. Gating the copy with the
synchronized reset alone would rest on two synchronizers resolving at
the same edge.

The node now keeps a completed write pending for one ring_clk cycle
(coefficient_pending_q) and flips the toggle at the next edge only if
that edge samples ring_rst_n high. A ring reset that falls in that
cycle drops the copy in the ring domain, before any synchronizer sees
it, so the outcome rests only on ring_rst_n meeting setup at ring_clk,
which the tile's port budget bounds. The core end also makes no copy
while its copy of the ring reset is low. The copy now lands within one
ring_clk cycle and four core_clk cycles of the completing edge, which
keeps a coefficient write followed at once by START ahead of the START
(doc/plan.rst). A ring reset that falls after the toggle has flipped
still meets the copy in the crossing, and the copy is then made whole or
dropped whole (doc/interface.rst).

.. code-block:: text

   this RTL, --top skarn_tile   RESET DOMAINS PASS: 45 registers checked
   this RTL, skarn_mle          RESET DOMAINS PASS: 122 registers checked
   four-state reset             FOUR-STATE PASS

.. list-table::
   :header-rows: 1

   * - bench run
     - before (353e72a)
     - this RTL
   * - reset_ring (top), a coefficient write to each tile with the
       unit's ring_rst_n falling 1.2 to 3.5 ns before the edge at which
       the tile samples the last flit, then an expansion with n = 6
     - 20 errors (the bench's limit, tiles 0 to 3), the write survived
       the reset in every case reached
     - passes, 40 cases
   * - reset_ring_coefficient (tile), the tile's ring_rst_n falling 0.1
       to 2.5 ns after the completing edge, resets of 2 and 8 cycles
     - 8 errors, base took the new coefficient
     - passes, base keeps its value

The tile run's cases asserted the opposite outcome before this part and
were changed to the interface's rule. The top's cases all give the tile
the same pin, low from the edge after the completing one, so the offsets
only move the fall at the unit's port. No bench run places a ring reset
in the four core_clk cycles after the toggle flips.

Third layout
------------

Both levels were built from an empty build folder by ``make signoff``
with --record at both levels (tile input hash 4c56aaae751b0578, hold
stage b5e57a9014de04ef, top input hash d70b8f08501cc576). The tile took
2 h 4 min to final and 8 min for its hold stage and views, and signs off
at the 760 and 540 ps budgets:

.. code-block:: text

   PASS  slack  30 of 30 items passed
   setup/func/SS  +0.0096 ns  sum_data[7] to operand_b_q[7]$_DFF_P_/D
   hold/func/FF   +0.0022 ns  factor_data[72] to operand_a_q[72]$_DFF_P_/D
   PASS  mutants  survivor 5: ring.assembly_gate enable stuck at 1
   SIGNOFF PASS skarn_tile: 27 passed

The flow's own view of the tile ends at -21.9 ps, on factor_data paths
timed at the layout's 820 ps budget.

The top, on the tile's new views, took 50.8 min for global placement,
3.2 min for detailed placement (no failure with the wider window), 4.5
min for the clock tree, 22.2 min for global route and 58.3 min for
detailed route, which ended with 0 violations on 11 threads. At the
flow's view the routed top read setup +10.1 ps and hold -22.5 ps, and the
Vt stage (hash c6e42712fe8fc560) left setup at +10.1 ps and hold at
-5.7 ps. Its launch round found no clock buffer that it could slow:

.. code-block:: text

   eco vt: round 1, 224 cells to a slower Vt
   eco vt: 64 budget pins of the tiles, 127 cells to SLVT, 9 kept for hold
   eco vt: 6 SRAM clock buffers to a faster Vt
   eco vt: launch round 1, no clock buffer to a slower Vt
   worst slack max 10.1
   worst slack min -5.7

A probe of the Vt stage's database at FF alone (func SDC of the flow,
propagated clocks, one corner loaded) lists the hold misses that remain.
The first is a shift path, which the sign-off times in shift mode only:

.. code-block:: text

   u_lookup.sram_address[7]/SI (from scan_in[0])   -10.80
   u_witness.head_data[58]/D                         -6.80
   u_sram9.ram/wd_in[7]                              -5.69
   u_sram8.ram/wd_in[17]                             -3.06
   u_sram4.ram/wd_in[7]                              -2.62
   u_witness.head_data[22]/D                         -1.66

The clock ECO (hash 3d0dc785a578db8e) added its 16 buffers, and the
skarn_mle-eco sign-off of its database fails on hold at FF alone, on
three SRAM write-data pins (SIGNOFF FAIL skarn_mle-eco, 29 passed;
failed: slack). DRC (3,384 s, nothing outside the stock classes on 241
of 1,204 windows), LVS, IR, frozen (5 of 5), bench (16 of 16), gate
simulation (24 of 24), mutants and levels pass, the levels check reading
this layout's tile sign-off. The unit's power is 192.6 mW, and the IR sum
of both levels is 2.543% on VDD and 2.431% on VSS (IR SUM PASS).

.. code-block:: text

   FAIL  slack  40 of 42 items passed
         fail hold/func/FF: -0.005944 ns, u_table_load.write_data[7]$_DFF_P_/QN
              to u_sram9.ram/wd_in[7]; 3 of 12811 endpoints miss, by 0.01148 ns in all
         fail hold/shift/FF: the same endpoints
   next   u_sram4.ram/wd_in[7] -2.9 ps, u_sram8.ram/wd_in[17] -2.7 ps,
          u_sram6.ram/wd_in[7] +4.2 ps

.. list-table::
   :header-rows: 1

   * - corner (func)
     - setup
     - hold
   * - SS
     - +8.2 ps
     - +18.2 ps
   * - TT
     - +149.2 ps
     - +9.5 ps
   * - FF
     - +222.8 ps
     - -5.9 ps

Every cell on these paths is RVT, the slowest Vt that the flow uses, and
their setup slack at SS is more than 700 ps, so the misses want delay
cells. Of the project checks on this database, ten of eleven pass, and the IR
sum passes. The
tile's and the top's slices, utilization (tile 54.41%), Vt mix (SLVT
31.9% in the tile, 22.4% in the top), scan shift (5 chains of the tile,
39 of the top, with u_witness.ready_q at bit 443 and
u_output.out_valid_q at bit 822 of chain 0), the floorplan, four-state
reset and tile clock pins pass. Flat timing fails at FF in both modes on
the same hold (-5.9 ps), with setup +11.9 ps at SS, and it holds the
tile's budgets: factor_data arrives 622.6 ps after the tile's mean
register clock against 760 ps, and cmd_* 451.0 ps against 540 ps, at SS.

The hand-off and its check were not run on this layout, since its top is
not signed off.

.. image:: skarn_mle_reset_3_floorplan.png
   :alt: the clock ECO's routed top of the third layout, tiles above and below the SRAM band

Hold stage trial
----------------

flow/top/eco_hold.tcl puts a BUFx2 (RVT) in front of every FF hold
endpoint under a margin whose setup slack is at least 100 ps, legalizes
the new cells with every other cell locked, and routes only the nets
that it splits, through the clock ECO's windowed route. It was tried on
the Vt stage's database in a folder of its own (holdtrial), not on the
clock ECO's result, and make signoff does not run it.

With a margin of 3 ps it placed 13 buffers and routed 26 nets to 0
violations. A probe at FF alone on the result (flow SDC, propagated
clocks) cleared every listed miss, but two pins that share the net of
u_table_load.write_data[7] with the buffered u_sram9 pin, whose load the
split had lightened, came out short:

.. code-block:: text

   u_sram6.ram/wd_in[7]   -1.60
   u_sram7.ram/wd_in[7]   -0.26
   u_sram9.ram/wd_in[17]  +0.70

A margin of 8 ps takes 60 endpoints and splits 119 nets, which also
covers those siblings.

With a margin of 8 ps it placed 60 buffers and routed 119 nets to 0
violations (about an hour on 4 threads beside the sign-off). The same
probe at FF then reads every hold endpoint met, the worst
u_sram9.ram/wd_in[17] at +0.86 ps and the next u_sram0.ram/wd_in[4] at
+3.34 ps. Setup at SS was not probed on it, and the stage was not run on
the clock ECO's result or signed off.

Fourth layout
-------------

The hold stage runs in ``make signoff`` from 83aa6e9 on: the top's
configuration reads the hold stage's database, and its cells_added and
nets_rerouted goals admit the stage's own buffers and nets (96 and 750,
from 16 and 100). The build folder was empty again, so one ``make
signoff`` with --record at both levels (TILE_SIGNOFF_CORES=4,
SIGNOFF_CORES=8, the flows at their default 8 and 11 threads) rebuilt
everything, the tile first by ``make tile-level`` in the same folder.

The tile's input hash (4c56aaae751b0578) and hold stage hash
(b5e57a9014de04ef) are those of the third layout, and the rebuild gives
the same tile: 1 h 56 min to final, 5 min for the hold stage and 2 min
for the views, and the same figures in its sign-off, which rewrote
runs/signoff.csv without a change (SIGNOFF PASS skarn_tile, 27 passed,
in 33 min beside the top's flow):

.. code-block:: text

   setup_slack_ns=0.009572 hold_slack_ns=0.002183 power_mw=13.897 synth_cells=20562
   mutants: survivor 5 (ring.assembly_gate enable stuck at 1)
   SIGNOFF PASS skarn_tile: 27 passed

The top's input hash is again d70b8f08501cc576. The top took 52 min for
global placement, 3.3 min for detailed placement, 4.9 min for the clock
tree, 21.5 min for global route and 63.3 min for detailed route, which
ended with 0 violations on 11 threads beside the tile's sign-off (2 h 40
min from the start of the top to its final report and GDS). The Vt stage
took 11 min and gives the third layout's result again:

.. code-block:: text

   eco vt: 64 budget pins of the tiles, 127 cells to SLVT, 9 kept for hold
   eco vt: 6 SRAM clock buffers to a faster Vt
   eco vt: launch round 1, no clock buffer to a slower Vt
   worst slack max 10.1
   worst slack min -5.7

The Vt stage's hash (1659e1a6a7aa1a60) differs from the third layout's,
since it covers the tile's GDS, whose header holds the time at which it
was written.

The clock ECO took 43 min (its windowed detailed route 1,718 s) and left
the flow's view, several corners in one session, at setup -1.7 ps and
hold -5.9 ps. The hold stage then read the clock ECO's database and
chose 69 endpoints under its 8 ps margin at FF, every one with at least
100 ps of setup slack, and split 136 nets. The worst were:

.. code-block:: text

   eco hold: u_lookup.sram_address[7]$_DFF_P_/SI, hold slack -11.967233 ps   (shift path)
   eco hold: u_witness.head_data[58]$_DFF_P_/D, hold slack -8.455597 ps
   eco hold: u_sram9.ram/wd_in[7], hold slack -5.943857 ps
   eco hold: u_witness.head_data[22]$_DFF_P_/D, hold slack -3.339579 ps
   eco hold: u_sram4.ram/wd_in[7], hold slack -2.857076 ps
   eco hold: u_sram8.ram/wd_in[17], hold slack -2.683465 ps

The hold stage placed the 69 buffers, routed the 136 nets in a window of
410 by 112 um (0, 100.3 to 410.4, 212.0 um) and ended with 6 markers on
M4 after 59 iterations, so the stage stopped and ``make signoff`` ended
without the top's sign-off, the project checks or the IR sum (the
make signoff run took 4 h 14 min). The markers lie at two columns of
SRAM pins where the buffers crowd (29 of the 69 buffers between x = 90
and 102 um, 21 between x = 203 and 217 um):

.. code-block:: text

   Short               u_lookup.word[43] and u_lookup.word[44]   M4 (213.605, 160.128)
   Metal Spacing       sram_write_data[0] and net18227           M4 (96.833, 132.960)
   EOL, 3 eolKeepOut   the same two nets at the same place

Neither u_lookup.word net was split by the stage: the router moved them
as neighbours. The stage wrote no database, since it stopped before its
fill. It now writes its routed database and the marker count, and a
second session routes again every net that a marker names, in a window
around them, before the fill; a second router pass in the first
session's process is avoided, since in the clock ECO such a pass was
killed, probably for memory. The stage was run again in this form on
the same clock ECO result (make top-eco-hold-level, every earlier stage
kept by its hash).

Its first session repeated the first run exactly: 69 buffers, 136 nets
and the same 6 markers. The second session found the 4 nets that the
markers name (u_lookup.word[43], u_lookup.word[44], sram_write_data[0],
net18227), but the incremental global route gave them no guides, since
it takes up only nets whose pins change, and the stage stopped. With
guides from a global route of every net (c00bb95), the second session,
started by hand on the first session's database with the same make
variables, routed the 4 nets again in a window of 221 by 83 um to 0
violations (21 after the router's first iteration), filled the rows,
and the flow's final report and GDS followed (about 20 min in all). The
hold stage's stamp was not written, since its second session was not
started by make, so the next ``make signoff`` runs the whole stage again.

A partial run of the sign-off command on this database (``signoff run
signoff/skarn_mle_eco.toml --only parasitics,slack,frozen,goals``, in
build/checks/hold_probe; not a sign-off) reads:

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   PASS  slack        42 of 42 items passed
   setup/func/SS  +0.008189 ns  out_ready to u_output.out_data[0]$_DFFE_PP_/D
   hold/func/FF   +0.003792 ns  u_table_load.write_data[4]$_DFF_P_/QN to u_sram0.ram/wd_in[4]
   hold/func/SS   +0.020482 ns,  hold/func/TT +0.015233 ns,  setup/func/TT +0.14917 ns,  setup/func/FF +0.22276 ns
   cells_added 85 (at most 96), cells_moved 0, cells_removed 0, cells_resized 0
   nets_rerouted 550 (at most 750)

Its goals check errs on the goals whose figures come from checks that
the partial run left out (bench cycles, die area), so its verdict is
SIGNOFF FAIL by design of the partial run. DRC, LVS, the bench, gate
simulation, IR, the project checks, the IR sum, the hand-off and the
hand-off check were not run on this database.

The database phase of scripts/signoff_checks.sh, run by hand on the same
databases beside nothing else (build/checks_probe), passed ten of its
eleven checks before this record was written: the slices, utilization,
Vt mix (SLVT 22.4% at the top) and scan shift of both levels (the top's
39 chains in 1,105 s), the floorplan, the four-state reset and the tile
clock pins. Flat timing had passed func at SS (setup +12.1 ps, hold +20.5 ps), shift at
SS and func at FF (hold +3.8 ps, setup +216.9 ps) and was still timing
shift at FF; its result is not recorded. The IR sum needs the top's
sign-off report and did not run.
