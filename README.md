# Skarn-MLE

Skarn-MLE computes equality tables and multilinear evaluations over
GF(2^128), in the canonical binary tower, for one sumcheck cluster of a
prover accelerator. It emits eight table entries a cycle for tables of up
to 2^19 entries, and evaluates a packed 2^22-bit witness column at 64 bits
a cycle. It is built on ASAP7 at 1.0 GHz as eight hardened tiles
(`skarn_tile`, each a pipelined Karatsuba tower multiplier with its
accumulators and a ring node) under a top (`skarn_mle`) that holds ten
256x128 SRAMs, the lookup and sum logic, the sequencer, the output buffer
and the configuration ring. The specification is in doc/plan.rst and
doc/interface.rst, and the integration notes for release 1.1 in
doc/integration.rst.

![release 1.1: tiles (green) above and below the SRAM band (yellow) and the M6 spine (blue)](runs/skarn_mle_1.1_floorplan.png)

The RTL on main mends four faults of release 1.1 at the assertion of
either reset (Open items lists them) and three that earlier commits of
the mend brought in and that no release holds: a START whose last flit
reached the top node at the first ring_clk edge of a ring reset ran,
STATUS.busy read 1 for one ring_clk cycle after core_rst_n fell, and a
coefficient write that completed in the ring_clk cycle after ring_rst_n
fell was copied into base (runs/top_reset.rst). `make signoff` builds
this RTL with release 1.1's recipe and one stage more: both levels from
RTL, the top's Vt stage, the clock ECO, and a hold stage that puts a
delay buffer before each hold endpoint of the top under 8 ps at FF
(flow/top_hold.mk). It signs off the tile (skarn_tile) and the top's
final database (skarn_mle-eco). No layout of this RTL is signed off at
both levels yet. Its fourth layout (reset_signoff_4, RTL of 17903e9,
recipe of 83aa6e9), built by one `make signoff` from an empty build
folder, has a signed-off tile (SIGNOFF PASS skarn_tile, setup +9.6 ps at
SS, hold +2.2 ps at FF), and its top was routed to 0 violations and
passed the Vt stage and the clock ECO. Its hold stage placed 69 buffers
but left 6 router markers on M4 at two SRAM pin columns, so that `make
signoff` stopped before the top's sign-off. The stage now routes the
nets named in the markers again in a second session, which on that
database, started by hand, routed clean; a partial run of the sign-off
command on the result (slack, frozen and goals only, not a sign-off)
reads setup +8.2 ps at SS and hold +3.8 ps at FF, 85 cells added and 550
nets routed again (runs/top_reset.rst, Fourth layout). The top's
sign-off, the project checks, the IR sum, the hand-off and its check
have not run on it. Release 1.1 (e564cd2) stays the last signed-off
layout. It holds none of these mends, and the table below is release
1.1's.

