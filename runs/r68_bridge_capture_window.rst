r68: the capture window in bridge_busy, its fault shown by the landing property, and bounded searches
======================================================================================================

Revision 2.2's ring half takes a ``CAPTURE`` again when a tx reset catches it in flight, and the
retake raises the request with the held fields. Since ``dd79001``, ``bridge_busy`` includes
``capture_window`` (``window_q`` while the held access is a ``CAPTURE``), so the bridge refuses
every tx-bound frame until the capture's replay window has closed, and nothing can load over the
fields that a retake will issue. Run r68 checks properties 8 and 9 of the bridge proof on that
RTL (``9ce1c21``) and shows property 9 failing on a copy without the window.

Every run used ``abc bmc3``, every synchronizer free to resolve one edge late, no usage rule,
one property a run and at most three runs at a time, on a machine shared with other jobs. A
bounded search that stops without a counterexample shows only that none is shorter than the
last step it finished.

Make targets
------------

.. list-table::
   :header-rows: 1

   * - Target
     - Reads
     - Expected
   * - ``formal-bridge-window-fault``
     - a copy made with ``formal/revision_2_2_no_capture_window.patch``
     - property 9 fails at step 77 (``slow1``)
   * - ``formal-bridge-deep``
     - ``rtl/``
     - properties 8 and 9 at ``slow1``, ``slow7``, ``fast10`` and ``steady``, each to 400 steps
       or 18 minutes

The patch drops ``capture_window`` from ``bridge_busy`` and its declaration, and the copy is
byte-equal to ``bridge_ring.sv`` of ``fdcd626``, on which run r67 ran.

The fault without the capture window
------------------------------------

``nowindow_landing_slow1`` fails at step 77 after 464 s::

  engine_0: 77 + : Var =   72996. Cla =   227602. Conf = 439945. Learn =  63934.    1 MB  63 MB   461.85 sec
  summary:   failed assertion bridge_formal.retake_landed_in_time at bridge_formal.sv:1004.9-1004.94 step 77
  DONE (FAIL, rc=2)

The trace follows the case that run r67 found with a scratch assertion and a directed
simulation:

* the watched ``CAPTURE`` is accepted at step 25, loaded at 28 and issued at 31, and reads the
  register (0) at 34;
* ``tx_rst_n`` falls at 35, and the ring completes the capture at 39, still seeing ``tx_ready``
  high, so ``capture_done`` is 1 with the value read before the reset;
* a ``WRITE`` is accepted at step 40 because ``bridge_busy`` is 0 while the capture's window is
  still open;
* the ring sees ``tx_ready`` low at 41 with the window open, notes the retake and clears
  ``capture_done``, and the ``WRITE`` loads over the held capture at 43;
* the sweep ends at 55, the tx half replays the capture (it reads 0 at 60) and issues the
  write at 63, which completes at 71 without landing because the held access is now a write;
* at step 77, 4 ``ring_clk``, 13 ``tx_clk`` and 4 ``ring_clk`` edges after the sweep, the
  retake note is still set with the write's fields and ``capture_done`` is 0.

The retake can only issue the write again from here, so the capture never lands. Property 9
needs the capture to have landed with the value that it read after the sweep, and it saw the
case as written, so it was not changed. Property 8 cannot see it, because ``capture_done``
stays 0. On ``rtl/`` the ``WRITE`` of step 40 is refused with Busy.

A second task with every synchronizer on its first edge (``LATE`` = 0) was started beside it
and stopped after 7 minutes with no counterexample to 78 steps. It is not in
``formal/bridge.sby``.

Bounded searches on rtl/
------------------------

A step holds an edge of either clock or of both, so at ``slow7`` one ``tx_clk`` cycle takes
about 8 steps and a step count is not comparable across settings. At ``slow1`` the fault on
the copy needs 77 steps.

