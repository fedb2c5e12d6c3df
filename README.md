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
doc/interface.rst.

![routed top (top run 8), tile rows above and below the SRAM band](runs/skarn_mle_routed.png)

The design is **not signed off**. The tile passes its full sign-off
(SIGNOFF PASS, tile_signoff_2). The top is routed to GDS with no overflow
and no router violation (top run 8). Its second full sign-off run
(top_signoff_8b) ends SIGNOFF FAIL with 25 checks passed: the static
drop is over the top's 2.0% share once the tiles' power is counted, and
slack (setup and hold miss by about 20 ps), clocks (port-register skew
and clock-pin slew) and electrical (signal slew) are open. Each miss
stands in signoff/pending with its figure and cause, the drop included
since that run. The RTL is frozen (runs/rtl_freeze.rst).

## Targets and results

Each figure names its run, whose record is in runs/ (runs/runs.csv has
the table of runs), and the commit that holds that record. The figures
come from the sign-off command or from the project's scripts. Figures on
paths through the SRAMs rest on their typical-only view and are
estimates.

| target | limit | measured | run, commit |
| --- | --- | --- | --- |
| expansion, 2^19 entries | at most 65,536 cycles (bench_expand_cycles) | 65,536 | tile_signoff_2, 1ce89de |
| evaluation, 2^22 bits | at most 65,600 cycles (bench_eval_cycles) | 65,554 | tile_signoff_2, 1ce89de |
| testbench on RTL and netlists | every run passes | 11 of 11 on RTL and gates at both levels, and 2 tile-bench runs | tile_signoff_2, 1ce89de; top_signoff_8, 8b1fbfd |
| coverage | 90% of lines and branches | 100% and 100% at both levels | mut_mle2, mut_tile2, 480c1a9 |
| mutants | 26 of 30, and 14 of 20 in control logic | top 26 and 18, 6 survivors; tile 29 and 20, 1 survivor | mut_mle2, mut_tile2, 480c1a9 |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks | tile_signoff_2, 1ce89de |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL, 25 checks passed; ir failed; slack, clocks and electrical open | top_signoff_8b, 33f0dca |
| tile setup and hold at SS and FF, 5% OCV | at least 0 | +11.2 ps setup, +0.9 ps hold | tile_signoff_2, 1ce89de |
| tile utilization | 54% | 53.99% (3,345.9 um2 of a 6,197.1 um2 core) | tile_eco2, scripts/check_utilization.tcl, 1ce89de |
| SLVT share | at most 32% of cells | tile 25.2%, top 19.4% | tile_eco2 and top run 8, scripts/check_vt_mix.tcl, ac41577 |
| register slices | 98% within two rows after routing | tile 100.0% (2,387), top 100.0% (3,776) | tile_eco2 and top run 8, scripts/check_slices.tcl, ac41577 |
| scan shift, every chain | no bit lost or inverted | tile 5 of 5, full unit 39 of 39 | tile_eco2 and top run 8, scripts/scan_shift.sh, ac41577 |
| top routing | no overflow, no DRC marker | 0 overflow, 0 router violations; deck passes on 241 of 1,204 windows | top run 8, top_signoff_8, 8b1fbfd |
| top setup at SS | at least 0 | -20.1 ps (out_ready to the head register) | top_signoff_8, 8b1fbfd |
| top hold at SS and FF | at least 0 | -22.7 ps (wit_data to the witness input register) | top_signoff_8, 8b1fbfd |
| channels between tiles | at most 10 um | 8 um | top run 8, scripts/check_floorplan.tcl, ac41577 |
| static IR drop | 3% per rail (1.0% tile, 2.0% top) | tile 0.29% VDD and 0.31% VSS; top 2.19% VDD and 2.09% VSS; sum 2.48% and 2.40% | tile_signoff_2; top_signoff_8b and make ir-sum, 33f0dca |
| flat timing across the levels | met at SS and FF in both modes | func SS setup -18.9 ps and hold -27.0 ps, FF hold -19.1 ps, shift hold -25.1 ps, all on the top's own ports | flat_run8, scripts/flat_timing.tcl, ac41577 |
| four-state reset | no unknown control output | pass | scripts/four_state_reset.sh, ac41577 |
| die area at RTL freeze | outline never grows | tile 88.02 x 72.36 um, top 420.336 x 271.08 um | runs/rtl_freeze.rst, ac41577 |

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

