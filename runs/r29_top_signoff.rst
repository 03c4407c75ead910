Top sign-off with the input hold margin (r29)
=============================================

The layout of r28 (commit 66181dc) was signed off again with ``make signoff-top
SIGNOFF_RECORD=--record``, which signed off the tile first on the same GDS (SIGNOFF PASS,
figures as in r24), so that the levels check passed and the tiles counted at their own
5.73 mW.

.. code-block:: text

   SIGNOFF OPEN txffe (not signed off): 25 passed; open: ir, drc, slack, electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - r27 (1b70de4)
     - r29 (66181dc)
   * - Setup, SS
     - +58.6 ps
     - -1.7 ps, 3 lane-data inputs
   * - Hold, FF and TT
     - -28.6 ps, -15.1 ps
     - -20.8 ps (95 endpoints), -6.7 ps (2 endpoints)
   * - Static drop, VDD and VSS
     - 2.01%, 2.38%
     - 2.01%, 2.39%
   * - V1.S.3 markers
     - 9
     - 11
   * - Power
     - 118.0 mW
     - 118.2 mW

Its figures are the ones recorded in runs/signoff.csv. The project checks were not run on
this layout; their figures are from r27.
