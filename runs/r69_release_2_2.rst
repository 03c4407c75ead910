r69: release 2.2
================

Run r69 is ``make signoff SIGNOFF_RECORD=--release`` on a clean checkout of commit e67157f,
with an empty build folder and an empty home, in one make call, started at 13:39 on a machine shared with other jobs; the top's
sign-off ended after 124 minutes. It rebuilt both levels from revision 2.2's RTL to GDS, ran the
sign-off of the tile and the top with the release bars, built the hand-off of both levels, the
power per corner and the 22 project checks.

::

  SIGNOFF PASS txffe_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS txffe: 31 passed; not applicable: frozen, antenna, rebuilt
  pin agreement of txffe_tile: 0 failed
  pin agreement of txffe: 0 failed

The power per corner passed (``power corners: 0 failed``; top 107.5, 119.4 and 136.8 mW at SS,
TT and FF as the project counts it). The run's project-check step was stopped before it
ended, when its checkout was removed, so r69 has no project-check verdict of its own. The project checks were run beside it in the working build, whose layout is
byte-equal, against run r69's sign-off folders (``make project-checks
CHECK_SIGNOFF_DIR=...``): 21 of 22 passed, and ``check-handoff-top`` failed only because
r69's top report was not yet written::

  project checks: 21 passed, 1 failed
  FAIL inputs: missing input .../signoff/txffe/report.json

Both items ``record`` compared the run's figures with ``runs/signoff.csv``, which the working
runs below wrote, and passed (19 of 19 at the tile, 20 of 20 at the top). The final DEF and GDS of both levels are byte-equal to those of
the working build. Commit e67157f is tagged ``v2.2``. The commits after it change the bench,
the proof targets, the documents and the run records; the RTL, the constraints and the layout
scripts are those of e67157f.

Layout of the top
-----------------

The tile's inputs did not change, so its stages kept release 2.0's results and its figures are
those of run r59. The top was laid out twice from its new netlist with release 2.0's scripts,
each run in about five minutes: first at fdcd626 (the retake alone), where the final top met
+32.7 ps of setup at SS and +7.3 ps of hold at FF, and then at dd79001 with the capture window
in ``bridge_busy``, which is the released layout. Its flow figures:

::

  figure setup_wns_slow_ps        43.7
  figure hold_wns_fast_ps         5.7
  figure insertion_ps             528.3 to 567.1, mean 543.2
  figure dac_arrival_spread_ps    42.4
  figure limit_violations         0
  figure router_violations        0
  figure cells                    25645

The flow's DAC arrival spread is taken over all 2,048 ports. Per tile, as the specification
counts it, the project check reads at most 9.9 ps at SS and 5.7 ps at FF.

Working runs
------------

Before the release run, sign-off ran on the working build with ``--record``: the top's layout
checks (every check but the function group, 22 passed, DRC clean in 2,104 s) and the tile's
function checks (bench, coverage, mutants and gate-level simulation passed). A first full
``make signoff`` at dd79001 failed the tile's bench, coverage, mutants and gate-level items
because the bench still expected a frame one idle cycle behind a ``CAPTURE`` to be accepted,
which the capture window refuses (``ring_out_data is 02, expected 01 ... byte 1 of the burst
from ring cycle 5955``); the bench's busy prediction was then brought to the specification
(8ea6192).

Revision 2.2 against release 2.0
--------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (r59, 9626f3f)
     - Revision 2.2 (r69, e67157f)
   * - Top setup slack at SS, sign-off
     - +19.2 ps
     - +43.9 ps
   * - Top hold slack at FF, sign-off
     - +4.6 ps
     - +5.3 ps
   * - Flat setup at SS, hold at FF
     - +20.6, +4.3 ps
     - +47.8, +2.0 ps
   * - Clock insertion at SS, FF (flat)
     - 558.4, 393.8 ps
     - 567.1, 399.6 ps
   * - Clock skew at SS, FF (flat)
     - 31.5, 26.1 ps
     - 45.0, 34.3 ps
   * - DAC spread per tile at SS, FF (top pins)
     - 9.9, 5.7 ps
     - 9.9, 5.7 ps
   * - Static drop, top and tile
     - 1.25%, 0.59%
     - 1.25%, 0.59%
   * - Utilization, tile and top
     - 58.61%, 52.07%
     - 58.61%, 52.10%
   * - Top cell area
     - 3,428.1 um2
     - 3,448.0 um2
   * - Hold-cell share, top
     - 3.61% (hold-repair buffers alone)
     - 5.24% (3.50% for the hold-repair buffers alone)
   * - Cells placed, tile and top
     - 13,521, 25,755
     - 13,521, 25,645
   * - Cells, synthesis, both levels
     - 108,027
     - 108,048
   * - Power at TT, sign-off, tile and top
     - 5.75, 118.7 mW
     - 5.79, 119.4 mW

What moved, and why:

* Top setup. The top was placed anew from the new netlist, which adds two ``ring_clk`` flops
  (``echo_low_q`` and ``retake_q``) and a few gates in the bridge's ring half, and its worst
  path at SS has 24.7 ps more slack. The worst paths of the two layouts were not compared.
* Flat hold at FF fell from +4.3 to +2.0 ps, and the clock skew across the block rose from
  31.5 to 45.0 ps at SS, within the 100 ps limit. The flow's DAC arrival spread across all
  2,048 ports reads 42.4 ps, against 20.7 ps for the first layout of revision 2.2, because
  the tiles' clock pins landed further apart in this placement; the specification's limit
  counts each tile alone, where the spread stayed at 9.9 ps.
* The hold-cell share is the check's new count, which adds the ``dac_code`` delay cells beyond
  their port buffers.

Not run or open
---------------

* The release run's faults item planted ``flush_ended_in_reset`` and ``replay_window_one_cycle``
  only. ``capture_not_retaken`` and ``flush_on_old_echo`` joined ``signoff/txffe.toml`` after
  e67157f and were run by the testbench, not by sign-off (testbench notes).
* ``reset_capture`` stands outside sign-off's main runs (at most twelve). CI runs it with
  ``make bench-capture``; the CI rehearsal on a clean clone of 67f3e8a with an empty home
  passed 15 of 15 steps in 26 minutes.
* The bridge proof on revision 2.2 is open (runs r67 and r68, pending list).
