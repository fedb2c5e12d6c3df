Release 1.0
===========

Release 1.0 is the tile of tile_eco3 and the top of run 10 after its Vt
stage. ``make signoff`` ran at commit 1a732a8 from this checkout, whose
build folder links to the build cache, and ``make handoff`` followed on
the same databases. The build cache held the tile and the top under the
input hashes of that commit, so neither level was rebuilt; a run from an
empty build folder was not made for this release.

make signoff
------------

The stage log (build/signoff_stages.log) reads::

   16:23:38 tile kept 496cda5fcdb73bfd
   16:23:39 top kept 43bb6173f40d2ec4
   16:31:11 top vt 94204281136c4a65
   17:06:10 tile sign-off
   17:27:09 top sign-off

The top's Vt stage took 7.5 minutes on 8 threads. At that commit the
Makefile ran the two sign-off runs side by side, the tile's on 4 threads
(35 minutes) and the top's on 8 (56 minutes). The tile passed::

   SIGNOFF PASS skarn_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top's run passed every check but levels, which found no finished
run of the tile on the same GDS, because the tile's run had not yet
ended when the top's read it::

   levels: skarn_tile fail no run of its own has judged this GDS

The Makefile now runs the tile first and then the top. The top's sign-off
was run again alone, by the same command that make signoff calls, once
the tile's report was written (top_signoff_10)::

   signoff run signoff/skarn_mle.toml -j 12 --out build/signoff_release/skarn_mle

It ended at 18:04 after 35 minutes on 14 threads, and wrote the run's
figures into runs/signoff.csv::

   SIGNOFF PASS skarn_mle: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures are those of the run beside the tile's, but for the static
drop, which that run read without the tiles' power because the tile's
report did not yet exist (2.05% and 2.01% there, 2.24% and 2.14% here).
runs/top_run10.rst gives the figures.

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
       16.4%, 39 of 39 chains (1,051 s)
   * - flat timing
     - fail: hold -1.0 ps at FF in func and shift inside u_tile4; setup
       +19.0 ps and hold +14.8 ps at SS (flat_run10)
   * - IR sum
     - pass: 2.57% VDD and 2.44% VSS with top_signoff_10's report

The script ended with 10 passed and 1 failed (flat timing), so ``make
signoff`` ended with an error at 18:11. Its flat timing gave the same
figures as flat_run10, run with ``make flat-timing`` on the same
databases while the sign-off runs went on. Its IR sum read the report of
the top's first run, without the tiles' power, and passed at 2.37% and
2.31%; ``make ir-sum`` with top_signoff_10's report gives the figures in
the table. The four-state run passed.

Hand-off
--------

``make handoff`` wrote build/handoff/skarn_mle-1.0 (203 MB) from the
top's Vt result and the tile's ECO database in about seven minutes:

.. list-table::
   :header-rows: 1

   * - file
     - bytes
   * - skarn_mle.gds
     - 84,633,900
   * - skarn_tile.gds
     - 29,169,856
   * - skarn_mle.lef
     - 194,456
   * - skarn_mle_slow.lib, skarn_mle_typical.lib, skarn_mle_fast.lib
     - 1,247,937, 1,244,908 and 1,243,585
   * - skarn_mle.v, skarn_tile.v
     - 3,524,680 and 2,472,298
   * - skarn_mle.spef, skarn_tile.spef
     - 51,869,081 and 34,719,456
   * - skarn_mle_func_slow.sdc and the five others
     - 321,560 to 324,550 each

``make handoff-check`` then passed the LEF pin check (1,207 signal pins)
and found the delivered SDCs within 0.001 ps of the sign-off SDCs on
every port in both modes at every corner. Its comparison of the Liberty
views with flat timing reports 2,330, 2,330 and 2,329 port figures more
than 10 ps from the derated flat figures at SS, TT and FF
(runs/handoff_views.rst, handoff_run10).

Commits after the build
-----------------------

Later commits change the Makefile's order of the sign-off runs, the
pending row of flat timing, scripts/cell_counts.tcl, the documents and
the run records. None of them is an input of either level's build or of
the Vt stage.
