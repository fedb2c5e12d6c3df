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

   SIGNOFF PASS skarn_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The top's run passed every check but levels, which found no finished
run of the tile on the same GDS, because the tile's run had not yet
ended when the top's read it::

   levels: skarn_tile fail no run of its own has judged this GDS

The Makefile now runs the tile first and then the top. The top's sign-off
was run again alone, by the same command that make signoff calls, once
the tile's report was written (top_signoff_10)::

   signoff run signoff/skarn_mle.toml -j 12 --out build/signoff_release/skarn_mle

<<TOP_VERDICT_BLOCK>>

Project checks
--------------

scripts/signoff_checks.sh ran after the two sign-off runs:

<<CHECKS>>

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

<<HANDOFF_CHECK>>

Commits after the build
-----------------------

Later commits change the Makefile's order of the sign-off runs, the
pending row of flat timing, scripts/cell_counts.tcl, the documents and
the run records. None of them is an input of either level's build or of
the Vt stage.
