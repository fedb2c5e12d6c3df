Release 1.0
===========

Release 1.0 is the tile after its hold stage (tile_eco3 with
runs/tile_hold.rst) and the top of run 11 after its Vt stage. It is not
signed off: the tile passes, and the top's sign-off is open on three
pins over the slew limit (signoff/pending). ``make signoff`` ran at
c4481b0 from this checkout, whose build folder links to the build
cache, and ``make handoff`` followed on the same databases. An earlier
build of release 1.0, at 1a732a8 (the tile of tile_eco3 and top run 10),
ended with a flat-timing miss inside a tile and is replaced by this one.

Builds
------

The build was made in two ``make signoff`` runs, since the first stopped
at the top's sign-off (runs/top_run11.rst). The stage log
(build/signoff_stages.log) reads::

   19:28:32 make signoff at 3fed1b6, SIGNOFF_CORES=14
   19:28:33 tile kept 496cda5fcdb73bfd
   19:32:49 tile hold 50507e4ed74210b8
   19:34:48 tile views
   19:34:50 top start eb6292159a37af5a
   22:35:12 top final
   22:43:17 top vt 64bdf9344fa3b245
   23:03:38 tile sign-off
   23:07:21 make signoff stopped during the top's sign-off (electrical failed: 4 pins over the slew limit at SS)
   23:19:10 top vt 369e013848c97079
   23:30:09 make signoff at c4481b0, SIGNOFF_CORES=14
   23:30:10 tile kept 496cda5fcdb73bfd
   23:30:10 tile hold kept 50507e4ed74210b8
   23:30:12 top kept eb6292159a37af5a
   23:30:12 top vt kept 369e013848c97079
   23:48:07 tile sign-off
   00:27:27 top sign-off
   01:10:04 checks

The second run took 1 hour 40 minutes and ended without an error, since
the sign-off command exits with 0 on an open verdict. The first took
3 hours 39 minutes up to its stop, 3 hours of them for the top's build.

The tile's base build was kept from the cache by its input hash. A
rebuild of the tile in a fresh clone, stopped in detailed routing to free
the machine, gave the same synthesis, floorplan, placement, clock tree
and global-route databases byte for byte (the netlist differs only in
the source paths of its attributes). The Vt stage at 23:19 was made by
``make top-vt-level`` after its slew round was committed (ff7a700), and
the second run kept it by its stamp.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS skarn_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF OPEN skarn_mle (not signed off): 29 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - tile_signoff_6
     - top_signoff_11
   * - setup at SS, TT, FF
     - +7.8, +55.6, +76.8 ps
     - +12.3, +155.0, +221.9 ps
   * - hold at SS, TT, FF
     - +18.8, +6.0, +0.9 ps
     - +22.7, +12.7, +1.6 ps
   * - port-register skew at SS, TT, FF (core_clk)
     - 17.6, 12.7, 10.1 ps
     - 34.5, 29.9, 25.9 ps
   * - clock-pin slew at TT
     - 21.9 ps
     - 36.7 ps
   * - signal slew at SS
     - 272 ps
     - 328 ps on 3 pins (open)
   * - static drop, VDD and VSS
     - 0.33%, 0.30%
     - 2.29%, 2.18%
   * - power at TT
     - 13.62 mW
     - 190.46 mW, tiles and SRAMs included
   * - cell area, utilization
     - 3,342.8 um2, 54.38%
     - 4,018.5 um2, 61.35%

The top's record check passed against runs/signoff.csv, whose figures
were written by top_signoff_10, because every figure lies within its 2%
band. The file was not written again.

Project checks
--------------

scripts/signoff_checks.sh ran after the two sign-off runs:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - tile slices, utilization, Vt mix, scan
     - pass: 100.0% of 2,387 bits, 53.94%, SLVT 25.2%, 5 of 5 chains
   * - top slices, floorplan, Vt mix, scan
     - pass: 100.0% of 3,776 bits, channels and scan coverage, SLVT
       17.2%, 39 of 39 chains (990 s)
   * - flat timing (flat_run11)
     - pass: setup +25.0 ps at SS, hold +23.0 ps at SS and +1.2 ps at
       FF in both modes, at least +7.3 ps inside the tiles at FF (1,215 s)
   * - IR sum
     - pass: 2.61% VDD and 2.48% VSS
   * - four-state reset
     - pass (234 s)

Flat timing also reports the tiles' port arrivals against their budgets.
Every input is within its budget (cmd_* at 446.1 ps against 550 at SS,
562.3 ps in flat_run10), and result_* is over at 258.8 ps against
250 ps (runs/tile_hold.rst).

Hand-off
--------

``make handoff`` wrote build/handoff/skarn_mle-1.0 (203 MB) from the
top's Vt result and the tile's hold stage in 8 minutes:

.. list-table::
   :header-rows: 1

   * - file
     - bytes
   * - skarn_mle.gds
     - 84,903,862
   * - skarn_tile.gds
     - 29,215,652
   * - skarn_mle.lef
     - 194,456
   * - skarn_mle_slow.lib, skarn_mle_typical.lib, skarn_mle_fast.lib
     - 1,247,911, 1,244,912 and 1,243,572
   * - skarn_mle.v, skarn_tile.v
     - 3,545,869 and 2,472,298
   * - skarn_mle.spef, skarn_tile.spef
     - 52,044,249 and 34,719,456
   * - skarn_mle_func_slow.sdc and the five others
     - 321,564 to 324,541 each

``make handoff-check`` passed the LEF pin check (1,207 signal pins) and
found the delivered SDCs within 0.001 ps of the sign-off SDCs on every
port in both modes at every corner. runs/handoff_views.rst
(handoff_run11) sorts the Liberty views' differences from flat timing.
