r71: release 2.3
================

Run r71 is ``make signoff SIGNOFF_RECORD=--release`` on a clean checkout of commit b2fdb23,
with an empty build folder and an empty home, in one make call, started at 19:45 on a machine
shared with other jobs, and ended after 187 minutes. It rebuilt both levels from revision 2.3's RTL to GDS, ran the sign-off
of the tile and the top with the release bars, built the hand-off of both levels, the power
per corner and the project checks.

::

  SIGNOFF PASS txffe_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS txffe: 31 passed; not applicable: frozen, antenna, rebuilt
  PASS  faults       6 of 6 items passed, 2936 s
  PASS  record       20 of 20 items passed, 0 s
  pin agreement of txffe_tile: 0 failed
  pin agreement of txffe: 0 failed
  power corners: 0 failed, build/signoff/power_corners.csv

The power per corner passed (top 107.5, 119.3 and 136.6 mW at SS, TT and FF as the project
counts it, 117.0, 119.3 and 122.7 mW as sign-off does). Of the 22 project checks 21 passed (``project checks: 21 passed, 1 failed``), so the make call ended with an error after every step had run. The
top's flat timing misses hold at FF by 0.2 ps, in both modes::

  FAIL hold func FF: worst slack -0.2 ps, total negative slack -0.4 ps, paths in flat_timing.func.FF.hold.rpt
  FAIL hold shift FF: worst slack -0.2 ps, total negative slack -0.4 ps, paths in flat_timing.shift.FF.hold.rpt

The two paths run from ``lane_data`` inputs to lane 0's feeder (``lane_data[53]`` to
``lane_word_q[53]``, through two hold delay cells). The flat run refers each port budget to the
register nearest the mean arrival of both levels' flops, here one inside lane 3's tile at
304.5 ps, while sign-off at the top, with the tile's views, refers it to a register of the
top's own and meets hold by +3.6 ps. The layout's port hold margin is set against the top's
reference, and in this placement it falls 0.2 ps short of the flat one. No fix was tried in
this run.

Both items ``record`` compared the run's figures with ``runs/signoff.csv``, which the working
runs below wrote. The final DEF and GDS of both levels are byte-equal to those of the working
build, and the tile's are byte-equal to release 2.0's. Commit b2fdb23 is tagged ``v2.3``. The
commits after it change the documents, the README, the run records, the pending list and, in
337bdbf, the bench's sweep set-up, folded into one task with unchanged sweeps (make bench and
make bench-capture pass with the same sweep summaries); the RTL, the constraints and the
layout scripts are those of b2fdb23.

Revision 2.3
------------

Revision 2.2 held ``STATUS.bridge_busy`` high through every ``CAPTURE``'s replay window, so
that no access could load over a capture that a tx reset might still call to be taken again.
That refused tx-bound frames one to four idle cycles behind a capture, which revision 2.1
accepted. Revision 2.3 (9ceac5a) takes the window out of ``bridge_busy`` and instead holds an
access whose frame ends while a retake of the capture is noted or under way, or while the ring
sees ``tx_ready`` low in the capture's window, in 50 flops of its own (``deferred_q`` and the
held command, address and data). It is loaded and issued once the capture's window has closed
after the retake. Without a tx reset in the window the access loads at once, on the window's
last edge at the earliest, exactly as after a ``WRITE``. A ``CAPTURE`` that waits clears
``capture_done`` at its last byte, and the retake's landing leaves it clear. ``REVISION``
reads ``8'h23``.

The bench's new ``capture_follow`` run (``make bench-capture``) sends a ``WRITE`` or
``CAPTURE`` one to four idle cycles behind a capture of a lane register, an engine register or
an accumulator at 1.0 GHz, which must be accepted, and sweeps a tx reset across the capture's
handshake, its window and the later frame, with a second tx reset and a ring reset during the
retake in further rounds. On revision 2.2's ring half every one of its 48 later frames without
a reset is refused (``WRITE of 10e0 1 idle cycles behind a capture of 10e0 (TAP_PRE2) at 1.0
ns: got status 02``), and on revision 2.3 without the wait 9 of 252 rounds fail
(``capture_done 0 with the bridge idle after the sweep``). Both copies are sign-off faults now.

Layout of the top
-----------------

The tile's inputs did not change, so its stages kept release 2.0's results. The top was laid
out four times from revision 2.3's netlist, each run in about five minutes:

