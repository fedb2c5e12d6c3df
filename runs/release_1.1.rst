Release 1.1
===========

Release 1.1 is release 1.0 with a clock buffer beside each of the 16
tile clock pins, added by the ECO stage on release 1.0's routed top
(runs/top_eco_clock.rst), with its own sign-off configuration
(signoff/skarn_mle_eco.toml, skarn_mle-eco) and the hand-off views of
runs/handoff_views.rst. It was built by one ``make signoff`` in a fresh
clone with the lock beside it, followed by ``make handoff`` and ``make
handoff-check`` in the same clone. SIGNOFF PASS at skarn_tile
(tile_signoff_9) and at skarn_mle-eco (eco_signoff_2), signoff/pending
empty, and the project checks pass 12 of 12 once the IR sum script had
been fixed (see Sign-off).

Build
-----

The clone was made at /var/cache/skarn-rel11/main from commit 68f0984,
with the lock linked beside it and its build folder linked to a copy of
the build cache of release 1.0's clean run (runs/release_1.0.rst, commit
8566459, which started from an empty build folder). ``make signoff
TILE_SIGNOFF_CORES=3 SIGNOFF_CORES=8`` ran there without a stop, the
flows at their own 8 threads. The stage log (build/signoff_stages.log)
reads::

   20:32:59 make signoff at 68f0984
   20:33:00 tile kept 496cda5fcdb73bfd
   20:38:05 tile hold cf93d40042b27971
   20:39:27 tile views
   20:39:29 top kept 32917c37bb317f01
   20:49:52 top vt ad1fb4c1607a1da8
   21:20:24 tile sign-off (beside the top's stages, 3 threads)
   21:38:22 top eco clock e44d824775d5b83e
   22:37:54 top sign-off (8 threads), database checks (beside it), checks
   22:38:08 checks, ir phase run again at fff2cd5

The tile and the top were kept by their input hashes, which are those of
release 1.0's clean run. The tile's hold stage and the top's Vt stage ran
again, because their scripts now swap by replace_cell and read the
parasitics again after each round. They wrote the same databases: the
tile's hold-stage netlist, its LEF and Liberty views, and the top's Vt
netlist and DEF are byte for byte those of release 1.0's clean run, so
the top was not rebuilt. The ECO stage then ran on the Vt result for 48.5
minutes, 33.5 of them in the detailed router, and its DEF is byte for
byte that of top_eco_clock_4, the development run on a copy of the
cached release 1.0 database that eco_signoff_1 signed off.

The clone was fast-forwarded twice while the run went on, with no build
input changed: to 0689429 before the ECO's sign-off began (the ECO
configuration's goal on nets_rerouted, set from the [frozen] figures of
top_eco_clock_4), and to 00a8e08 during it (runs/signoff.csv with the
figures that eco_signoff_1 recorded, which the record check compares).

Sign-off
--------

``make signoff`` took 2 h 05 min (make exit status 2, from the IR sum
alone). The tile's sign-off ran for 41 min on 3 threads beside the top's
stages, and the ECO's sign-off for 59 min on 8 threads, with the
database checks beside it.

.. code-block:: text

   SIGNOFF PASS skarn_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS skarn_mle-eco: 31 passed; not applicable: antenna, rebuilt, faults

Both runs compared the lock, and both record checks passed (19 of 19
items). The ECO's [frozen] check read cells_added 16, cells_moved 0 and
nets_rerouted 94, and its figures equal those of eco_signoff_1 on the
development database. The database checks passed 11 of 11, the tile
clock pins among them (``TILE CLOCK PINS PASS: 16 pins at most 60 ps at
TT in both modes, worst 30.1 ps at u_tile3/ring_clk``). The IR sum then
failed on the report's name::

   IR SUM FAIL: build/signoff/skarn_mle-eco/report.json is the report of 'skarn_mle-eco', not skarn_mle

scripts/ir_sum.py now takes a variant of the top's configuration as the
top (fff2cd5, seen to fail when the two reports are given the other way
round). The clone was fast-forwarded to that commit and
``scripts/signoff_checks.sh ir`` ran again on the same two reports::

   VDD         0.329    2.199    2.528
   VSS         0.298    2.078    2.376
   IR SUM PASS: every rail within 3%
   12 passed, 0 failed

Hand-off
--------

``make handoff HANDOFF_THREADS=3`` ran from 22:09 to 22:27 (17 min),
beside the last part of the ECO's sign-off, and ``make handoff-check``
from 22:27 to 22:39 (12 min, exit status 0). The folder
build/handoff/skarn_mle-1.1 holds 209 MB:

.. list-table::
   :header-rows: 1

   * - file
     - bytes
   * - skarn_mle.gds, skarn_tile.gds
     - 85,234,240 and 29,215,652
   * - skarn_mle.lef
     - 194,456
   * - skarn_mle_{slow,typical,fast}_{late,early}.lib
     - 1,253,184 to 1,257,568 each
   * - skarn_mle.v, skarn_tile.v
     - 3,573,168 and 2,472,556
   * - skarn_mle.spef, skarn_tile.spef
     - 52,364,197 and 34,719,970
   * - skarn_mle_{func,shift}_{slow,typical,fast}.sdc
     - 321,560 to 324,549 each
   * - skarn_mle_scan_chains.txt
     - 1,221,211

The check's lines::

   LEF PINS PASS: 1207 signal pins on the west (181) and east (1026) edges match the RTL and the pin table
   SCAN CHAINS PASS: 39 chains of .../skarn_mle_scan_chains.txt match the delivered netlists and the chain table
   SDC AGREE: func_slow, 1207 ports, largest difference 0.001 ps
   VIEWS PASS slow func: 2256 figures, none kinder than flat timing by more than 1.0 ps (largest 0.0 ps, out_data[121] early)
   VIEWS PASS slow shift: 156 figures, none kinder than flat timing by more than 1.0 ps (largest 0.0 ps, scan_out[35] late)
   VIEWS PASS typical func: 2256 figures, none kinder than flat timing by more than 1.0 ps (largest 0.0 ps, out_data[266] late)
   VIEWS PASS fast func: 2256 figures, none kinder than flat timing by more than 1.0 ps (largest 0.0 ps, out_data[4] late)
   VIEWS PASS fast shift: 156 figures, none kinder than flat timing by more than 1.0 ps (largest 0.0 ps, scan_in[1] setup)

The SDCs of the other modes and corners agree within 0.001 ps as well,
and typical shift passes like the others.

Not run
-------

The build stages of release 1.0 were not rebuilt from an empty folder in
this run; they were kept by content hash from the clean run of release
1.0, and only the stages whose scripts changed ran again. ``make
signoff`` was not run a second time after the IR sum fix, so no single
uninterrupted run has yet ended with every check passing; with every
stage cached it would run only the two sign-offs and the checks. The
hand-off ran beside the sign-off rather than after it.
