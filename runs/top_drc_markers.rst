DRC markers of the stock classes
================================

The sign-off command runs the kit's deck on each level's GDS and counts
every marker against the classes that a stock block of the flow also
breaks. A marker of any other class fails the check. Both levels pass
with no marker outside those classes (figure drc_violations 0), and the
markers inside them are listed here so that the hand-off states what the
deck found.

The figures below come from the sign-off runs of release 1.0:
top_signoff_12 on the GDS of top run 12 after its Vt stage, where the deck
ran on 241 of the die's 1,204 windows, and tile_signoff_7e on the GDS of
the tile's hold stage, where it ran on 36 of the tile's 72 windows. The counts are
taken from each run's drc/violations.txt, one line a marker
(top_signoff_12 reports 100,918 markers in 18 rules).

.. list-table::
   :header-rows: 1

   * - rule
     - top markers
     - tile markers
   * - V7.M8.AUX.2
     - 28,074
     - 0
   * - V4.M5.AUX.2
     - 28,030
     - 4,402
   * - V2.M3.AUX.2
     - 13,055
     - 2,201
   * - V5.M6.AUX.2
     - 9,427
     - 1,001
   * - M1.S.2
     - 7,127
     - 1,760
   * - LIG.S.4-5
     - 6,698
     - 1,663
   * - V6.M7.AUX.2
     - 2,764
     - 0
   * - M4.S.5
     - 2,585
     - 908
   * - V1.S.4
     - 2,381
     - 474
   * - M5.S.5
     - 348
     - 18
   * - M1.S.6
     - 212
     - 46
   * - M4.S.3
     - 67
     - 8
   * - LIG.LISD.S.7
     - 60
     - 12
   * - V0.S.1
     - 40
     - 10
   * - M4.S.4
     - 35
     - 4
   * - GATE.S.1
     - 11
     - 0
   * - LIG.SDT.S.8
     - 3
     - 0
   * - GATE.ACTIVE.S.4
     - 1
     - 0
   * - total
     - 100,918
     - 12,507

The via rules ``V*.M*.AUX.2`` make up most of the top's count. The 28,074
on V7 to M8 can only lie in the supply mesh, because signals route no
higher than M7. Where the other classes lie (``M1.S.*``, ``LIG.*``,
``GATE.*``, ``V0.S.1``, ``V1.S.4`` and the spacing rules of M4 and M5)
was not traced. The figures of run 8 (top_signoff_8b, 100,040 markers in
18 rules) are replaced by these.
