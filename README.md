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
doc/interface.rst, and the integration notes for release 1.0 in
doc/integration.rst.

![routed top (top run 12), tile rows above and below the SRAM band](runs/skarn_mle_routed.png)

Release 1.0 is signed off at both levels by one uninterrupted `make
signoff` from a fresh clone of commit 8566459 with an empty build folder
(runs/release_1.0.rst): SIGNOFF PASS at skarn_tile (tile_signoff_8) and
at skarn_mle (top_signoff_13, 30 checks, with the lock and the recorded
figures compared), signoff/pending empty, and every project check passes
(11 of 11), flat timing across the levels and the tiles' port budgets
among them. The run took 5 h 51 min on 8 flow threads, and `make
handoff` and `make handoff-check` followed in the same clone. Its
netlists, the tile's database and the top's routed DEF are byte for
byte those of the build at b867e8f (top run 12), so the figures below repeat those of tile_signoff_7e, top_signoff_12 and
flat_run12. Later commits change the top bench (a wit_ready check,
mut_mle4), records and documents, and no input of the build.

## Targets and results

Each figure names its run, whose record is in runs/ (runs/runs.csv has
the table of runs), and the commit of the build that made it. The
figures come from the sign-off command or from the project's scripts.
Figures on paths through the SRAMs rest on their typical-only view and
are estimates.

| target | limit | measured | run, commit |
| --- | --- | --- | --- |
| expansion, 2^19 entries | at most 65,536 cycles (bench_expand_cycles) | 65,536 | tile_signoff_8, top_signoff_13, 8566459 |
| evaluation, 2^22 bits | at most 65,600 cycles (bench_eval_cycles) | 65,554 | tile_signoff_8, top_signoff_13, 8566459 |
| testbench on RTL and netlists | every run passes | every run on RTL and gates at both levels (15 bench and 22 gate-simulation items at the top) | tile_signoff_8, top_signoff_13, 8566459 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | tile_signoff_8, top_signoff_13, 8566459 |
| mutants | 26 of 30, and 14 of 20 in control logic | top 27 and 18, 5 survivors; tile 29 and 20, 1 survivor | tile_signoff_8, top_signoff_13, 8566459 |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks (lock not applicable in the clone, which has no lock beside it; the lock check passes on the same signoff/ files in this checkout) | tile_signoff_8, 8566459 |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks, lock and record compared | top_signoff_13, 8566459 |
| tile setup and hold at SS and FF, 5% OCV | at least 0 | +7.8 ps setup (cmd_op[1]), +0.9 ps hold at FF (factor_data[0]) | tile_signoff_8, 8566459 |
| top setup at SS, TT and FF | at least 0 | +16.0 ps at SS, +150.9 ps at TT, +222.0 ps at FF (out_ready to the output buffer) | top_signoff_13, 8566459 |
| top hold at SS, TT and FF | at least 0 | +19.7 ps at SS, +12.7 ps at TT (u_output.advance, a shift path), +5.1 ps at FF (u_sram6 write data) | top_signoff_13, 8566459 |
| top port-register skew | 50 ps at each corner | 38.1 ps SS, 34.3 ps TT, 30.7 ps FF (u_output.skid_valid_q[1]), no port register over | top_signoff_13, 8566459 |
| clock-pin slew at TT | at most 60 ps | tile 21.9 ps; top 42.5 ps (u_table_load.low_q[57]) | tile_signoff_8, top_signoff_13, 8566459 |
| signal slew | at most 320 ps | tile 272 ps; top 310.5 ps at SS, 290.1 ps at TT (_26826_/A) | tile_signoff_8, top_signoff_13, 8566459 |
| tile utilization | 54% | 53.94% | tile hold stage, scripts/check_utilization.tcl, 8566459 |
| SLVT share | at most 32% of cells | tile 26.4%, top 19.2% | tile hold stage and top run 12, scripts/check_vt_mix.tcl, 8566459 |
| register slices | 98% within two rows after routing | tile 100.0% (2,387), top 100.0% (3,776) | tile hold stage and top run 12, scripts/check_slices.tcl, 8566459 |
| scan shift, every chain | no bit lost or inverted | tile 5 of 5, full unit 39 of 39 | tile hold stage and top run 12, scripts/scan_shift.sh, 8566459 |
| routing and DRC | no overflow, no marker outside the stock classes | top: 0 overflow, 0 router violations; deck finds nothing outside the stock classes on 241 of 1,204 windows (100,918 stock markers in 18 rules) | top run 12, top_signoff_13, 8566459 |
| channels between tiles | at most 10 um | 7.9 to 8.3 um | top run 12, scripts/check_floorplan.tcl, 8566459 |
| static IR drop | 3% per rail (0.5% tile, 2.5% top) | tile 0.33% VDD and 0.30% VSS; top 2.20% VDD and 2.08% VSS; sum 2.53% VDD and 2.38% VSS | tile_signoff_8, top_signoff_13 and make ir-sum, 8566459 |
| flat timing across the levels | met at SS and FF in both modes | setup +27.9 ps at SS; hold +19.7 ps at SS and +5.1 ps at FF in both modes, at least +9.0 ps inside the tiles at FF (u_tile4) | flat_clean, scripts/flat_timing.tcl, 8566459 |
| tile port budgets seen flat | within the tile's budgets | every port within its budget: cmd_* 447.6 ps against 550, result_* 243.9 ps against 250 at SS (u_tile5) | flat_clean, 8566459 |
| four-state reset | no unknown control output | pass | scripts/four_state_reset.sh, 8566459 |
| cell count | about 175,000 planned (20,000 tile, 15,000 top) | 201,337 (21,575 tile, 28,737 top) | tile hold stage and top run 12, scripts/cell_counts.tcl, 8566459 |
| die area | outline never grows | tile 88.02 x 72.36 um, top 420.336 x 271.08 um, as at RTL freeze | goals check of tile_signoff_8 and top_signoff_13, 8566459 |

