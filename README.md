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

![routed top (top run 9), tile rows above and below the SRAM band](runs/skarn_mle_routed.png)

The design is **not signed off**. The tile, rebuilt from the committed
flow, passes its full sign-off (SIGNOFF PASS, tile_signoff_4). The top
was rebuilt from synthesis as top run 9 and routed to GDS with no
overflow and no router violation. Its full sign-off run (top_signoff_9)
ends SIGNOFF FAIL with 25 checks passed, macros failed, and slack, clocks
and electrical open. Setup now meets at every corner, the static drop is
within the top's 2.5% share, and 11 signal pins are over the slew limit
(249 in run 8). Open are hold on the witness inputs and on one scan
input, port-register skew 2 to 20 ps over its 50 ps, clock-pin slew on
26 lookup registers, and the tile abstract that the top was placed with
(its obstruction edge moved by 5 nm in the rebuilt tile). Each miss
stands in signoff/pending with its figure and cause. `make signoff` has
not yet been run end to end from a clean checkout.

## Targets and results

Each figure names its run, whose record is in runs/ (runs/runs.csv has
the table of runs), and the commit that holds that record. The figures
come from the sign-off command or from the project's scripts. Figures on
paths through the SRAMs rest on their typical-only view and are
estimates.

| target | limit | measured | run, commit |
| --- | --- | --- | --- |
| expansion, 2^19 entries | at most 65,536 cycles (bench_expand_cycles) | 65,536 | tile_signoff_4, 20542db |
| evaluation, 2^22 bits | at most 65,600 cycles (bench_eval_cycles) | 65,554 | tile_signoff_4, 20542db |
| testbench on RTL and netlists | every run passes | every run on RTL and gates at both levels (15 bench and 22 gate-simulation items at the top) | tile_signoff_4, 20542db; top_signoff_9, e1b1da8 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | mut_mle3, mut_tile3, 25697a2 |
| mutants | 26 of 30, and 14 of 20 in control logic | top 27 and 18, 5 survivors; tile 29 and 20, 1 survivor | mut_mle3, mut_tile3, 25697a2 |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | tile_signoff_4, 20542db |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL with 25 checks passed; macros failed; slack, clocks and electrical open | top_signoff_9, e1b1da8 |
| tile setup and hold at SS and FF, 5% OCV | at least 0 | +7.7 ps setup, +0.9 ps hold | tile_signoff_4, 20542db |
| top setup at SS, TT and FF | at least 0 | +17.3 ps at SS, +158.9 ps at TT, +229.7 ps at FF (out_ready to the output buffer); run 8: -20.1 ps | top_signoff_9, e1b1da8 |
| top hold at SS, TT and FF | at least 0 | -16.7 ps at FF in func (wit_data to the witness input register), -71.2 ps at SS in shift (scan_in[4]) | top_signoff_9, e1b1da8 |
| top port-register skew | 50 ps at each corner | 52.1 ps SS, 63.6 ps TT, 69.8 ps FF (8 to 10 of 3,159 port registers over); run 8: 96 ps | top_signoff_9, e1b1da8 |
| top clock-pin slew at TT | at most 60 ps | 77.2 ps on 26 lookup registers; run 8: 93.3 ps on 46 ring registers | top_signoff_9, e1b1da8 |
| top signal slew at SS | at most 320 ps | 11 pins over, worst 403 ps, on clock buffers of the clock step; run 8: 249 | top_signoff_9, e1b1da8 |
| tile utilization | 54% | 53.94% | tile_eco3, scripts/check_utilization.tcl, e1b1da8 |
| SLVT share | at most 32% of cells | tile 25.2%, top 16.5% | tile_eco3 and top run 9, scripts/check_vt_mix.tcl, e1b1da8 |
| register slices | 98% within two rows after routing | tile 100.0% (2,387), top 100.0% (3,776) | tile_eco3 and top run 9, scripts/check_slices.tcl, e1b1da8 |
| scan shift, every chain | no bit lost or inverted | tile 5 of 5, full unit 39 of 39 | tile_eco3 and top run 9, scripts/scan_shift.sh, e1b1da8 |
| top routing | no overflow, no DRC marker outside the stock classes | 0 overflow, 0 router violations; deck finds nothing outside the stock classes on 241 of 1,204 windows (101,815 stock markers, runs/top_drc_markers.rst gives run 8's by rule) | top run 9, top_signoff_9, e1b1da8 |
| channels between tiles | at most 10 um | 8 um | top run 9, scripts/check_floorplan.tcl, e1b1da8 |
| static IR drop | 3% per rail (0.5% tile, 2.5% top) | tile 0.33% VDD and 0.30% VSS; top 2.28% VDD and 2.21% VSS; sum 2.61% and 2.51% | tile_signoff_4; top_signoff_9 and make ir-sum, e1b1da8 |
| flat timing across the levels | met at SS and FF in both modes | setup +9.9 ps; hold -33.5 ps at SS and -29.9 ps at FF in func (wit_data), -76.2 ps at SS and -47.6 ps at FF in shift (scan_in[4]), all on the top's own ports | flat_run9, scripts/flat_timing.tcl, e1b1da8 |
| tile port budgets seen flat | within the tile's budgets | every tile port within its budget but core_busy (604.6 ps against 550) | flat_run9, e1b1da8 |
| four-state reset | no unknown control output | pass | scripts/four_state_reset.sh, e1b1da8 |
| cell count | about 175,000 planned (20,000 tile, 15,000 top) | 200,785 (21,631 tile, 27,737 top) in tile_eco2 and top run 8 | doc/plan.rst, 9fdccf7 |
| die area | outline never grows | tile 88.02 x 72.36 um, top 420.336 x 271.08 um, as at RTL freeze | runs/rtl_freeze.rst; goals check of tile_signoff_4 and top_signoff_9 |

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
inputs (its RTL, flow and constraints, and for the top the tile's) differs
from the hash stored with the cached build, so that a run can resume from
the build cache of an earlier one. It builds the tile with its ECO stages
(`tile-eco`, `tile-eco-vt`) and views, then the top, runs the sign-off
command on each level, and then scripts/signoff_checks.sh: the slice,
utilization, Vt mix, floorplan and scan shift checks of both levels, flat
timing, the IR sum and the four-state simulation. Each stage's time goes
to build/signoff_stages.log. It takes hours, about two for the tile and
three for the top on 8 threads. Per-stage targets are `make tile-synth`,
`tile-floorplan`, `tile-place`, `tile-cts`, `tile-route`, `tile-final`,
`tile-views` and the same for `top-`, with `top-grt` to stop at global
route. `make top-eco` runs the top's ECO stage on its own; it is not part
of `make signoff` (runs/top_eco.rst). `make witness-proof` runs the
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

- Top hold (top_signoff_9): wit_data to the witness input register misses
  by 16.7 ps at FF and 7.8 ps at TT in func mode on 36 endpoints. The
  flow repaired it to +10 ps on global-route parasitics, and extraction
  took that margin away. In shift mode scan_in[4] misses hold by 71.2 ps
  at u_ring.ring_to_tiles[7], whose clock the clock step delayed with a
  buffer of its own to cut its slew. Both need hold buffers at those
  inputs, which the top's ECO stage would place.
- Top clocks: port-register skew is 52.1, 63.6 and 69.8 ps at SS, TT and
  FF against 50 ps (8 to 10 of 3,159 port registers over, worst the
  witness buffer's head_valid register), and 26 lookup pair registers
  have a clock-pin slew of 77.2 ps at TT against 60. The clock step
  balanced every register within 35 ps on placement estimates; routing
  spread them again.
- Top slew: 11 pins over 0.32 ns at SS (0.403 ns worst), all on inputs
  of clock buffers that the clock step placed far from the net that
  feeds them (balancetap_90/A).
- Top abstract of the tile: run 9 was placed with the abstract of
  tile_eco2. The rebuilt tile_eco3's blanket obstruction starts 5 nm
  further west (0.535 against 0.540 um) on every layer, and the macros
  check reports the 12 differences. A top rebuilt on the final views
  closes it.
- The top's ECO stage (runs/top_eco.rst) holds unchanged wiring and
  routes only changed nets, but its detailed route's repair passes are
  too slow to end (1,715 violations after 40 minutes), so it is not part
  of `make signoff`, and the last misses above are not yet fixed by ECO.
- Flat timing (flat_run9): hold misses on the same top ports as sign-off (wit_data in func, scan_in[4] in shift), and nowhere inside the tiles. The tile's port budgets now hold
  flat but for core_busy (604.6 ps against 550); the result budget was
  derived again as 720 ps outside and 250 ps in the tile (doc/plan.rst).
- The full unit's Liberty views carry no OCV derate and one table per
  arc. Against flat timing they are up to 49.4 ps optimistic on input
  setup and hold and 45.6 and 66.5 ps on late and early clock-to-output
  at SS (handoff_run8, runs/handoff_ports.rst); doc/integration.rst gives
  the margins.
- `make signoff` has not been run end to end from a clean checkout. The
  tile's cache was rebuilt from the committed flow this way (tile_run8,
  tile_eco3), but top run 9 used the tile_eco2 views up to its clock tree
  and the tile_eco3 views after (runs/top_run9.rst), so a clean run
  rebuilds the top.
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
