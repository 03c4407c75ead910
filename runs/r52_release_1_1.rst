r52: release 1.1 from a clean checkout
======================================

Run r52 is ``make signoff SIGNOFF_RECORD=--release`` on a clean checkout of commit 954fb82,
with an empty build folder and an empty home directory, in a checkout whose lock folder lies
beside it. It synthesized both levels, laid them out to GDS, ran the release sign-off of the
tile and then of the top, built the hand-off, ran the per-corner power configurations and
then the project checks. It took 79 minutes. Commit 954fb82 is tagged ``v1.1``.

::

  SIGNOFF PASS txffe_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS txffe: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  project checks: 20 passed, 0 failed

Both runs compared the lock (``PASS lock 2 of 2 items passed``) and the recorded figures
(``PASS record``, 19 and 20 items), so ``runs/signoff.csv`` needed no change. Every final DEF
and GDS of both levels is byte-equal to the build of release 1.0, so the layout is that of
1.0. Worst setup and hold are unchanged: +120.2 ps at SS and +13.0 ps at FF for the tile,
+37.4 ps at SS and +6.9 ps at FF for the top, which now reads the tile's guarded hand-off
views.

At a release sign-off leaves the extra benches out, so the power run counted for neither
mutant item. The top's item lists survivors 9 (the bridge's replay-note clear term) and 104
(the second register file's read enable), and the tile's lists 27 and 103 (the product
clock-gate enable terms). Both items pass with 96.7% of all mutants and 95% of the control
mutants caught. In the runs with the extra bench, 104, 27 and 103 are caught by the power run
(run r53), and 9 survives.

Hand-off
--------

The hand-off was built inside the run, from the clean checkout. Every file, with its size in
bytes:

.. list-table::
   :header-rows: 1

   * - ``build/handoff/txffe``
     - Bytes
     - ``build/handoff/txffe_tile``
     - Bytes
   * - ``txffe.gds``
     - 126,553,858
     - ``txffe_tile.gds``
     - 22,257,188
   * - ``txffe.lef``
     - 418,065
     - ``txffe_tile.lef``
     - 57,749
   * - ``txffe.def``
     - 115,817,619
     - ``txffe_tile.def``
     - 19,131,354
   * - ``txffe.v``
     - 40,304,179
     - ``txffe_tile.v``
     - 3,535,368
   * - ``txffe_SS.spef``, ``_TT``, ``_FF``
     - 57,727,660 each
     - ``txffe_tile_SS.spef``, ``_TT``, ``_FF``
     - 27,758,346 each
   * - ``txffe_slow.lib``
     - 10,464,457
     - ``txffe_tile_slow.lib``
     - 1,497,400
   * - ``txffe_typical.lib``
     - 11,322,330
     - ``txffe_tile_typical.lib``
     - 1,595,526
   * - ``txffe_fast.lib``
     - 10,885,811
     - ``txffe_tile_fast.lib``
     - 1,597,340
   * - ``txffe.func.SS.sdc``, ``.FF``
     - 1,151,573 each
     - ``txffe_tile.func.SS.sdc``
     - 160,068
   * - ``txffe.func.TT.sdc``
     - 1,162,161
     - ``txffe_tile.func.TT.sdc``, ``.FF``
     - 161,552 and 165,262
   * - ``txffe.shift.SS.sdc``, ``.FF``
     - 1,151,647 each
     - ``txffe_tile.shift.SS.sdc``
     - 160,078
   * - ``txffe.shift.TT.sdc``
     - 1,162,235
     - ``txffe_tile.shift.TT.sdc``, ``.FF``
     - 161,562 and 165,272
   * - ``txffe.pins.csv``
     - 251,962
     - ``txffe_tile.pins.csv``
     - 33,763

Every file is the same size as in the working build of run r50. Both abstracts match their
DEFs pin for pin (375 of 375 at the tile, 2,674 of 2,674 at the top), and the hand-off checks
of the project passed: the constraints give sign-off's worst setup and hold in both modes at
SS, TT and FF within 0.01 ps at both levels, and every view is more pessimistic than flat
timing at every port, by 0.99 ps at least at the tile and 0.63 ps at the top.

Power per corner
----------------

Sign-off takes the top's power at the corner of its configuration and counts each tile at
the 5.731 mW of the tile's own TT run. ``make power-corners`` puts each tile at its own
figure for the corner (``build/signoff/power_corners.csv``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Tile
     - Top, sign-off (tiles at TT)
     - Top, tiles at the corner
   * - SS
     - 4.551 mW
     - 116.548 mW
     - 107.105 mW
   * - TT
     - 5.731 mW
     - 118.887 mW
     - 118.887 mW
   * - FF
     - 7.459 mW
     - 122.318 mW
     - 136.141 mW

The SRAMs count at their typical-only views and the specification's allowance at every
corner, so every figure of the top is an estimate.