.. list-table::
   :header-rows: 1

   * - Layout
     - Flow setup SS, hold FF
     - What sign-off found
     - Change for the next
   * - 1 (9ceac5a)
     - +18.8, +4.9 ps
     - slew 0.351 ns against 0.32 ns on 42 scan-enable pins of lane 6's feeder, one
       ``BUFx2`` driving 41 of them
     - scan-enable tree kept from placement on (61886dd)
   * - 2 (61886dd)
     - +9.1, +7.7 ps
     - static drop 1.557% of VDD against 1.5%, at a VDD rail end 5.5 um past its last strap
       beside the engine's first register file
     - rail-end blockages beside the SRAM halos (8e5420b)
   * - 3 (8e5420b)
     - +31.4, +7.0 ps
     - drop 1.25%, but the die grew to 346 rows (72,630 um2), over the 72,500 um2 goal and
       off release 1.2's outline
     - core held at 345 rows (90f5326)
   * - 4 (90f5326), released
     - +31.0, +4.8 ps
     - every item passed
     -

The scan-enable tree is constant in both modes, so the flow's timer gave its nets no driver
slew and the clock stage's setup repair removed two of its buffers unseen; sign-off's timer
computes the slew all the same. The tree is now marked dont-touch once placement has built it.
The drop came from cells at a dead-end rail, which the grid's interleaved straps leave where a
halo stops a strap: the floorplan now blocks every row end beside a halo that lies more than
3.2 um from the nearest strap of either net (2,627 row pieces beside 11 halo sides), and the
final stage removes the blockages before the fill. The die's height had been the utilization
target rounded to a row, which revision 2.3's 160 more cells moved to 346 rows; the core is
now fixed at release 1.2's 345 rows. The released layout's flow figures:

::

  figure setup_wns_slow_ps        31.0
  figure hold_wns_fast_ps         4.8
  figure insertion_ps             516.0 to 556.4, mean 539.3
  figure dac_arrival_spread_ps    36.6
  figure limit_violations         0
  figure router_violations        0
  figure cells                    26060
  figure hold_buffers             1468, 3.65% of cell area

Working runs
------------

Before the release run, sign-off ran on the working build: the top's logic, layout, timing
and deck groups on layout 1 (stopped after the slew failure) and on layout 2 (stopped after
the drop failure), power and drop on layout 3 (1.25%) and then the same four groups (21
passed, DRC clean), and on layout 4 the items that give the recorded figures, with ``--record`` (size,
placement, slack, electrical, corners, power, ir, exceptions, constrained, routing: all
passed), beside the tile's function group with ``--record`` (design, coverage, bench, gatesim
and mutants passed, figures unchanged). The bench ran ``make bench`` (12 of 12), ``make
bench-late`` (12 of 12), ``make bench-capture`` (4 of 4), ``make bench-triple`` and ``make
bench-long`` (32 of 32, 2,372 s, on the build before the bench's last commit, whose change
leaves revision 2.3's spacings as they were). The CI rehearsal on a clean clone of b2fdb23 with
an empty home passed 15 of 15 steps in 31 minutes.

Revision 2.3 against release 2.2
--------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2 (r69, e67157f)
     - Release 2.3 (r71, b2fdb23)
   * - Top setup slack at SS, sign-off
     - +43.9 ps
     - +31.4 ps
   * - Top hold slack at FF, sign-off
     - +5.3 ps
     - +3.6 ps
   * - Flat setup at SS, hold at FF
     - +47.8, +2.0 ps
     - +36.4, -0.2 ps (fails)
   * - Clock insertion at SS, FF (flat)
     - 567.1, 399.6 ps
     - 556.4, 392.3 ps
   * - Clock skew at SS, FF (flat)
     - 45.0, 34.3 ps
     - 41.9, 36.3 ps
   * - DAC spread per tile at SS, FF (top pins)
     - 9.9, 5.7 ps
     - 9.9, 5.7 ps
   * - Static drop, top VDD
     - 1.25%
     - 1.23%
   * - Top cell area, cells placed
     - 3,448.0 um2, 25,645
     - 3,449.9 um2, 26,060
   * - Hold-cell share, SLVT share, top
     - 5.24%, 0.29%
     - 5.42%, 0.68%
   * - Cells, synthesis, both levels
     - 108,048
     - 108,153
   * - Power at TT, sign-off, top
     - 119.4 mW
     - 119.3 mW
   * - Ring scan chain
     - 210 flops
     - 260 flops

Not run or open
---------------

* The bridge proof on revision 2.3 (run r70) proves none of properties 8, 9 and 10, and no
  search reached an access loaded from the held registers (pending list).
* ``capture_follow`` and ``reset_capture`` stand outside sign-off's main runs (at most twelve);
  CI runs them with ``make bench-capture``, and three of sign-off's six faults run under them.
* The handshake bound of an access that waits behind a retake (33 ``tx_clk`` plus 26
  ``ring_clk`` cycles after the last sweep) is counted from the RTL and checked by no test or
  proof.
