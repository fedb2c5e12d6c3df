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

![routed top (top run 11), tile rows above and below the SRAM band](runs/skarn_mle_routed.png)

`make signoff` at c4481b0 (runs/release_1.0.rst) gives SIGNOFF PASS at
skarn_tile (tile_signoff_6) and SIGNOFF OPEN at skarn_mle (top_signoff_11):
29 checks of the top pass and one is open, with its row in
signoff/pending. Three pins of one placement buffer's long net see
0.328 ns of slew at SS against 0.32 ns, which no driver of the same
footprint brings under and the top's ECO stage cannot yet reroute. The
top is therefore not signed off. Every project check passes, flat timing
across the levels among them. The tile was kept from the build cache by
its input hash, its hold stage and views were made, and the top was
built again from synthesis (top run 11), so this was not a run from an
empty build folder.

## Targets and results

Each figure names its run, whose record is in runs/ (runs/runs.csv has
the table of runs), and the commit of the build that made it. The
figures come from the sign-off command or from the project's scripts.
Figures on paths through the SRAMs rest on their typical-only view and
are estimates.

| target | limit | measured | run, commit |
| --- | --- | --- | --- |
| expansion, 2^19 entries | at most 65,536 cycles (bench_expand_cycles) | 65,536 | tile_signoff_6, top_signoff_11, c4481b0 |
| evaluation, 2^22 bits | at most 65,600 cycles (bench_eval_cycles) | 65,554 | tile_signoff_6, top_signoff_11, c4481b0 |
| testbench on RTL and netlists | every run passes | every run on RTL and gates at both levels (15 bench and 22 gate-simulation items at the top) | tile_signoff_6, top_signoff_11, c4481b0 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | tile_signoff_6, top_signoff_11, c4481b0 |
| mutants | 26 of 30, and 14 of 20 in control logic | top 27 and 18, 5 survivors; tile 29 and 20, 1 survivor | tile_signoff_6, top_signoff_11, c4481b0 |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | tile_signoff_6, c4481b0 |
| top sign-off | SIGNOFF PASS | SIGNOFF OPEN: 29 checks pass, electrical open (signal slew below) | top_signoff_11, c4481b0 |
| tile setup and hold at SS and FF, 5% OCV | at least 0 | +7.8 ps setup (cmd_op[1]), +0.9 ps hold at FF (factor_data[0]) | tile_signoff_6, c4481b0 |
| top setup at SS, TT and FF | at least 0 | +12.3 ps at SS, +155.0 ps at TT, +221.9 ps at FF (out_ready to the output register; wit_valid at FF) | top_signoff_11, c4481b0 |
| top hold at SS, TT and FF | at least 0 | +22.7 ps at SS, +12.7 ps at TT, +1.6 ps at FF (u_sram0 address, after the Vt stage) | top_signoff_11, c4481b0 |
| top port-register skew | 50 ps at each corner | 34.5 ps SS, 29.9 ps TT, 25.9 ps FF (u_witness.remaining_q[0]), no port register over | top_signoff_11, c4481b0 |
| clock-pin slew at TT | at most 60 ps | tile 21.9 ps; top 36.7 ps (u_table_load.low_q[57]) | tile_signoff_6, top_signoff_11, c4481b0 |
| signal slew | at most 320 ps | tile 272 ps; top 3 pins at 328 ps at SS on net17060 (open), 306.6 ps at TT | tile_signoff_6, top_signoff_11, c4481b0 |
| tile utilization | 54% | 53.94% | tile hold stage, scripts/check_utilization.tcl, c4481b0 |
| SLVT share | at most 32% of cells | tile 25.2%, top 17.2% | tile hold stage and top run 11, scripts/check_vt_mix.tcl, c4481b0 |
| register slices | 98% within two rows after routing | tile 100.0% (2,387), top 100.0% (3,776) | tile hold stage and top run 11, scripts/check_slices.tcl, c4481b0 |
| scan shift, every chain | no bit lost or inverted | tile 5 of 5, full unit 39 of 39 | tile hold stage and top run 11, scripts/scan_shift.sh, c4481b0 |
| routing and DRC | no overflow, no marker outside the stock classes | top: 0 overflow, 0 router violations; deck finds nothing outside the stock classes on 241 of 1,204 windows (101,754 stock markers in 17 rules) | top run 11, top_signoff_11, c4481b0 |
| channels between tiles | at most 10 um | 8 um | top run 11, scripts/check_floorplan.tcl, c4481b0 |
| static IR drop | 3% per rail (0.5% tile, 2.5% top) | tile 0.33% VDD and 0.30% VSS; top 2.29% VDD and 2.18% VSS; sum 2.61% VDD and 2.48% VSS | tile_signoff_6, top_signoff_11 and make ir-sum, c4481b0 |
| flat timing across the levels | met at SS and FF in both modes | setup +25.0 ps at SS; hold +23.0 ps at SS and +1.2 ps at FF in both modes, at least +7.3 ps inside the tiles at FF | flat_run11, scripts/flat_timing.tcl, c4481b0 |
| tile port budgets seen flat | within the tile's budgets | every input within its budget (cmd_* 446.1 ps against 550); result_* 258.8 ps against 250 at SS (u_tile6), since the tile's hold stage made 110 result registers RVT; the result paths meet (+79.2 ps) | flat_run11, c4481b0 |
| four-state reset | no unknown control output | pass | scripts/four_state_reset.sh, c4481b0 |
| cell count | about 175,000 planned (20,000 tile, 15,000 top) | 201,022 (21,575 tile, 28,422 top) | tile hold stage and top run 11, scripts/cell_counts.tcl, c4481b0 |
| die area | outline never grows | tile 88.02 x 72.36 um, top 420.336 x 271.08 um, as at RTL freeze | goals check of tile_signoff_6 and top_signoff_11, c4481b0 |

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
top, and about one hour and forty minutes on 14 sign-off threads when both levels are cached (runs/release_1.0.rst). Per-stage targets are `make tile-synth`,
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

