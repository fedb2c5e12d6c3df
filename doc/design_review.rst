Design review
=============

Before design work the plan was read against concrete cases, one kind of
failure at a time: area and pin counts against the floorplan, timing
budgets across the boundaries and corners, the clock and power plans, and
the design's own hazards. Each fault that a case could show became a row
below with its fix. Rows R14 to R18 were found later, while the interface
and the specification were written, R19 after the top's first global
route, and R20 when the coverage exclusions were read again. Rows H1 to
H6 come from reading release 1.0 as a block that a cluster integrates
sixteen times, against its constraints, clock, grid, hand-off views and
run records, and rows J1 to J8 from reading release 1.1 against its ECO,
clock records, pictures, views and cell counts.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - The factor path summed to 1,000 ps with nothing left for setup.
       The tile was given a 650 ps input delay (320 ps inside) against a
       250 ps share, so a tile that passed alone failed flat by 70 ps.
       The farthest factor pin is 290 um from SRAM 8, not 240 um.
     - serious
     - Budget re-derived as 240 ps SRAM (estimate), 450 top, 150 tile,
       60 skew and 30 margin. Tile factor_data input delay 820 ps, with
       the operand registers at the pins.
     - tile and top timing runs, scripts/flat_timing.tcl
   * - R2
     - Budgets counted from the tile clock pin left out the tile's
       insertion delay, so result_data and cmd_advance into the clock
       gates failed by 25 to 75 ps.
     - serious
     - Budgets count from the mean register clock arrival, and the top
       tree clocks tile pins early by the tile's insertion delay. cmd_*
       get 700 ps to cover the early clock at the gates.
     - tile and top timing runs, scripts/flat_timing.tcl
   * - R3
     - A tile needed 257 products per 256 beats, so a 2^19-entry table
       had 255 bubbles (65,791 cycles), and the plan's cycle counts
       disagreed.
     - serious
     - Normalized factor table A[j] / A[j*]. The take slot emits the
       working coefficient as entry j* and computes the next one. The
       start-up is counted apart.
     - workload (65,536 cycles), expand (j* above 0), bubbles
   * - R4
     - With the top node first on the ring, a START written after the
       coefficients reached the top (hop 0) before the write reached
       tile 4 (hop 8), and lanes 4 to 7 used stale coefficients.
     - moderate
     - Ring order tiles 0, 1, 2, 3, 7, 6, 5, 4, then the top node.
     - expand
   * - R5
     - A reset of one domain broke the toggle crossing. A core reset
       re-ran the last operation, a ring reset loaded zero coefficients
       and started an operation, and a write during a core reset was
       lost.
     - serious
     - Both ends of each crossing are reset by either reset through
       asynchronously asserted copies. Writes during a core reset are
       refused. Minimum reset length 40 ns.
     - reset_core, reset_ring, reset_both
   * - R6
     - advance taken from out_ready deadlocked a sink that waits for
       out_valid, froze evaluations and loads, and made the gated output
       register repeat its head beat.
     - serious
     - Three-beat push and pop queue at the output. advance comes from
       its free space, so an operation with no beat in flight ignores
       out_ready.
     - backpressure
   * - R7
     - Ring writes during an operation changed a coefficient mid-table
       (35,328 wrong entries in one case) or restarted the operation.
     - serious
     - The core copies a coefficient only while idle. Writes and START
       while busy are refused and flagged.
     - busy_writes
   * - R8
     - Synchronous resets did not reach flops behind clock gates held
       closed by advance, so valid flags stayed unknown or stale.
     - serious
     - Clock gates are forced open while a reset is asserted.
     - reset_core and reset_both with out_ready low
   * - R9
     - The ring had no framing. A flit in the first cycle after a ring
       reset, or the tail of a write cut by the reset, was dropped or
       taken as a header.
     - moderate
     - Frame bit on each header. A node drops flits after its reset
       until a header, and the wait after a ring reset is specified.
     - reset_ring
   * - R10
     - Five multiplier banks (2,856 flops, 29% of tile area) were more
       than 960 ps of logic needs, in a core expected to congest.
     - moderate
     - Two banks at narrow cuts (648 and 288 bits at depth 4). A third
       only where placed timing needs it, with the interface change that
       it brings.
     - tile timing run
   * - R11
     - 3,500 um2 of cells did not hold the plan's own cell mix, which
       needs 3,770 um2 (59% in 88 x 74 um).
     - moderate
     - Fewer flops (R10). The outline is set from routed utilization at
       RTL freeze, growing in width to about 96 um if needed.
     - scripts/check_floorplan
   * - R12
     - Tile signal pins were placed on M6, a horizontal layer, along a
       horizontal edge.
     - minor
     - Signal pins on M5 and M3, supply pins on the M6 straps.
     - scripts/check_floorplan
   * - R13
     - Tile ring ports at 2.5 ns in and out left each tile 2.47 ns and
       the wire between two tiles 30 ps.
     - minor
     - Each tile keeps 2.2 ns on a ring port (delays of 2.77 ns), which
       leaves 570 ps for the wire. Top ring ports stay at 2.5 ns.
     - tile and top timing runs, scripts/flat_timing.tcl
   * - R14
     - A tile cannot tell that an operation is running, so it cannot
       refuse a coefficient write. During a 2^19-entry expansion the
       host writes a new coefficient to tile 3. No tile pin carried the
       busy state, so the tile would either copy it mid-table (lane 3
       wrong for the rest of the table) or hold it into the next
       operation, and the host would see no refusal, because the status
       register is in the top node.
     - serious
     - A core_busy input on each tile, synchronized into the tile's ring
       domain. The tile refuses the write and sends a report flit
       (command 3), which the top node turns into STATUS.refused with
       the tile's ring position.
     - busy_writes
   * - R15
     - A 2^22-bit evaluation runs for 65.6 us. A ring reset 10 us in
       clears STATUS.busy while the core domain keeps running. A START
       written next is refused by the busy rule, yet busy reads 0 for
       the remaining 55 us, so the host cannot tell when the unit is
       idle.
     - moderate
     - STATUS.busy also reads the core domain's running flag through a
       synchronizer, so it is high again within three ring_clk cycles
       of the ring reset's end and falls when the operation completes.
     - reset_ring
   * - R16
     - core_rst_n falls 0.3 ns before a ring_clk edge. The tile's
       core_rst_n pin falls only at the next core_clk edge, which can
       lie after that ring edge, so a coefficient write that completes
       at the ring edge is taken. Its toggle is then cleared with the crossing, and the
       coefficient is lost with STATUS.refused at 0. Through core_busy
       alone the window is two ring_clk cycles.
     - minor
     - A write that completes within two ring_clk cycles after
       core_rst_n falls may be taken without a flag. A taken coefficient
       is cleared with the others, which the host rewrites after a core
       reset. The bench accepts either outcome in that window.
     - reset_core
   * - R17
     - Depth 6 gives about 3,000 core flops in a tile. Each of its four
       core chains holds about 750 flops, and top chains 5 to 20 about
       1,500, over the 1,200 limit. Depth 5 gives about 1,160.
     - minor
     - Depth 6 is taken only with six core chains per tile, which
       changes the tile's scan ports and the top's chain table.
     - scripts/check_floorplan
   * - R18
     - Units chained on one ring. The 4-bit hop reaches 15 at most, so
       the host reaches every node of the first unit but only tiles 0,
       1, 2, 3, 7, 6 and 5 of the second (hops 9 to 15). Tile 4 and the
       top node of the second unit (hops 16 and 17) and all of a third
       unit are out of reach.
     - moderate
     - Each unit sits on a ring of its own, from the host to ring_in and
       from ring_out back to the host. Hops above 8 pass through and
       address nothing in the unit.
     - smoke
   * - R19
     - Top global routing at 6 um spine corridors overflowed by 9,878
       (top_grt_4), mostly on M6 over SRAMs 4 to 7. East of SRAM 8 each
       corridor carries the results of three tiles, the factor, sum and
       weight buses, about 660 nets. The SRAMs block M1 to M4 and the
       tiles M1 to M6, so across the band a corridor offered about 270
       horizontal tracks (M2, M4 and M6 after the routing adjustments)
       and M6 over the SRAMs about 1,130, against some 1,320 nets of
       both rows and the local wiring.
     - serious
     - Corridors of 18 um, so the band is 120 um tall and the die about
       271 um. Each corridor then offers about 800 tracks, and the
       crossing demand is under half the horizontal capacity. The tile
       rows, channels and pin edges are unchanged.
     - top global route, runs/top_run8.rst
   * - R20
     - The witness skid buffer never fills, and its lines were excluded
       from coverage with that reason. A word waits in the skid only
       when it is not popped at the edge after it is taken, which needs
       advance low or the sequencer out of its load or evaluate phase.
       START is taken only with the sequencer idle and the output queue
       empty, and a load or an evaluation pushes at most its one result,
       into the empty head, so advance stays high throughout.
     - minor
     - Skid entries removed from skarn_witness_buffer with its ports
       unchanged, and the coverage exclusion removed. A k-induction
       proof (SymbiYosys, smtbmc with z3, depth 6) of the sequencer, the
       witness buffer, the table load, the lookup control and the output
       buffer, with START allowed only after the previous operation's
       done or a core reset, shows that every word is popped at the edge
       after it is taken and that the buffer without skid entries gives
       the same wit_ready, head valid and head data in every cycle
       (tests/formal/witness_skid, make witness-proof). With head valid
       gated by ready in the new buffer the equivalence is not proved
       and the script fails.
     - every top bench run and coverage (mle_bench, mut_mle3), and the
       sign-off's gate simulation of all eleven bench runs on the
       synthesized and the final netlists of release 1.0 (top_signoff_13)
   * - H1
     - The Liberty views of release 1.0 carry no OCV derate and one
       table per arc. Against derated flat timing they ask up to 47.7 ps
       too little input setup and hold at SS and give clock to output up
       to 65.6 ps off, and the cluster had to add margins from a table.
     - serious
     - Late and early views at each corner, each port's arcs set from
       derated flat timing of the delivered netlists and parasitics, so
       that the cluster's own SDC with its 5% derate needs no margin.
       make handoff-check fails on a view kinder than flat timing by more
       than 1 ps, and fails on release 1.0's views. The views are set and
       checked at four conditions at the ports (the pin table's loads,
       the BUFx4 input driver with 16 and 40 fF more, a 60 ps clock
       transition), since views set at the pin table's loads alone were
       kinder by up to 132.5 ps with heavier loads and 9.6 ps with a
       slower clock.
     - make handoff-check (handoff_views_1.0_check, handoff_dev_1,
       handoff_dev_2 and the hand-off of release 1.1),
       runs/handoff_views.rst
   * - H2
     - The tiles' clock pins have no driver of their own. Two ring_clk
       buffers drive four tiles each, 174 to 258 ps of slew at SS, and
       core_clk reaches 167 ps. The clock steps skip macro pins and no
       check sees them, and the wire's uncredited derate is what the
       tile's 18 ps hold margin pays for.
     - serious
     - A buffer beside each of the 16 tile clock pins, by ECO on the
       routed top, each in the Vt that keeps its tile's arrival near
       release 1.0's. The project check tile_clock_pins holds every pin
       to 60 ps at TT.
     - tile_clock_pins, flat timing and the ECO's sign-off
       (runs/top_eco_clock.rst, runs/tile_clock_pins.rst)
   * - H3
     - The routed ECO stage stalls at 145 spacing markers on kept clock
       wiring, and the Vt stages choose swaps from timing that the same
       session misreads after swapMaster.
     - serious
     - The markers come from the tree builder's non-default rule on kept
       root nets, which the stage now takes off while the router runs.
       The ECO stage (make top-eco-clock) routes only the nets it
       changes and has its own configuration (signoff/skarn_mle_eco.toml)
       with a [frozen] table. The Vt rounds swap by replace_cell and read
       the parasitics again, and write release 1.0's databases unchanged.
     - the ECO's run record and sign-off (cells_added, nets_rerouted),
       runs/top_eco_clock.rst
   * - H4
     - core_clk insertion is 562.7 ps at SS (339.9 ps at FF): tile trees
       of 239 ps, and the top's registers delayed to match them. The
       cluster must clock each copy early by that much, with about 28 ps
       of OCV on it.
     - moderate
     - A shorter clock in the next build: a spine along the band with
       matched taps, and tile trees aimed at low insertion, under 350 ps
       at SS.
     - waits for the next build, since the tile trees and the top's tree
       cannot change by ECO
   * - H5
     - The top's drop (2.20%) passes under its 2.5% share, but the
       denser grid over the tile rows that the first sign-off record
       proposed was never built, and the sum is 2.53%.
     - moderate
     - Denser M7 and M8 straps over the tile rows in the next build.
     - waits for the next build, since the grid cannot change without
       rerouting the top
   * - H6
     - The scan chain table in the integration notes gives top run 8's
       lengths, before the witness skid flops were removed, and the
       hand-off has no chain description.
     - minor
     - A chain file traced from the delivered netlists in the hand-off,
       and the chain table brought to it.
     - make handoff and make handoff-check (scripts/handoff_chains.py)
   * - J1
     - The tile's tree runs on the tree builder's stock settings: 239.2 ps
       of core_clk insertion at SS in an 88 by 72 um tile, and the top
       delays its own registers to 556.1 ps to match. Half the period is
       clock, and the 5% derate on it is paid on every path between the
       levels.
     - serious
     - A tile tree built from the tile's geometry (root at the pins,
       gates, driver, trunks and leaves) and top spines with pad-matched
       taps, under a budget of 160 ps in the tile and 400 ps in all
       (plan, Clock distribution of release 1.2).
     - tile_r12_2 (155.3 ps late mean at SS routed); top_signoff_r12_1
       (421.3 ps at the top's registers); top_signoff_r12_2 with wide
       spine nets: 369.0 ps, the goal passes; the far tiles' registers
       now lie up to 50.0 ps late of the top's mean (flat balance open)
   * - J2
     - The ECO's buffers made every tile clock 3.8 to 43.1 ps later at SS,
       up to 12.7 um from their pins, and top hold at FF fell from +5.1
       to +3.8 ps.
     - moderate
     - Each tile clock pin's driver is placed beside the pin by the tree
       step and fed from its row's spine, and the tile pins are padded to
       the latest of them.
     - tile clock pins check passes on release 1.2's top; flat timing
       fails the 40 ps balance on 13 of u_tile7's registers
       (top_signoff_r12_1), and with the wide spines on 1,553 registers
       of u_tile3, u_tile6 and u_tile7, up to 50.0 ps late
       (top_signoff_r12_2); the tile's hold margin derived from flat
       timing: no register pair parts at a tile clock pin, and the worst
       pairs read the same flat and alone, so none is needed; the 18 ps
       stage stays as a Vt choice worth about 0.05 mW a tile
       (tile_hold_r12)
   * - J3
     - 11,583 of the top's 28,753 cells are buffers and inverters, and the
       top's repair keeps a blanket 35% slew margin.
     - moderate
     - Layer RC fitted to release 1.1's extraction and margins of 30% and
       25% from the spread of extracted over estimated slew; cells
       counted by cause at both levels.
     - top_rc_r12, measure_1.1, scripts/cell_counts.tcl; release 1.2's
       top has 27,498 cells (714 hold buffers against 1,279)
   * - J4
     - The views are scalar, set from four port conditions, pessimistic by
       up to 17.5 ps at SS and possibly kinder than flat timing beyond
       them.
     - moderate
     - Arcs as tables over data and clock transition and output load,
       set from flat timing at the ends of a stated range and checked
       there and inside it.
     - handoff_dev_4 and handoff_dev_4_check (index points at every
       quarter, raised from interior points); sampled off the grid at
       most 0.73 ps kinder at SS (handoff_dev_4_sample)
   * - J5
     - make top-eco names a stage that does not finish and is not part of
       make signoff.
     - minor
     - Target and scripts removed; the run record stays.
     - runs/top_eco.rst, README
   * - J6
     - The release 1.1 clock picture shows only the 16 new pin nets.
     - minor
     - Both pictures trace the whole path from the port to each tile
       clock pin.
     - runs/skarn_mle_1.0_tile_clocks.png, runs/skarn_mle_1.1_tile_clocks.png
   * - J7
     - Release records name folders of the build machine.
     - minor
     - Records name a fresh clone and the build cache.
     - runs/release_1.0.rst, runs/release_1.1.rst
   * - J8
     - Tile power is 13.67 mW and the unit's 190.42 mW, with leakage under
       1%, so a Vt exchange recovers little.
     - moderate
     - The clock trees and the repair margins are the levers; power is
       measured by group at both levels before and after.
     - measure_1.1, tile_r12_2 (13.05 mW against 13.63 mW on the same
       activity); the unit draws 186.34 mW (top_signoff_r12_1) and
       186.53 mW (top_signoff_r12_2); power recovery after global route
       stopped unfinished (top_grt_r12_recover); open in signoff/pending
