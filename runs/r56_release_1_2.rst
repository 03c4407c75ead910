r56: release 1.2
================

Run r56 is ``make signoff SIGNOFF_RECORD=--release`` on a clean checkout of commit 8b6c614,
with an empty build folder and an empty home, in one make call. It rebuilt both levels from
RTL to GDS, the top's functional ECO on the rebuilt routed database, the sign-off runs of the
tile, the released top and the ECO's top with the release bars, the hand-off of the tile and
of the ECO's top, the power per corner and the project checks of the levels as shipped.
The whole run took 103 minutes.

The rebuilt tile and released top are byte-equal to those of release 1.1 (final DEF and
GDS), and the ECO's final DEF is byte-equal to that of run r55's round 4, so the ECO stage
repeats exactly from committed files.

::

  SIGNOFF PASS txffe_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS txffe: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS txffe_eco: 31 passed; not applicable: antenna, rebuilt, faults
  project checks: 20 passed, 0 failed
  power corners: 0 failed
  pin agreement: 375 of 375 (tile), 2674 of 2674 (top)

At a release sign-off counts the design's own bench alone, so the power run's mutants are
survivors there as in release 1.1. Survivors of the released configurations:

* Mutant 9 (``!acknowledge_q`` stuck at 1 in ``u_bridge_tx.recent_q``), in both tops.
* ``u_engine.bank_read_enable[1]`` stuck at 1 (104 in the released top, 105 in the ECO's),
  which the power run catches.

The ECO's control mutant of r55 that held the tx-side replay window synchronizer at 1 is now
caught by the late tx resets of ``test=reset_withdraw``. The ECO's record, written in r55, was
compared and passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (r52)
     - Release 1.2 (r56)
   * - Top setup and hold slack, sign-off
     - +37.4 ps SS, +6.9 ps FF
     - +37.6 ps SS, +6.5 ps FF
   * - Top static drop, worst rail
     - 1.28%
     - 1.28%
   * - Top power, sign-off, TT
     - 118.9 mW
     - 118.9 mW
   * - Synthesis cells, both levels
     - 107,968
     - 107,989
   * - ECO cells added, removed, moved
     - none
     - 105, 46, 0
