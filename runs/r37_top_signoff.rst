r37: the top's full sign-off on the new outline
===============================================

The top of commit 5dbc813 (OpenROAD extraction in the flow, engine on one clock leaf, trimmed
rail cuts) went through the whole sign-off run and then the project checks. The tile inside
is run r32's.

::

  PASS  lvs          7 of 7 items passed, 279 s
  PASS  slack        42 of 42 items passed, 586 s
  PASS  clocks       16 of 16 items passed, 1137 s
  OPEN  ir           0 of 2 items passed, 1271 s
        fail drop/VDD: 1.7583 % (at most 1.5), 12.3 mV at rebuffer2820 (212.571, 92.07)
        fail drop/VSS: 1.7807 % (at most 1.5), 12.5 mV at rebuffer9760 (738.018, 91.8)
  FAIL  drc          3 of 4 items passed, 2030 s
        fail pending/*: nothing fails under the pending row txffe:drc: remove the row
  FAIL  levels       0 of 1 items passed, 0 s
        fail txffe_tile: no run of its own has judged this GDS
  SIGNOFF FAIL txffe (not signed off): 26 passed; failed: drc, levels; open: ir

The V1.S.3 markers are gone at the top too, and the DRC item failed only on its stale pending
row, which was removed. The levels item failed because the tile's GDS had been streamed out
again from the same DEF after run r32, and the GDS writer stamps the time into the file.
The writer now leaves the timestamps out, and the tile was signed off again on that GDS
(run r38). Setup +33.8 ps, hold +3.1 ps, 73.4 mW at TT.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing
     - passes, setup +18.3 ps at SS, hold +1.7 ps at FF in both modes
   * - clock tree
     - fails, insertion 595.8 ps at SS against 595 ps (lane 2's tile), skew 71.6 ps passes
   * - DAC spread at the top's pins
     - passes, 10.4 ps at SS and 6.1 ps at FF at most per tile
   * - utilization and channels
     - passes, 52.00% routed, channels 8.376 um
   * - cell mix
     - passes, SLVT 0.11%, hold buffers 3.69% of cell area
   * - clock-path slew, scan flush, four-state start-up
     - pass
   * - floorplan (placed)
     - passes, 51.57% at placement against 51.64% planned

The clock-tree miss is 0.8 ps. Lane 2's tile flops arrive at 583.5 to 595.8 ps, lanes 0 and 1
at about 568 to 581 ps and lanes 6 and 7 at about 552 to 567 ps, so the H-tree's branch to
lane 2 is the slow one. Its cause was not looked into in this run.

The static drop was tried twice on this outline, with a probe that reproduces sign-off's
solver on the routed DEF. M7 straps 5.4 um apart read 1.22% but broke the DAC outputs' hold
(run r33). Pattern SRAMs moved so that their pin-side halo edge stands just short of a strap
pair read 1.58% on VDD and 2.03% on VSS with the powers averaged by cell, against 1.78% and
1.64% for this layout, because the worst VSS point moved to the accumulator SRAMs' side. Neither
was kept.

Runs r38 and r39
----------------

The tile, streamed out again without timestamps from the unchanged DEF, signed off once more
(r38: SIGNOFF PASS, 27 passed, the same figures as r32). The top's levels item, run alone on
the top's GDS streamed from r37's layout with that tile, then passed (r39: 1 of 1 items). The
top's full run was not repeated, so its verdict stands as r37's with those two items mended.