`make signoff` rebuilds both levels to GDS from a clean checkout (the
tile with its ECO stage, then the tile views, then the top), runs the
sign-off command on each level, and then scripts/signoff_checks.sh: the
slice, utilization, Vt mix, floorplan and scan shift checks of both
levels, flat timing, the IR sum and the four-state simulation. It takes
hours. Per-stage targets are `make tile-synth`, `tile-floorplan`,
`tile-place`, `tile-cts`, `tile-route`, `tile-final` (with `tile-eco`),
`tile-views` and the same for `top-`, and `make top-eco` runs the top's
ECO stage on its own. `make handoff` writes the full unit's GDS, LEF,
Liberty at SS, TT and FF, both netlists, both SPEF files and the SDCs
into build/handoff.

Tools used: the installed `signoff` command, which is the project's
sign-off and the only source of a SIGNOFF PASS; OpenROAD-flow-scripts with
OpenROAD and Yosys (read_slang); OpenSTA; Verilator; Icarus Verilog;
KLayout; Python 3 with NumPy. The ASAP7 platform of the flow is the only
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
| constraints/ | SDC by level and mode |
| flow/ | flow configurations and hooks by level, shared procedures |
| scripts/ | target checks that the sign-off command does not make |
| signoff/ | sign-off configurations, locked limits, open items |
| doc/ | specification, interface, design review |
| runs/ | run table, run records, layout pictures |

## Open items

- Top timing (top_signoff_8): setup misses by 20.1 ps on 10 endpoints,
  from out_ready through the output buffer's data selects into the head
  register of lanes 4 and 5, and hold by 22.7 ps on the witness input
  registers, which are clocked 60 to 100 ps after the mean register
  arrival. Flat timing (flat_run8) finds the same two paths and nothing
  else: the factor broadcast, the result path and hold inside the tiles
  meet at both corners.
- Top clocks: the output buffer's three gated groups of 1,024 flops lie
  about 60 ps apart, and out_ready now reaches all of them, so 1,043 port
  registers are more than 50 ps from the mean at SS (96 ps worst). 46
  ring-node clock pins have a slew of 93 ps at TT against 60.
- Top static drop (top_signoff_8b): VDD 2.19% and VSS 2.09% against the
  top's 2.0% share, worst inside tiles 3 and 5, once the tiles' power is
  counted (190.1 mW in all). The sum with the tile's own drop stays within
  3% per rail. A denser top grid over the tile rows needs a new top run.
- Top slew: 249 pins over 0.32 ns at SS after extraction, on placement
  buffers of long band nets. The flow repaired them on estimates only.
- The top's ECO stage (runs/top_eco.rst) repaired slew, setup and hold on
  estimates, but its detailed route takes the whole die and was stopped;
  it is not yet part of `make signoff`.
- The tile's fast-corner hold is +0.9 ps (factor_data[107]), which a
  hold buffer cannot widen within the 820 ps factor budget.
- The specification does not give the figures that three surviving
  mutants need (the START to first wit_ready time of an evaluation, the
  weight register after a core reset, and when a tile's refusals stop
  after a core reset with core_busy high), nor result_data after a core
  reset. Three more survivors cannot be reached from any port
  (runs/mutants.rst).
- The witness skid buffer never fills, because advance stays high in a
  load or an evaluation; it is kept as the plan gives it, and its lines
  are excluded from coverage with that reason.
- `make signoff` has not been run end to end from a clean checkout in
  its present form. Top run 8 was built stage by stage with the same
  scripts, from tile views that changed between its stages
  (runs/top_run8.rst), and the tile's ECO database comes from tile_run7.
- Flat timing reads arrivals over the tile's port budgets at SS (cmd_*
  585 ps and core_busy 565 ps against 550, result_* 244 ps against 170
  out), although the paths themselves meet, so the budgets and the top's
  wiring need to be brought back in line.
- The hand-off SDCs (`make handoff`, run on top run 8) source the
  sign-off command's helper file for the mean-arrival port budgets, so
  they are not yet self-contained for the cluster's timing.