- Signal slew at the top (signoff/pending): three loads of net17060, a
  placement buffer's long net, see 0.328 ns against 0.32 ns at SS in top
  run 11 after its Vt stage. The wire alone accounts for most of it, so
  no driver of the same footprint brings it under, and a larger buffer
  needs a routing change (runs/top_run11.rst). The flow repairs slew only
  on global-route parasitics, which read these nets kinder.
- Flat timing reads the tiles' result pins at 258.8 ps against the
  tile's 250 ps budget at SS (u_tile6), because the tile's hold stage
  moved 110 result registers to RVT. Its setup reserve is taken inside
  the tile, where the 720 ps output delay leaves room, not against the
  budget. The result paths meet flat (+79.2 ps at SS). The next tile
  build should keep registers that drive output ports at their Vt.
- The top's ECO stage with routing (`make top-eco`, runs/top_eco.rst)
  repairs hold on the routed top but its router stalls at 145 spacing
  markers on kept clock wiring, so it is not part of `make signoff`. The
  stages on the routed databases of both levels swap Vt only and keep
  every wire.
- `make signoff` ran on this checkout's build cache. The tile's base
  build was kept by its input hash (a rebuild of the tile from a fresh
  clone gave byte-identical databases up to global route before it was
  stopped for machine time), and the top was rebuilt from synthesis
  (top run 11). A build from an empty build folder takes about six hours
  on 8 threads and was not made.
- The full unit's Liberty views carry no OCV derate and one table per
  arc, so they differ from flat timing at the ports
  (runs/handoff_views.rst, doc/integration.rst gives the margins).
- The top's ring_clk tree drives the eight tiles' clock pins from one
  leaf buffer over long wires (309 ps of slew at u_tile4's pin at SS).
  Flat timing credits none of that wire's derate to register pairs that
  part at a tile's clock pin, which the tile's 18 ps hold margin covers
  (runs/tile_hold.rst).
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
