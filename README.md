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

The design is **not signed off**. Both levels are synthesized with scan
flops and clock gates, floorplanned, given their power grids and placed.
The tile has been routed to GDS (tile_run5) and rebuilt with port budgets
set from its paths (tile_run6, in detailed routing when ed4be01 was made). The
top has been placed and clock-tree built on views written from the
routed tile_run5, and its global route still overflows. The full `signoff
run` has not been made at either level, nor the flat timing across the
hierarchy or the IR sum. signoff/pending lists the measured misses.

## Targets and results

Each figure names its run, whose record is in runs/ (runs/runs.csv has
the table of runs), and the commit that holds that record. The flow's own
reports give the timing figures; only the bench and mutant figures come
from the sign-off command.

| target | limit | measured | run, commit |
| --- | --- | --- | --- |
| expansion, 2^19 entries | at most 65,536 cycles (bench_expand_cycles) | 65,536 | signoff bench run workload, e75e8d1 |
| evaluation, 2^22 bits | at most 65,600 cycles (bench_eval_cycles) | 65,554 | signoff bench run workload, e75e8d1 |
| testbench on RTL | every run passes | 11 of 11 | signoff bench, e75e8d1 |
| mutants | 26 of 30, and 14 of 20 in control logic | passed, 7 survivors (below) | signoff mutants, 557aa4d |
| tile size | depth whose count lies nearest 20,000 cells | depth 6, 20,522 cells | trial_synthesis, d1596db |
| tile setup at SS, 5% OCV, 30 ps | WNS at least 0 | -14.2 ps extracted on 8 endpoints of one command select net; registers +314 ps | tile_run7, b04c778 |
| tile hold | at least 0 | -1.2 ps on one factor_data input path | tile_run7, b04c778 |
| tile routing | no overflow, no DRC marker | 0 and 0 | tile_run7, b04c778 |
| tile utilization | 54% | 54.4% routed | tile_run7, b04c778 |
| SLVT share | at most 32% of cells | 25.1% | tile_run7, b04c778 |
| register slices | 98% within two rows after routing | 100.0% (2,387 of 2,387) | tile_run7, b04c778 |
| scan shift, every tile chain | no bit lost or inverted | 5 of 5 chains pass | tile_run7, b04c778 |
| top setup at SS | WNS at least 0 | +0.9 ps after the tree, hold +7.8 ps, on views of the routed tile_run5 | top_cts_5, 028bd8e |
| top routing | no overflow | 9,878 at global route | top_grt_4, 028bd8e |
| channels between tiles | at most 10 um | 8 um | flow/top/geometry.tcl, scripts/check_floorplan.tcl |
| four-state reset | no unknown control output | pass, three release orders | scripts/four_state_reset.sh, d6bf567 |
| static IR drop | 3% per rail (1.0% tile, 2.0% top) | not run | scripts/ir_sum.py waits for both sign-off runs |
| flat timing across the levels | met at SS and FF | not run | needs both routed levels |

## Building and testing

The test command, which CI runs through .ci/run, is

    make test

It runs the model's self-test, the multiplier unit bench at depths 3 to 6,
`signoff run signoff/skarn_mle.toml --only lock,design,bench,mutants`, the
tile flow through placement, `signoff run --early` on the placed tile and
on the synthesized top, the floorplan check on the placed tile and the
flow settings, and the four-state reset simulation. It ends with a line
"N passed, N failed".

`make signoff` rebuilds both levels to GDS and runs the sign-off command on
each. It takes hours. Per-stage targets are `make tile-synth`,
`tile-floorplan`, `tile-place`, `tile-cts`, `tile-route`, `tile-final`,
`tile-views` and the same for `top-`; databases are kept in build/ per
stage, so a target restarts from the stage whose inputs changed.

Tools used: the installed `signoff` command, which is the project's
sign-off and the only source of a SIGNOFF PASS; OpenROAD-flow-scripts with
OpenROAD and Yosys (read_slang); Verilator; Icarus Verilog; Python 3 with
NumPy. The ASAP7 platform of the flow is the only kit used.

## Repository

| folder | contents |
| --- | --- |
| rtl/ | SystemVerilog, one module per file |
| tb/ | the sign-off testbench and the multiplier unit bench |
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

- The tile misses by -14.2 ps setup and -1.2 ps hold after extraction
  (tile_run7), and sign-off's electrical check reads a fast-corner slew
  of 0.329 ns against 0.32 on the same command select net. Placing the
  command pins at the middle of the north edge shortened that net by
  about 18 ps in an experiment, but changes the pin order that the top
  uses.
- The top's global route overflows, mostly on M6 over SRAMs 4 to 7
  (runs/top_route_congestion.rst). The SRAMs block M1 to M4 and the
  tiles M1 to M6, so the factor, sum and result buses share M6 as the
  only horizontal layer over the band. Closing it needs a floorplan
  change, such as a taller band with wider corridors, which must go
  through the design review first.
- out_ready drives the clock-gate enables of the 2,048 head and first
  skid flops, with under 1 ps of margin after the tree (top_cts_5).
- The full sign-off runs, the flat timing across the hierarchy and the IR
  sum have not been made, and the hand-off views of the full unit (its
  LEF and Liberty) have no make target yet.
- Mutant survivors: seven. Four change only a clock gate's enable in
  reset or a synchronizer's reset (rtl/skarn_tile.sv lines 224 and 239,
  rtl/skarn_reset_sync.sv line 12, rtl/skarn_sync.sv line 14), one an
  operand load while no command is valid (rtl/skarn_tile.sv line 80),
  one the hold register's gate outside reset (rtl/skarn_tile_ring.sv
  line 191), and one a start-up step count of the evaluation that shows
  only in latency (rtl/skarn_sequencer.sv line 225). None is answered by
  a test yet. The first six leave every output unchanged as far as the
  bench can drive them; the last calls for a check of the exact
  evaluation start-up.
- The witness skid buffer never fills, because advance stays high in a
  load or an evaluation; it is kept as the plan gives it.
