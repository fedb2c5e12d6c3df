RTL freeze
==========

The RTL is frozen as of the commit that adds this record. Its last change
(commit 5746baf) took out_ready off the output buffer's clock-gate
enables, after top_cts_5 left under 1 ps at those enables:

.. code-block:: text

   u_output.u_head_gate.icg/ENA (ICGx2_ASAP7_75t_R)  slack 0.9 (MET)

Later RTL changes need a reason from a report, a review finding or a
failing test, and each names it in its commit.

Coverage is part of CI from here on (``make bench``, both levels). The
runs mut_mle2 and mut_tile2 gave 100% of lines and branches at both
levels (runs/coverage.rst), with the exclusions listed there.

Outline
-------

The routed tile after its ECO stage (tile_eco, from tile_run7) sets the
outline.

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - top
   * - outline (um)
     - 88.020 x 72.360
     - 420.336 x 271.080
   * - die area (um2)
     - 6,369.1
     - 113,944.7
   * - core area (um2)
     - 6,197.1
     -
   * - cell area (um2)
     - 3,345.9 in 21,631 cells
     - 4,325 outside the tiles and SRAMs (top run 8)
   * - utilization
     - 53.99%
     -

Tile utilization is measured by scripts/check_utilization.tcl on the
tile's final database, with fill, decap and tap cells left out. The top
outline follows from the tile outline, the SRAM outline and the band of
design review R19 (flow/top/geometry.tcl). These two die areas are the
figures for die_area_um2 goals of skarn_tile and skarn_mle, and neither
outline may grow.
