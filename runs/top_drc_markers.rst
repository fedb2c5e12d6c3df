DRC markers of the stock classes
================================

The sign-off command runs the kit's deck on each level's GDS and counts
every marker against the classes that a stock block of the flow also
breaks. A marker of any other class fails the check. Both levels pass
with no marker outside those classes (figure drc_violations 0), and the
markers inside them are listed here so that the hand-off states what the
deck found.

The top's figures come from top_signoff_8b on the GDS of top run 8, where
the deck ran on 241 of the die's 1,204 windows, and the tile's from
tile_signoff_2 on the GDS of tile_eco2. The counts are taken from each
run's drc/violations.txt, one line a marker.

.. list-table::
   :header-rows: 1

   * - rule
     - top markers
     - tile markers
   * - V4.M5.AUX.2
     - 28,593
     - 4,402
   * - V7.M8.AUX.2
     - 27,737
     - 0
   * - V2.M3.AUX.2
     - 13,295
     - 2,201
   * - V5.M6.AUX.2
     - 8,480
     - 1,140
   * - M1.S.2
     - 7,058
     - 1,782
   * - LIG.S.4-5
     - 6,896
     - 1,678
   * - V6.M7.AUX.2
     - 2,786
     - 0
   * - V1.S.4
     - 2,321
     - 464
   * - M4.S.5
     - 2,236
     - 974
   * - M1.S.6
     - 221
     - 38
   * - M5.S.5
     - 204
     - 28
   * - LIG.LISD.S.7
     - 80
     - 12
   * - M4.S.3
     - 50
     - 15
   * - V0.S.1
     - 41
     - 9
   * - M4.S.4
     - 24
     - 7
   * - GATE.S.1
     - 11
     - 0
   * - LIG.SDT.S.8
     - 6
     - 0
   * - GATE.ACTIVE.S.4
     - 1
     - 0
   * - all
     - 100,040
     - 12,750

The via rules ``V*.M*.AUX.2`` make up most of the top's count. The 27,737
on V7 to M8 can only lie in the supply mesh, because signals route no
higher than M7. Where the other classes lie (``M1.S.*``, ``LIG.*``,
``GATE.*``, ``V0.S.1``, ``V1.S.4`` and the spacing rules of M4 and M5)
was not traced. These figures belong to run 8 and are taken again from
the final sign-off run of the release.
