make signoff from a clean checkout (r27)
========================================

A fresh clone of commit 1b70de4, with an empty ``build/`` and an empty ``HOME``, ran
``make signoff SIGNOFF_RECORD=--record`` in about 67 minutes: synthesis of both levels, both
layouts to GDS, ``signoff run`` on the tile and then on the top, and the project's checks.
This layout is the first with the regions dropped after placement and the SRAM clock
buffers set back from their halos.

.. code-block:: text

   SIGNOFF PASS txffe_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN txffe (not signed off): 25 passed; open: ir, drc, slack, electrical
   project checks: 13 passed, 3 failed

Every failing item of the top is on the pending list, so its verdict is OPEN and not FAIL.

.. list-table::
   :header-rows: 1

   * - Figure
     - r26 (fb3644d)
     - r27 (1b70de4)
   * - Setup slack, SS
     - +22.0 ps
     - +58.6 ps
   * - Hold slack, FF and TT
     - -33.9 ps, -22.4 ps
     - -28.6 ps, -15.1 ps
   * - Static drop, VDD and VSS
     - 3.33%, 3.81%
     - 2.01%, 2.38%
   * - DRC beyond a stock block's
     - 9 V1.S.3
     - 9 V1.S.3
   * - Power
     - 118.4 mW
     - 118.0 mW
   * - Insertion, flat, with driver and derate
     - 629.8 ps
     - 634.6 ps
   * - Skew, flat, SS
     - 54.2 ps
     - 49.9 ps
   * - Hold buffers, top
     - 1.83%
     - 2.30%

The drop's worst point moved to the row end beside lane 6's pattern SRAM, at (814.9, 88.8),
where the feeder's pattern data registers stand next to the SRAM's pins and the row is fed
from one side. The hold misses are the lane-data inputs again, as in r26. The figures of
this run were recorded in the clone, not in this repository.