## Building and testing

The test command, which CI runs through .ci/run, is

    make test

It runs the model's self-test, the multiplier unit bench at depths 3 to 6,
`signoff run --only lock,design,bench,mutants,coverage` on the top's and
the tile's configurations, the tile flow through placement, `signoff run
--early` on the placed tile and on the synthesized top, the floorplan
check on the placed tile and the flow settings, the tile views from the
placed tile, and the four-state reset simulation. It ends with a line
"N passed, N failed".

`make signoff` rebuilds each level to GDS only when the content of its
inputs (its RTL, flow and constraints, and for the top the tile's LEF and
Liberty views) differs from the hash stored with the cached build, so
that a run can resume from the build cache of an earlier one. It builds
the tile with its ECO stages (`tile-eco`, `tile-eco-vt`), then the tile's
hold stage (`tile-hold`) and views, then the top and the top's Vt stage
(`top-eco-vt`). The two stages on routed databases have stamps of their
own, so each is redone when it or its input changes. The tile's sign-off
run starts as soon as the tile's views are written and runs beside the
top's build (TILE_SIGNOFF_CORES threads, 6 by default), since the top's
levels check reads the tile's finished run. Once the top is built, the sign-off
command runs on the top (SIGNOFF_CORES threads), and beside it the part of
scripts/signoff_checks.sh that reads only the final databases: the slice,
utilization, Vt mix, floorplan and scan shift checks of both levels, flat
timing and the four-state simulation, with scan shift, flat timing and the
four-state simulation side by side. The IR sum, which reads both sign-off
reports, follows. Each
stage's time goes to build/signoff_stages.log. From an empty build folder
it took 5 h 51 min on 8 flow threads (1 h 44 min for the tile, 3 h 13 min
for the top, 54 min for the top's Vt stage, sign-off and checks; runs/release_1.0.rst).
With both levels cached, these stage times give about 70 minutes (the tile's sign-off, 24 minutes, then the top's with the checks beside it, 45 minutes), which was not timed at this commit. Per-stage targets are `make tile-synth`,
`tile-floorplan`, `tile-place`, `tile-cts`, `tile-route`, `tile-final`,
`tile-views` and the same for `top-`, with `top-grt` to stop at global
route. `make top-eco` runs the top's ECO stage with routing on its own;
it does not finish and is not part of `make signoff` (runs/top_eco.rst). `make witness-proof` runs the
proofs behind the witness buffer (tests/formal/witness_skid).

`make handoff` writes build/handoff/skarn_mle-1.0: the full unit's GDS
(tiles merged, SRAM cells empty) and the tile's GDS, the abstract LEF,
Liberty at SS, TT and FF, both netlists and SPEF files, and stand-alone
SDCs by mode and corner. `make handoff-check` checks the LEF's pins
against the RTL and doc/integration.rst, the delivered SDCs against the
sign-off SDCs, and the Liberty views against flat timing.

Tools used: the installed `signoff` command, which is the project's
sign-off and the only source of a SIGNOFF PASS; OpenROAD-flow-scripts with
OpenROAD and Yosys (read_slang); OpenSTA; Verilator; Icarus Verilog;
SymbiYosys with z3; KLayout; Python 3 with NumPy. The ASAP7 platform of
the flow is the only kit used.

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
| doc/ | specification, interface, design review |
| runs/ | run table, run records, layout pictures |

## Open items

- The top's ECO stage with routing (`make top-eco`, runs/top_eco.rst)
  repairs hold on the routed top but its router stalls at 145 spacing
  markers on kept clock wiring, so it is not part of `make signoff`. The
  stages on the routed databases of both levels swap Vt only and keep
  every wire.
- The clean run's clone had no lock folder beside it when the tile's
  sign-off ran, so tile_signoff_8 reports lock as not applicable. The
  lock was linked beside the clone before the top's sign-off, which
  compared it (top_signoff_13), and the lock check passes on the same
  signoff/ files in this checkout at both levels.
- The full unit's Liberty views carry no OCV derate and one table per
  arc, so they differ from flat timing at the ports
  (runs/handoff_views.rst, doc/integration.rst gives the margins).
- The top's ring_clk tree drives the tiles' clock pins over long wires:
  in top run 12 two buffers drive four tiles each, 174 to 258 ps of slew
  at SS (258.2 ps at u_tile4; run 11 had one buffer for all eight, 309
  ps), against 50 to 167 ps on core_clk (runs/top_run12.rst, Tile clock
  pins). Flat timing credits none of that wire's derate to register pairs
  that part at a tile's clock pin, which the tile's 18 ps hold margin
  covers (runs/tile_hold.rst). A buffer beside each tile's clock pins
  would shorten the wire.
- The top's repair after global route keeps 35% slew margin, which
  closed the last slew misses (worst 310.5 ps at SS against 320) but
  added 514 buffers on 361 nets and ten minutes to that step
  (runs/top_run12.rst).
- Mutant survivors: 4, 13 (no output changes) and 23, 94, 96 (seen only
  at a tile's ports, caught by the tile bench) at the top, 6 in the tile
  (runs/mutants.rst).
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
- Thin hold margins at the fast corner: the tile's +0.9 ps
  (factor_data[0]), which a hold buffer cannot widen within the 820 ps
  factor budget, and the top's +5.1 ps (u_sram6 write data).
