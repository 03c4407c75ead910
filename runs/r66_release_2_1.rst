r66: release 2.1
================

Run r66 is ``make signoff SIGNOFF_RECORD=--release`` on a clean checkout of commit 5c7e8a5,
with an empty build folder and an empty home, in one make call (121 minutes). It rebuilt both
levels of release 2.0 from the frozen RTL to GDS, applied revision 2.1's metal-only ECO to the
top, and ran the sign-off of the tile, of release 2.0's top and of the ECO's top with the
release bars.

::

  SIGNOFF PASS txffe_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS txffe: 31 passed; not applicable: frozen, antenna, rebuilt
  SIGNOFF PASS txffe_eco: 32 passed; not applicable: antenna, rebuilt
  power corners: 0 failed
  project checks: 19 passed, 3 failed

The three failed project checks (``check-handoff-top``, ``check-views-top``,
``check-pins-top``) read the top's hand-off, which that call did not build. The hand-off of
the ECO's top summed its inputs before the ECO's views were written, because the views were a
prerequisite of ``handoff-top`` and not of the sum, and stopped on the missing files:

::

  sha256sum: build/eco/txffe/views/txffe.lef: No such file or directory
  make[1]: *** [flow/flow.mk:353: build/handoff/txffe/inputs.sha256] Error 1

Commit 4c55672 makes the views a prerequisite of the sum. Its other changes since 5c7e8a5 are
the testbench notes and the README's picture, so no input of the layout or of the sign-off runs
changed. In the same build, ``make handoff-metal-eco-top release-power release-checks`` at
4c55672 then built the top's hand-off and ran the power per corner and the project checks
again (17 minutes):

::

  pin agreement of txffe: 0 failed
  power corners: 0 failed
  project checks: 22 passed, 0 failed

Both items ``record`` compared the run's figures with ``runs/signoff.csv`` and passed, the
ECO's with the rows that run r65 wrote. The final DEF of release 2.0's top is byte-equal to
run r59's, the tile's GDS too, and the ECO's final DEF and GDS are byte-equal to those of run
r65's working build, so the layout repeats exactly from committed files. Commit 4c55672 is
tagged ``v2.1``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (r59, 9626f3f)
     - Release 2.1 (r66)
   * - Top setup slack at SS, hold slack at FF, sign-off
     - +19.2 ps, +4.6 ps
     - +19.2 ps, +4.6 ps
   * - Tile setup at SS, hold at FF
     - +125.2, +11.5 ps
     - +125.2, +11.5 ps
   * - Static drop, top and tile
     - 1.25%, 0.59%
     - 1.25%, 0.59%
   * - Power at TT, sign-off, top and tile
     - 118.7 mW, 5.75 mW
     - 118.97 mW, 5.79 mW
   * - Cells placed, tile and top
     - 13,521 and 25,755
     - 13,521 and 25,755, 7 of the top's spares now logic
   * - Coverage and mutants, top
     - 100%, 29 of 30
     - 100%, 29 of 30 (survivor 9)
   * - ``REVISION``
     - ``8'h20``
     - ``8'h21``

The power figures moved by 0.2% at the top and 0.7% at the tile since run r59, within the
record's 2%, because the bench's main runs changed since then (run r61). Not run in r66: the
bridge proofs (run r64) and ``make bench-long``.
