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

![routed top (top run 10), tile rows above and below the SRAM band](runs/skarn_mle_routed.png)

Both levels are signed off. `make signoff` at 1a732a8 (runs/release_1.0.rst)
kept the cached tile and top run 10 by their input hashes, ran the top's
Vt stage and signed off the tile (SIGNOFF PASS, tile_signoff_5). Its run
of the top passed every check but two that its own order broke: levels,
because the two sign-off runs then ran side by side and the tile's had
not ended, and record, because the figures were not yet recorded. The
Makefile now runs the tile first, and the top's sign-off, run again
alone with `--record` on the same database, ends SIGNOFF PASS
(top_signoff_10). Open is one project check with its pending row: flat
timing misses hold by 1.0 ps at FF inside one tile (u_tile4, a scan
neighbour pair on ring_clk) where the tile alone keeps +0.9 ps, so
`make signoff` itself ends with a failure from scripts/signoff_checks.sh.
The top's ECO stage with routing (`make top-eco`) does not finish and is
not part of `make signoff`.

## Targets and results

Each figure names its run, whose record is in runs/ (runs/runs.csv has
the table of runs), and the commit of the build that made it. The
figures come from the sign-off command or from the project's scripts.
Figures on paths through the SRAMs rest on their typical-only view and
are estimates.

| target | limit | measured | run, commit |
| --- | --- | --- | --- |
| expansion, 2^19 entries | at most 65,536 cycles (bench_expand_cycles) | 65,536 | tile_signoff_5, top_signoff_10, 1a732a8 |
| evaluation, 2^22 bits | at most 65,600 cycles (bench_eval_cycles) | 65,554 | tile_signoff_5, top_signoff_10, 1a732a8 |
| testbench on RTL and netlists | every run passes | every run on RTL and gates at both levels (15 bench and 22 gate-simulation items at the top) | tile_signoff_5, top_signoff_10, 1a732a8 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | tile_signoff_5, top_signoff_10, 1a732a8 |
| mutants | 26 of 30, and 14 of 20 in control logic | top 27 and 18, 5 survivors; tile 29 and 20, 1 survivor | tile_signoff_5, top_signoff_10, 1a732a8 |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS | tile_signoff_5, 1a732a8 |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS | top_signoff_10, 1a732a8 |
| tile setup and hold at SS and FF, 5% OCV | at least 0 | +7.7 ps setup (cmd_op[1]), +0.9 ps hold at FF (factor_data[0]) | tile_signoff_5, 1a732a8 |
| top setup at SS, TT and FF | at least 0 | +2.2 ps at SS, +150.7 ps at TT, +231.0 ps at FF (out_ready to the output register) | top_signoff_10, 1a732a8 |
| top hold at SS, TT and FF | at least 0 | +21.1 ps at SS, +13.0 ps at TT, +2.7 ps at FF (u_sram6 write data, after the Vt stage); run 9: -71.2 ps | top_signoff_10, 1a732a8 |
| top port-register skew | 50 ps at each corner | 19.4 ps SS, 18.3 ps TT, 18.1 ps FF, no port register over; run 9: 69.8 ps | top_signoff_10, 1a732a8 |
| clock-pin slew at TT | at most 60 ps | tile 21.9 ps; top 55.9 ps (u_core_reset.sync_rst_n); run 9: 77.2 ps | tile_signoff_5, top_signoff_10, 1a732a8 |
| signal slew | at most 320 ps | tile 272 ps; top 316.7 ps at SS, no pin over; run 9: 11 pins over | tile_signoff_5, top_signoff_10, 1a732a8 |
| tile utilization | 54% | 53.94% | tile_eco3, scripts/check_utilization.tcl, 1a732a8 |
| SLVT share | at most 32% of cells | tile 25.2%, top 16.4% | tile_eco3 and top run 10, scripts/check_vt_mix.tcl, 1a732a8 |
| register slices | 98% within two rows after routing | tile 100.0% (2,387), top 100.0% (3,776) | tile_eco3 and top run 10, scripts/check_slices.tcl, 1a732a8 |
| scan shift, every chain | no bit lost or inverted | tile 5 of 5, full unit 39 of 39 | tile_eco3 and top run 10, scripts/scan_shift.sh, 1a732a8 |
| routing and DRC | no overflow, no marker outside the stock classes | top: 0 overflow, 0 router violations; deck finds nothing outside the stock classes on 241 of 1,204 windows (101,636 stock markers in 18 rules) | top run 10, top_signoff_10, 1a732a8 |
| channels between tiles | at most 10 um | 8 um | top run 10, scripts/check_floorplan.tcl, 1a732a8 |
| static IR drop | 3% per rail (0.5% tile, 2.5% top) | tile 0.33% VDD and 0.30% VSS; top 2.24% VDD and 2.14% VSS; sum 2.57% and 2.44% | tile_signoff_5, top_signoff_10 and make ir-sum, 1a732a8 |
| flat timing across the levels | met at SS and FF in both modes | setup +19.0 ps; hold +14.8 ps at SS, -1.0 ps at FF inside u_tile4 (func and shift) | flat_run10, scripts/flat_timing.tcl, 1a732a8 |
| tile port budgets seen flat | within the tile's budgets | every tile port within its budget but cmd_* (562.3 ps against 550); core_busy 547.0 ps | flat_run10, 1a732a8 |
| four-state reset | no unknown control output | pass | scripts/four_state_reset.sh, 1a732a8 |
| cell count | about 175,000 planned (20,000 tile, 15,000 top) | 200,759 (21,575 tile, 28,159 top) | tile_eco3 and top run 10, scripts/cell_counts.tcl, 1a732a8 |
| die area | outline never grows | tile 88.02 x 72.36 um, top 420.336 x 271.08 um, as at RTL freeze | goals check of tile_signoff_5 and top_signoff_10, 1a732a8 |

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
own, so each is redone when it or its input changes. It then runs the sign-off
command on the tile and then on the top, whose levels check reads the
tile's finished run, and then scripts/signoff_checks.sh:
the slice, utilization, Vt mix, floorplan and scan shift checks of both
levels, flat timing, the IR sum and the four-state simulation. Each
stage's time goes to build/signoff_stages.log. From an empty build folder
it takes about six hours on 8 threads, two for the tile and three for the
top, and about one hour and a quarter when both levels are cached. Per-stage targets are `make tile-synth`,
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