Release 1.1 is release 1.0 with a clock buffer beside each of the 16
tile clock pins, added by an ECO on release 1.0's routed top
(runs/top_eco_clock.rst), and with hand-off views that the cluster can
time as delivered (runs/handoff_views.rst). Its ECO is a scripted stage
with its own sign-off configuration (signoff/skarn_mle_eco.toml, named
skarn_mle-eco, with a [frozen] table against the Vt stage's routed top).
One uninterrupted `make signoff` in a fresh clone of e564cd2 gave SIGNOFF
PASS at skarn_tile (tile_signoff_11) and at skarn_mle-eco
(eco_signoff_4), and every project check passed (12 of 12); `make
handoff` and `make handoff-check` followed in the same clone
(runs/release_1.1.rst). Release 1.0 stays signed off as
runs/release_1.0.rst records it. signoff/pending holds rows for release
1.2's top only. `make handoff` now writes its views as tables over
transition and load (handoff_dev_3), checked at seven conditions at the
ports.

## Targets and results

Each figure names its run, whose record is in runs/ (runs/runs.csv has
the table of runs), and the commit of the build that made it. The
figures come from the sign-off command or from the project's scripts.
Figures on paths through the SRAMs rest on their typical-only view and
are estimates.

| target | limit | measured | run, commit |
| --- | --- | --- | --- |
| expansion, 2^19 entries | at most 65,536 cycles (bench_expand_cycles) | 65,536 | tile_signoff_11, eco_signoff_4, e564cd2 |
| evaluation, 2^22 bits | at most 65,600 cycles (bench_eval_cycles) | 65,554 | tile_signoff_11, eco_signoff_4, e564cd2 |
| testbench on RTL and netlists | every run passes | every run on RTL and gates at both levels (15 bench and 22 gate-simulation items at the top) | tile_signoff_11, eco_signoff_4, e564cd2 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | tile_signoff_11, eco_signoff_4, e564cd2 |
| mutants | 26 of 30, and 14 of 20 in control logic | top 27 and 18, 5 survivors; tile 29 and 20, 1 survivor | tile_signoff_11, eco_signoff_4, e564cd2 |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks, lock and record compared | tile_signoff_11, e564cd2 |
| top sign-off (the ECO's configuration) | SIGNOFF PASS | SIGNOFF PASS, 31 checks, lock, [frozen] and record compared | eco_signoff_4, e564cd2 |
| ECO: cells and nets | only the new buffers, only the nets they change | 16 cells added, none moved, resized or removed; 94 nets routed again (24 by the stage, 70 neighbours moved by the router); 0 router violations; detailed route 33 min on 8 threads | [frozen] figures of eco_signoff_4, top_eco_clock_4 |
| tile clock pins | at most 60 ps of slew at TT | 30.1 ps at TT (u_tile3/ring_clk), 40.9 ps at SS, 25.5 ps at FF; release 1.0 had 242.4 ps at TT | tile_clock_pins check in make signoff, e564cd2 |
| tile setup and hold at SS and FF, 5% OCV | at least 0 | +7.8 ps setup (cmd_op[1]), +0.9 ps hold at FF (factor_data[0]) | tile_signoff_11, e564cd2 |
| top setup at SS, TT and FF | at least 0 | +16.6 ps at SS, +152.0 ps at TT, +221.5 ps at FF | eco_signoff_4, e564cd2 |
| top hold at SS, TT and FF | at least 0 | +19.7 ps at SS, +12.7 ps at TT, +3.8 ps at FF | eco_signoff_4, e564cd2 |
| top port-register skew | 50 ps at each corner | 40.3 ps SS, 35.0 ps TT, 31.0 ps FF (u_output.skid_valid_q[1]), no port register over | eco_signoff_4, e564cd2 |
| clock-pin slew at TT | at most 60 ps | tile 21.9 ps; top registers 42.5 ps (u_table_load.low_q[57]) | tile_signoff_11, eco_signoff_4, e564cd2 |
| signal slew | at most 320 ps | tile 272 ps; top 310.5 ps at SS, 290.2 ps at TT (_26826_/A) | tile_signoff_11, eco_signoff_4, e564cd2 |
| tile utilization | 54% | 53.94% | tile hold stage, scripts/check_utilization.tcl, e564cd2 |
| SLVT share | at most 32% of cells | tile 26.4%, top 19.2% | tile hold stage and the ECO, scripts/check_vt_mix.tcl, e564cd2 |
| register slices | 98% within two rows after routing | tile 100.0% (2,387), top 100.0% (3,776) | tile hold stage and the ECO, scripts/check_slices.tcl, e564cd2 |
| scan shift, every chain | no bit lost or inverted | tile 5 of 5, full unit 39 of 39 | tile hold stage and the ECO, scripts/scan_shift.sh, e564cd2 |
| routing and DRC | no overflow, no marker outside the stock classes | top: 0 router violations; deck finds nothing outside the stock classes on 241 of 1,204 windows (100,542 stock markers in 18 rules) | top_eco_clock_4, eco_signoff_4, e564cd2 |
| channels between tiles | at most 10 um | 7.9 to 8.3 um | the ECO, scripts/check_floorplan.tcl, e564cd2 |
| static IR drop | 3% per rail (0.5% tile, 2.5% top) | tile 0.33% VDD and 0.30% VSS; top 2.20% VDD and 2.08% VSS; sum 2.53% VDD and 2.38% VSS | tile_signoff_11, eco_signoff_4 and make ir-sum, e564cd2 |
| flat timing across the levels | met at SS and FF in both modes | setup +16.7 ps at SS; hold +19.7 ps at SS and +3.8 ps at FF in both modes, +12.3 ps inside the tiles at FF (release 1.0: +9.0) | flat_rel11, scripts/flat_timing.tcl, 68f0984; the same worst slacks from the flat timing check of make signoff at e564cd2 and from the corrected script (flat_rel11_fix, runs/flat_timing.rst) |
| tile clock balance seen flat | no wider than release 1.0 (core_clk 512.5 to 571.3 ps at SS, one register a tile) | tile means at 528.5 to 579.5 ps on core_clk and 382.3 to 420.9 ps on ring_clk at SS, single registers 511.5 to 597.1 ps on core_clk (-44.6 to +41.0 ps from the top's 556.1 ps); measured as release 1.0 was, one register a tile, 518.5 to 569.6 ps | flat_rel11_fix, runs/flat_timing.rst; flat_rel11, 68f0984 for the one-register figure |
| tile port budgets seen flat | within the tile's budgets | every func port within its budget, counted from the mean of the tile's own registers: cmd_* 419.2 ps against 550, result_* 234.4 ps against 250 at SS (u_tile5); in shift the tiles' scan_in pins read 3,428.1 ps against 3,000 at SS and 3.5 ps early at FF, reported only, since flat hold is at least +3.8 ps | flat_rel11_fix, runs/flat_timing.rst |
| hand-off views | no kinder than flat timing by more than 1 ps at any port, corner and mode | every view passes at SS, TT and FF in both modes at each of four port conditions, largest difference 0.0 ps (2,256 func and 156 shift figures a corner and condition); release 1.0's views fail by up to 144.7 ps, the first views of release 1.1 (set at one condition) by up to 132.5 ps; LEF pins, SDCs (0.001 ps) and the 39 scan chains pass | handoff_1.1b, runs/release_1.1.rst, e564cd2 |
| four-state reset | no unknown control output | pass | scripts/four_state_reset.sh, e564cd2 |
| cell count | about 175,000 planned (20,000 tile, 15,000 top) | 201,353 (21,575 tile, 28,753 top) | tile hold stage and top_eco_clock_4, scripts/cell_counts.tcl, e564cd2 |
| die area | outline never grows | tile 88.02 x 72.36 um, top 420.336 x 271.08 um, as at RTL freeze | goals check of tile_signoff_11 and eco_signoff_4, e564cd2 |

## Release 1.2 (in progress)

Release 1.2 keeps release 1.1's RTL, testbench, pins, pin order, outlines
and locked limits, and builds the layout again with clocks designed from
the floorplan (doc/plan.rst, Clock distribution of release 1.2), a denser
top grid over the tiles, repair margins measured against extraction, and
hand-off views as tables. It is built by `make r12-TARGET`, which runs a
target of the flow with release 1.2's configurations (flow/r12.mk,
flow/r12/) and folders (build/r12), and signed off by `make r12-signoff`
in its own sign-off configurations, signoff/skarn_tile_r12.toml
(skarn_tile-r12) and signoff/skarn_mle_r12.toml (skarn_mle-r12), which
include the locked limits and hold the targets below as goals. Until its
release run passes, `make signoff` builds release 1.1.

| target | release 1.1 | release 1.2 | measured so far | run, commit |
| --- | --- | --- | --- | --- |
| core_clk insertion at SS, mean over the top's registers | 556.1 ps | at most 400 ps | met: 369.0 ps (sign-off goal passes) with the spine nets on a 0.16 um rule at default spacing; 421.26 ps in the first build (default-rule spines) | top_signoff_r12_2, a01ce10; top_signoff_r12_1, 4ed1e40 |
| tile registers seen flat at SS against the top's mean | -44.6 to +41.0 ps (flat_rel11_fix) | within 40 ps | not met: u_tile3 and u_tile6 -8.0 to +43.2 ps, u_tile7 -1.2 to +50.0 ps (1,553 registers beyond 40 ps); the top's mean fell to 369.0 ps faster than the far tiles' pins | top_signoff_r12_2, a01ce10 |
| ring_clk insertion at SS | 397.9 ps | no longer than release 1.1 | met: 313.6 ps (sign-off) | top_signoff_r12_2, a01ce10 |
| tile's own core_clk insertion at SS | 239.2 ps | at most 160 ps | 142.1 ps | tile_signoff_r12_1, f489dd8 |
| unit power at TT on the sign-off workload | 190.42 mW | at most 181.0 mW | not met: 186.53 mW (top's own cells 23.3 mW, clock 3.78); 186.34 mW in the first build; power recovery after global route stopped unfinished (top_grt_r12_recover) | top_signoff_r12_2, a01ce10 |
| tile power at TT | 13.63 mW | at most 13.2 mW | 13.05 mW (clock 1.59 against 2.15) | tile_signoff_r12_1, f489dd8 |
| IR drop, sum of both levels | 2.53% VDD, 2.38% VSS | at most 2.3% each | met (ir_sum passes): top 1.78%, tile 0.33% | top_signoff_r12_2, tile_signoff_r12_1 |
| cells | 21,575 tile, 28,753 top | no more | met: tile 21,113, top 27,663 placed cells | top_signoff_r12_2, tile_signoff_r12_1 |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS in skarn_tile-r12 | SIGNOFF PASS, 27 checks, setup +6.2 ps, hold +6.5 ps; again with 28 (record among them) beside the top's sign-off | tile_signoff_r12_1, f489dd8; top_signoff_r12_1 |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS in skarn_mle-r12 | SIGNOFF FAIL: electrical (one pin, wire847/A, 0.3663 ns against 0.32 at SS), goals (power), open slack (hold -8.8 ps at FF, 36 endpoints) and record; 26 passed, drc, lvs and ir among them; setup +28.4 ps at SS. Project checks: 10 of 12 pass; flat_timing fails the 40 ps balance and the FF hold, top_floorplan the tile utilization (53.4% against 54.0%) | top_signoff_r12_2, a01ce10 |
| hand-off views | no kinder than flat by more than 1 ps | tables over the range, checked at its ends and inside | index points at every quarter, raised from interior points: check passes on release 1.1's databases, and ten sampled points off the grid are at most 0.73 ps kinder; on the first routed release 1.2 top (after the Vt stage's hold return) `make r12-handoff` and `make r12-handoff-check` pass, 42 comparisons at 0.0 ps, LEF pins, chains and SDCs | handoff_dev_4, handoff_dev_4_check, handoff_dev_4_sample; handoff_r12_1, ee03f6b |
| tile hold margin | 18 ps in the tile alone | what flat timing shows is needed | none needed: no register pair parts at a tile clock pin, and the worst pair of each clock reads 7.6 and 13.4 ps at FF both flat and alone; the 18 ps stage is kept for its Vt saving (about 0.05 mW a tile) | tile_hold_r12, cae8dc7 |

The tile of release 1.2 took synthesis to placement from release 1.1's
build, whose inputs to those stages are the same, and its build folder
holds release 1.2's input hash. The top takes release 1.1's netlist and
placement by a recipe of its own (`make r12-top-seed`, which reads the
placed design as DEF on release 1.2's tile abstract and builds release
1.2's grid on it), so a release run from an empty build folder builds
release 1.1's top to placement first. Its clock is matched on a global
route (runs/top_clock_r12.rst). No release run from an empty build
folder has been made.

The second release 1.2 top (top_signoff_r12_2, built from a01ce10's
configuration, input hash d9d15921092093aa) puts its 27 spine nets on a
0.16 um rule at the default spacing (at the wide-wire spacing the global
router charged them far past their tracks and routed a net to the die's
edge, runs/top_clock_r12.rst), with no power recovery after global route.
Its make r12-signoff took 83 min: SIGNOFF PASS skarn_tile-r12 (28
passed) and SIGNOFF FAIL skarn_mle-r12, whose misses are in
signoff/pending. The figures in the table are this build's unless a
row names the first build (top_signoff_r12_1). Not run on it: the
hand-off views and their check (run on the first build, handoff_r12_1),
the power-group and clock-stage measurements, and a release run from an
empty build folder. Its pictures are runs/skarn_mle_1.2_wide_floorplan.png
and runs/skarn_mle_1.2_wide_tile_clocks.png (make top-image-floorplan
top-image-clocks on its Vt stage's database); runs/skarn_mle_1.2_*.png
without 'wide' are the first build's.

## Building and testing

The test command, which CI runs through .ci/run, is

    make test

It runs the model's self-test, the multiplier unit bench at depths 3 to 6,
`signoff run --only lock,design,bench,mutants,coverage` on the top's and
the tile's configurations, the tile flow through placement, `signoff run
--early` on the placed tile and on the synthesized top, the floorplan
check on the placed tile and the flow settings, the tile views from the
placed tile, the four-state reset simulation, and release 1.2's tile
through placement and its own clock tree (`make r12-tile-cts`). It ends
with a line "N passed, N failed".

`make signoff` rebuilds each level to GDS only when the content of its
inputs (its RTL, flow and constraints, and for the top the tile's LEF and
Liberty views) differs from the hash stored with the cached build, so
that a run can resume from the build cache of an earlier one. It builds
the tile with its ECO stages (`tile-eco`, `tile-eco-vt`), then the tile's
hold stage (`tile-hold`) and views, then the top and the top's Vt stage
(`top-eco-vt`), which together make release 1.0, and then the ECO of
release 1.1 (`top-eco-clock`, eco/tile_clock.mk): a buffer beside each
tile clock pin on the Vt stage's result, routed in a window with only the
changed nets, then a Vt round on its extraction and the final report and
GDS (results under clock), and then the hold stage (`top-eco-hold`,
flow/top_hold.mk, flow/top/eco_hold.tcl) on the clock ECO's result: a
BUFx2_ASAP7_75t_R before each register or SRAM input whose hold slack at
FF is under 8 ps and whose setup slack is at least 100 ps, at most 80 of
them, legalized with every other cell locked, only the nets that they
split routed again, then the final report and GDS (results under hold,
the database that sign-off, the checks and the hand-off read). The
stages on routed databases have stamps of their own, so each is redone
when it or its input changes. The tile's
sign-off run starts as soon as the tile's views are written and runs
beside the top's build and the ECO (TILE_SIGNOFF_CORES threads, 6 by
default), since the top's levels check reads the tile's finished run.
Once the hold stage is done, the sign-off command runs on the top's
final configuration, signoff/skarn_mle_eco.toml (SIGNOFF_CORES threads), and
beside it the part of scripts/signoff_checks.sh that reads only the final
databases: the slice, utilization, Vt mix, floorplan and scan shift
checks of both levels, the tile clock pins, flat timing and the
four-state simulation. The IR sum, which reads both sign-off reports,
follows. Each stage's time goes to build/signoff_stages.log. From an
empty build folder release 1.0's stages took 5 h 51 min on 8 flow
threads (runs/release_1.0.rst); the ECO stage took 48.5 minutes, and with every stage cached `make signoff`
takes 1 h 14 min: 25 min of tile sign-off, then 50 min of the ECO's
sign-off with the database checks beside it (runs/release_1.1.rst). Per-stage targets
are `make tile-synth`, `tile-floorplan`, `tile-place`, `tile-cts`,
`tile-route`, `tile-final`, `tile-views` and the same for `top-`, with
`top-grt` to stop at global route.
`make witness-proof` runs the proofs
behind the witness buffer (tests/formal/witness_skid).
`make top-image-floorplan` and `make top-image-clocks` draw the top and
the clock nets to the tiles (TOP_FINAL, TOP_IMAGE_RELEASE).

`make handoff` writes build/handoff/skarn_mle-RELEASE (HANDOFF_RELEASE,
1.1 by default) from the top's final database: the full unit's GDS (tiles merged, SRAM cells empty) and the
tile's GDS, the abstract LEF, late and early Liberty views at SS, TT and
FF, both netlists and SPEF files, stand-alone SDCs by mode and corner,
and a scan chain file. `make handoff-check` checks the LEF's pins against
the RTL and doc/integration.rst, the chain file against the delivered
netlists and the chain table, the delivered SDCs against the sign-off
SDCs, and fails when a Liberty view is kinder than flat timing of the
delivered netlists and parasitics by more than 1 ps at any port, at each
of four conditions at the ports: the pin table's loads at an ideal input
slew, the sign-off's BUFx4 input driver with 16 and with 40 fF more on
every output, and a 60 ps transition at the clock ports.

Tools used: the installed `signoff` command, which is the project's
sign-off and the only source of a SIGNOFF PASS; OpenROAD-flow-scripts with
OpenROAD and Yosys (read_slang); OpenSTA; Verilator; Icarus Verilog;
SymbiYosys with z3; KLayout; Python 3 with NumPy; ImageMagick (`magick`,
for the run pictures only). The ASAP7 platform of the flow is the only
kit used.

## Repository

| folder | contents |
| --- | --- |
| rtl/ | SystemVerilog, one module per file |
| tb/ | the sign-off testbench, the tile bench and the multiplier unit bench |
| model/ | reference model and its self-test |
| tests/cases/ | generated bench data, with its generators |
| tests/models/ | the project's simulation model of the kit's clock gate |
| tests/four_state/, tests/scan/ | benches of the four-state and scan shift scripts |
| tests/formal/ | proofs behind the witness buffer without skid entries |
| constraints/ | SDC by level and mode |
| flow/ | flow configurations and hooks by level, shared procedures |
| scripts/ | target checks that the sign-off command does not make |
| signoff/ | sign-off configurations, locked limits, open items |
| eco/ | the ECO of release 1.1 on release 1.0's routed top |
| doc/ | specification, interface, design review |
| runs/ | run table, run records, layout pictures |

## Open items

- Release 1.1 (e564cd2), the last signed-off layout, has four reset
  faults that the RTL on main mends (runs/top_reset.rst). A ring reset
  alone can split a START between the capture registers of the
  sequencer, the witness buffer, the table load and the weight shifter,
  so the sequencer enters an evaluation and hangs with wit_ready low
  until a core reset, or a table load writes SRAM entries that the host
  did not name. wit_ready and out_valid stay high at the first core_clk
  edge in a core reset, so a word or a beat is transferred while the
  core domain is in reset, and they show their flops' power-up values
  before the first edge. A write that completes at the ring_clk edge at
  which core_rst_n falls can be taken by some of CONFIG's bits and
  refused by others. A coefficient write at the instant of a core reset
  can leave a malformed flit on a tile's ring_out, such as a read header
  that the next tile answers.
- The layout of the RTL on main: the tile of reset_signoff_3 signs off
  (SIGNOFF PASS skarn_tile, setup +9.6 ps at SS, hold +2.2 ps at FF), and
  its top, after the Vt stage and the clock ECO, failed its skarn_mle-eco
  sign-off on hold at FF alone (-5.9 ps on u_sram9.ram/wd_in[7], three
  SRAM write-data pins in all, on RVT paths). The fourth layout
  (reset_signoff_4) rebuilt both with the hold stage in `make signoff`,
  whose first form stopped on 6 router markers; the two-session stage
  routed clean, and its result has had only a partial sign-off run. The
  top's sign-off from one `make signoff`, the project checks, the IR sum,
  the hand-off and the hand-off check are still to run.

- Each tile is clocked later than in release 1.0, by 3.8 to 43.1 ps at
  the tile pins at SS, although every new buffer is in the fastest Vt that
  its balance allows (14 of 16 in SLVT): a buffer costs more delay than
  the lighter load saves on the long wires. The tiles' registers seen flat
  stay within release 1.0's spread measured the same way, one register a
  tile (518.5 to 569.6 ps against 512.5 to 571.3 ps on core_clk at SS);
  their means are 528.5 to 579.5 ps (flat_rel11_fix),
  the top's hold at FF fell from +5.1 to +3.8 ps, and setup at SS rose
  from +16.0 to +16.6 ps. A tap of the buffers from an earlier point of
  the tree would need a new route of the feeding nets
  (runs/top_eco_clock.rst).
- The ECO's detailed route opens a window over most of the band (392 by
  131 um), because the nets that feed the buffers span both tile rows,
  and takes 33 minutes; the router also moved 70 neighbouring nets. A
  second router pass in one session was killed, so the stage runs the
  router once and places each buffer where no kept M1 or M2 wiring lies
  over its pins.
- The hand-off views are tables over data transition (0 to 320 ps),
  clock transition (0 to 100, 60 and 72 ps at SS, TT and FF) and output
  load (pin table to 40 fF), with an index point at every quarter of both
  axes. Between the index points they were sampled, not checked: at 43
  points along the axes and ten off them at SS they were at most 0.90 ps
  kinder than flat timing (handoff_dev_4_sample), and the typical and
  fast corners were not sampled. The clock-tree-path arcs stay scalar.
- Release 1.2 (section above, runs/top_signoff_r12.rst,
  runs/top_clock_r12.rst): the tile passes its sign-off (skarn_tile-r12).
  The second top (top_signoff_r12_2, wide spine nets) meets the core_clk
  target at 369.0 ps and ring_clk at 313.6 ps, but signs off with
  SIGNOFF FAIL in skarn_mle-r12: one wire buffer's input at 0.3663 ns
  slew against 0.32 (wire847/A), hold -8.8 ps at FF on 36 endpoints
  (worst u_table_load.low_q[23] to write_data[23]), the unit's 186.53 mW
  against 181.0, and the record, which waits for a pass. These are in
  signoff/pending; the hold and slew misses want an ECO on the routed
  database, which was not run. Of release 1.2's project checks, flat
  timing fails the FF hold and the 40 ps balance (u_tile3, u_tile6 and
  u_tile7 up to 43.2, 43.2 and 50.0 ps late against the faster top
  mean), and the top floorplan check fails the tile's utilization (53.4%
  against its 54.0% floor; the tile's own check reads 53.00%, within 54%
  plus or minus 2 points), since the smaller tile tree leaves the outline
  emptier. The power recovery step after global route was tried and
  stopped unfinished after 50 min (top_grt_r12_recover). The hand-off
  views were checked on the first build only (handoff_r12_1). No release
  run from an empty build folder was made, so `make signoff` still
  builds release 1.1.
- Mutant survivors on the RTL of 17903e9 (reset_signoff_3): 4 (no
  output changes), 23 and 96 (seen only at a tile's ports, caught by the
  tile bench) at the top, and 5 in the tile (runs/mutants.rst).
- With core_busy held high past the end of a core reset, a tile takes
  coefficient writes at ring edges 3 and 4, because the reset clears its
  busy synchronizer. Inside the top core_busy falls with the tile's reset,
  so it cannot happen there (doc/interface.rst).
- The top bench checks that wit_ready stays high from its first rise
  until the last word of a load or an evaluation is taken (runs/mutants.rst,
  mut_mle4). It never resets the ring alone during a load or an
  evaluation, so that case is unchecked, and the specification gives no
  rise time for wit_ready in a load, where only the bench's time-out
  would catch a late rise.
- wit_ready and out_valid fall with core_rst_n through the clear of the
  core reset synchronizer and a gate behind their registers, not at a
  core_clk edge, and that path is not timed against the port budgets
  (doc/integration.rst, Resets). A core_rst_n that falls just
  before a core_clk edge can still meet a sink that samples the old
  value. The registers of the witness and output buffers take the
  reset at the next edge, so at the asserting edge the output entries
  and the witness input register may take a mix of old and new values,
  which no port shows while both valids are low.
- No bench run takes a CONFIG or LOAD write in the three ring_clk
  cycles after core_rst_n falls and checks that it keeps its value, and
  the power-up check of reset_handshake sees only values of 1, since the
  bench simulator is two-state.
- Thin hold margins at the fast corner: the tile's +0.9 ps
  (factor_data[0]), which a hold buffer cannot widen within the 820 ps
  factor budget, and the top's +3.8 ps.
