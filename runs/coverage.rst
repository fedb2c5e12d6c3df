Coverage of the sign-off testbench
==================================

The sign-off command's coverage check counts the lines and branches of
the RTL reached by all runs of the bench together, each module once
however many instances it has. The bar is 90% of lines and 90% of
branches at each level. The top (signoff/skarn_mle.toml) is covered by
the eleven runs of ``tb/skarn_mle_tb.sv`` that design.json lists. The
tile (signoff/skarn_tile.toml) is covered where it stands, as the eight
tiles of the same bench with the same eleven runs, and also by its own
bench at its ports (``tb/skarn_tile_tb.sv``, runs ``commands`` and
``coefficient``), which the configuration names as an extra bench.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - run
     - lines
     - branches
     - points left out
   * - top
     - cov_mle0, before the exclusions
     - 98.3% (577 of 587)
     - 97.9% (233 of 238)
     - none
   * - top
     - mut_mle2
     - 100% (576 of 576)
     - 100% (231 of 231)
     - 7 of 302
   * - top
     - mle_bench, witness skid entries removed
     - 100% (562 of 562)
     - 100% (230 of 230)
     - 1 of 292
   * - top
     - mut_mle3
     - 100% (562 of 562)
     - 100% (230 of 230)
     - 1 of 292
   * - tile
     - cov_tile0, one run (workload)
     - not measured
     - not measured
     - the bench did not build
   * - tile
     - cov_tile1, eleven runs
     - 100% (145 of 145)
     - 100% (64 of 64)
     - none
   * - tile
     - mut_tile2, eleven runs and the tile bench
     - 100% (145 of 145)
     - 100% (64 of 64)
     - none
   * - tile
     - mut_tile3, eleven runs and the tile bench
     - 100% (145 of 145)
     - 100% (64 of 64)
     - none

The figures are those of the sign-off report of each run
(report.json, check ``coverage``), and coverage/uncovered.txt beside it
lists what was missed. In mut_tile2 the top bench alone also reaches
100% of the tile's lines and branches, which is the figure that binds
at a release, where the sign-off command does not count an extra bench.

Code left out
-------------

One place cannot be reached from any port, and it stands in the top's
configuration as a ``[[coverage.exclude]]`` with its reason. It is the
default arm of the operation decode at START in ``skarn_sequencer``.
The ring node refuses a START whose CONFIG.op is 3, and CONFIG cannot
change between an accepted START and the core domain taking it,
because writes to it are refused while busy and a ring reset clears it
to op 0.

The two skid entries of ``skarn_witness_buffer`` were left out up to
mut_mle2 (6 points), on the reason that advance stays high through a
load or an evaluation. They were removed from the RTL instead, with
their exclusion, as row R20 of the design review gives, so the top's
count fell from 302 points to 292.

Tile bench
----------

The tile configuration ran only the workload through the top bench, and
its bench did not build::

   %Error-MODMISSING: rtl/skarn_sram.sv:10:3: Cannot find file containing module: 'fakeram_256x128'

The top's RTL around the tile reads the SRAMs, so the tile
configuration now names ``fakeram_256x128`` as a macro (the kit's model
serves), and its bench runs the same eleven runs as the top. All of the
tile's RTL was then reached (cov_tile1).

Continuous integration
----------------------

``make bench`` runs lock, design, bench, mutants and coverage on both
configurations, the top first, and fails if either fails.
scripts/ci_checks.sh prints the line, branch and mutant figures of both
levels from their reports after the bench check.