- Flat timing (flat_run10, signoff/pending): hold misses by 1.0 ps at FF
  in func and shift inside u_tile4, from
  ring.coefficient_assembly_q[106] to the SI pin of
  ring.coefficient_toggle_q, two neighbours of a scan chain on ring_clk
  with no cell between them. The tile alone keeps at least +0.9 ps of
  hold, and flat timing times the tile with the clock edge that the top
  delivers to it. Every path of the top and across the levels meets.
  Widening the tile's hold margin means a new tile build, which was not
  made.
- Flat timing reads the command pins of tile 3 at 562.3 ps against the
  tile's 550 ps budget at SS. The paths meet, and the tile's sign-off
  rests on 550 ps; the top does not yet meet that budget.
- The top's ECO stage with routing (`make top-eco`, runs/top_eco.rst)
  repairs hold on the routed top but its router stalls at 145 spacing
  markers on kept clock wiring, so it is not part of `make signoff`. The
  last hold misses of run 10 were closed by the Vt stage, which keeps
  every wire.
- The full unit's Liberty views carry no OCV derate and one table per
  arc, so they differ from flat timing at the ports (runs/handoff_ports.rst
  and doc/integration.rst give the margins).
- `make signoff` ran from this checkout with the build cache of the same
  inputs (the tile of tile_eco3, the top of run 10), not from an empty
  build folder. A build from an empty folder takes about six hours on 8
  threads and was not made for this release. Top run 10 was routed
  with its clock step's last version taken from a tree-step run on the
  same placement (runs/top_run10.rst), and its input hash was written by
  hand from the committed files.
- Mutant survivors: 4, 13 (no output changes) and 23, 94, 96 (seen only
  at a tile's ports, caught by the tile bench) at the top, 6 in the tile
  (runs/mutants.rst).
- With core_busy held high past the end of a core reset, a tile takes
  coefficient writes at ring edges 3 and 4, because the reset clears its
  busy synchronizer. Inside the top core_busy falls with the tile's reset,
  so it cannot happen there (doc/interface.rst). The interface sentence
  that wit_ready stays high from its first rise to the last word has no
  bench check of its own.
- The tile's fast-corner hold is +0.9 ps (factor_data[0]), which a hold
  buffer cannot widen within the 820 ps factor budget.