.. list-table::
   :header-rows: 1

   * - Task
     - Clocks
     - Property
     - Result
     - Time
     - Before (run r67)
   * - ``nowindow_landing_slow1``
     - 1 to 2
     - 9 (copy)
     - fails, step 77
     - 464 s
     - not run
   * - ``deep_retake_slow1``
     - 1 to 2
     - 8
     - no counterexample to 56 steps
     - 1,081 s
     - no counterexample to 48 steps, open after 40 minutes (PDR)
   * - ``deep_retake_slow7``
     - 7 to 8
     - 8
     - no counterexample to 179 steps
     - 1,082 s
     - open after 40 minutes (PDR)
   * - ``deep_retake_fast10``
     - tx 10 to 11
     - 8
     - no counterexample to 203 steps
     - 1,081 s
     - open after 40 minutes (PDR)
   * - ``deep_retake_steady``
     - any steady
     - 8
     - fails, step 51
     - 240 s
     - open after 40 minutes (PDR)
   * - ``deep_landing_slow1``
     - 1 to 2
     - 9
     - no counterexample to 83 steps
     - 1,201 s
     - not run
   * - ``deep_landing_slow7``
     - 7 to 8
     - 9
     - no counterexample to 269 steps
     - 1,081 s
     - not run
   * - ``deep_landing_fast10``
     - tx 10 to 11
     - 9
     - no counterexample to 250 steps
     - 1,081 s
     - not run
   * - ``deep_landing_steady``
     - any steady
     - 9
     - no counterexample to 78 steps
     - 1,081 s
     - not run

``deep_landing_slow1`` ran with a 20-minute limit and the other searches with 18 minutes, to
fit eight searches in three slots. Every search but ``deep_retake_steady`` stopped at its time
limit. Only ``deep_landing_slow1`` passed the 77 steps of the fault on the copy, and at
``slow1`` property 8 reached 56 steps, past run r67's 48.

Property 8 fails on rtl/ between two tx resets
----------------------------------------------

``deep_retake_steady`` fails at step 51 with ``tx_clk`` taking 1 to 2 edges a ``ring_clk``
edge. Two tx resets follow each other closely, and the ring's view of ``tx_ready`` lags each of
them::

  summary:   failed assertion bridge_formal.retake_capture_after_sweep at bridge_formal.sv:1000.9-1001.88 step 51
  DONE (FAIL, rc=2)

* ``tx_rst_n`` is low from step 19 to 26. The ring still sees ``tx_ready`` high from the
  power-up sweep and accepts the watched ``CAPTURE`` at step 26, before the check can be
  armed for this reset.
* The capture loads at 30 while the ring sees ``tx_ready`` low, so the retake is noted. The
  sweep ends at 39, the tx half issues the capture, and it reads the register (0) at 42.
* ``tx_rst_n`` falls again at 43 and arms the check. At 44 the ring still sees the earlier
  reset's ``tx_ready`` low, which the harness takes as the ring having seen this reset.
* The ring sees ``tx_ready`` high from 45 to 48 (the end of the earlier sweep) and lands the
  capture at 47, so ``capture_done`` is 1 at 48 and 49 with the value read at 42.
* At 49 the ring sees the new reset's ``tx_ready`` low, clears ``capture_done`` at 50 and
  notes the retake again. No capture has read the register since the new sweep, so the check
  fails at 51.

The stale value equals the register's value after the sweep (0), and the failure comes from
the rule that ``capture_done`` stays 0 until such a read. The ring cannot have seen the later
reset at step 47, and the RTL clears ``capture_done`` on the first edge that shows it, as the
Bridge section of the interface specification asks. For two ``ring_clk`` cycles, though, a
poll can read ``capture_done`` 1 with a value read before the later reset. Either the harness
must not count a low ``tx_ready_sync`` that belongs to an earlier reset, or the specification
must state that ``capture_done`` can read 1 for a few cycles after a tx reset. The task stays
in ``formal-bridge-deep`` as a failing search until one of the two is decided.

Open
----

* Property 8 on rtl/ fails at any steady ratio (step 51, above) and is open at the other
  settings. It is not proved anywhere.
* Property 9 on rtl/ has no counterexample to the depths in the table and is not proved. Its
  PDR runs at ``slow1`` and ``fast10`` (40 minutes each) were not started, because they could
  not end within the time set for this run.
* Only ``deep_landing_slow1`` reached the depth of the fault on the copy. At ``slow7`` and
  ``fast10`` the fault's own depth is not known, since it was shown at ``slow1`` only.
* Properties 8 and 9 at ``slow5``, ``slow9``, ``slow11``, ``slow13`` and ``fast9`` were not run
  here, and neither were properties 1 to 7.

Commands
--------

::

  make formal-bridge-window-fault
  make -k -j3 formal-bridge-deep
