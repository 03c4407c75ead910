r70: the bridge proof on revision 2.3 and the access held behind a capture's retake
===================================================================================

Revision 2.3 (``9ceac5a``) takes the capture window out of ``bridge_busy``, so a tx-bound frame
that follows a ``CAPTURE`` is accepted as after a ``WRITE``. An access whose frame ends after
the ring has seen ``tx_ready`` low in a held ``CAPTURE``'s replay window now waits in
``deferred_q`` and ``deferred_write_q``, ``deferred_address_q`` and ``deferred_data_q`` until
the capture's window has closed after the retake, and is then loaded and issued. Run r70 brings
the bridge proof to that RTL: the revert patches of ``formal/`` apply again, a new property 10
checks the held access, and the retake, landing and order properties were run at every clock
setting.

Every run used every synchronizer free to resolve one edge late, no usage rule, one property a
run and at most six runs at a time, on a machine shared with other jobs. The time given to the
run did not allow run r67's 40 minutes a PDR task, so make got ``BRIDGE_TIME_LIMIT`` (new, see
below): PDR tasks of property 10 stopped after 12 minutes and those of properties 8 and 9 after
6 minutes, and the searches of property 10 after 12 minutes. The other bounded searches kept
their 18 minutes. A task that stopped is open, not proved.

Make targets
------------

.. list-table::
   :header-rows: 1

   * - Target
     - Reads
     - Expected
   * - ``formal-bridge-order`` (new)
     - ``rtl/``
     - property 10 at the nine clock settings
   * - ``formal-bridge-deep``
     - ``rtl/``
     - properties 8, 9 and now 10 at ``slow1``, ``slow7``, ``fast10`` and ``steady``
   * - ``formal-bridge-window-fault``
     - a copy made with ``formal/revision_2_3_no_wait.patch``
     - ``nowait_order_slow1`` and ``nowait_landing_slow1`` fail
   * - ``formal-bridge-faults``, ``formal-bridge-retake-fault``,
       ``formal-bridge-release_flush_*``
     - copies made with ``formal/revision_2_0_flush.patch`` and
       ``formal/revision_2_1_capture.patch``
     - as in run r67

``BRIDGE_TIME_LIMIT=SECONDS`` on the make command line lowers the time limit of every bridge
task to that many seconds. Without it the limits of ``formal/bridge.sby`` stand.

Revert patches
--------------

``revision_2_0_flush.patch`` and ``revision_2_1_capture.patch`` had not applied since
``dd79001`` (their hunks still named revision 2.2's first form), and
``revision_2_2_no_capture_window.patch`` has nothing left to remove. All three are rebased on
revision 2.3's ``bridge_ring.sv``:

* ``revision_2_0_flush.patch`` takes the flush back to revision 2.0's and keeps the retake and
  the waiting access.
* ``revision_2_1_capture.patch`` removes the retake and the waiting access and lands every
  completed ``CAPTURE``. The copy is byte-equal to revision 2.1's ``bridge_ring.sv``
  (``da62986`` with ``eco/bridge_flush.patch``).
* ``revision_2_3_no_wait.patch`` replaces ``revision_2_2_no_capture_window.patch``. It sets
  ``load_now = start & handshake_idle``, so the later access loads over the held capture at
  once, which is the fault of design review H11 in revision 2.3's form. The copy's tasks are
  named ``nowait_``.

Property 10 and the harness
---------------------------

The ring node of the harness decides a frame only when ``bridge_busy`` is low and ends it three
``ring_clk`` cycles later, so with revision 2.3 it already starts frames inside a capture's
window. No assumption had to change.

Property 10 follows the follower, the access that starts next after the watched one (the next
tag). It applies when the watched access is a ``CAPTURE`` accepted with both domains settled,
the follower was accepted inside its window as the harness models it, and the ring saw
``tx_ready`` low in that window by the edge of the follower's last byte. Then:

* ``held_after_retake``: the follower reaches the tx half (an issue or a replay with its tag)
  only after the tx half has issued the watched capture from the ring's request after the
  sweep. This holds through any number of tx resets.
* ``held_issued_once``: the follower is issued at most once.
* ``held_capture_done``: when the follower is a ``CAPTURE``, ``capture_done`` is 1 only after
  the ring has completed it, with ``CAPTURE_DATA`` equal to the value that it read.
* ``retake_done_under_write``: when the follower is a ``WRITE``, ``capture_done`` is 1 only with
  the value that the watched capture read after the sweep.
* ``held_done_in_time``: 26 ``ring_clk`` and then 33 ``tx_clk`` edges after the sweep, the
  follower has completed and has been issued once, and when it is a ``CAPTURE``,
  ``capture_done`` is 1. The figures are the bound of the Bridge section of the interface
  specification.

The last four follow the first tx reset after the watched acceptance only, and a second one
ends them, because a tx reset in the follower's own window replays it.

Property 9 now also passes once a later ``CAPTURE`` has reached its last byte. From then on
``capture_done`` belongs to that capture, as the specification states, and the landing of the
watched capture's retake no longer shows in it. Property 10 checks the later capture instead.
Otherwise property 9 is unchanged, and ``nowait_landing_slow1`` shows that it still fails on a
``WRITE`` loaded over a capture, at the step where run r68's copy failed.

Property 7 now also masks ``deferred_q``, as it masks the other access terms of
``bridge_busy``.

Three harness faults were found by the runs themselves and fixed before the results below:

* ``release_flush_fast10_5_0`` failed at step 600 on the revision 2.0 copy, because a tx reset
  came while an access waited and property 7 counted ``deferred_q`` as flush (``9d17bb1``).
* ``deep_order_slow1`` failed at step 66 on ``rtl/``. The tx half issued the capture's request,
  still up from before the reset, on the edge on which ``tx_ready`` rose, one step before the
  harness marked the sweep as ended (``9c39c41``).
* ``fix_order_slow1`` failed at step 125 on ``rtl/``. The watched frame was cut across a tx reset
  and its tag accepted again later, and the sweep of the earlier reset was still counted
  (``feb9731``).

Scratch assertions of a case's negation, not kept in the repository, show that property 10 is
reached on ``rtl/`` at ``slow1`` (``abc bmc3``). A ``WRITE`` and a ``CAPTURE`` follower, each
accepted in the capture's window after the retake's handshake had returned to idle, complete
with ``capture_done`` set at step 75 (626 s and 360 s, harness of ``00ff111``). Both loaded at
once, so these traces do not pass through ``deferred_q``. The same search for a follower loaded from ``deferred_q`` found none
to 75 steps in 8 minutes, and one that also completes none to 89 steps, so the waiting path has
no witness past its start. Its prefix to the follower's last byte is the one of
``nowait_order_slow1`` below, so the check is armed there.

The fault without the wait
--------------------------

``nowait_order_slow1`` fails at step 61::

  engine_0: 61 + : Var =   76962. Cla =   237116. Conf = 454256. Learn =  86036.    1 MB  73 MB   224.54 sec
  summary:   failed assertion bridge_formal.held_after_retake at bridge_formal.sv:1136.9-1136.53 step 61
  DONE (FAIL, rc=2)

* The watched ``CAPTURE`` is accepted at step 25, loaded at 28 and issued at 31, and reads the
  register at 34.
* ``tx_rst_n`` falls at 35. The ring completes the capture at 39, still seeing ``tx_ready``
  high, so ``capture_done`` is 1 with the value read before the reset.
* A ``WRITE`` is accepted at 40, because ``bridge_busy`` is low inside the capture's window.
* The ring sees ``tx_ready`` low at 41, notes the retake and clears ``capture_done``.
* The ``WRITE``'s last byte arrives at 43, and the copy loads it over the held capture.
  ``rtl/`` would hold it in ``deferred_q`` here.
* The sweep ends at 55. The tx half replays the capture (it reads at 58) and issues the
  ``WRITE`` at 61, while the ring has not issued the capture again, so the check fails.

The retake would then issue the ``WRITE`` a second time, and the capture would never land.

Results
-------

Clocks gives the ``ring_clk`` cycles in a ``tx_clk`` cycle, or with tx the ``tx_clk`` cycles in
a ``ring_clk`` cycle. An open PDR run gives the deepest frame reached, and a bounded search the
last step that it finished without a counterexample. The faults of the 2.0 and 2.1 copies and
``nowait_landing_slow1`` ran on the files of ``ebdc199``, and every other task at ``feb9731``.
The two differ only in property 7's mask and property 10's state, which those tasks do not
read, and ``release_flush_fast10_4_0`` was run again at ``feb9731`` (the table gives that run;
at ``ebdc199`` it failed at step 135). The ``deep_order`` searches ran first at 18 minutes at
``9c39c41``, before the last fix of property 10, and reached 70, 177, 249 and 58 steps at
``slow1``, ``slow7``, ``fast10`` and ``steady``. The table gives their runs at ``feb9731``,
stopped after 12 minutes. ``fix_replay_steady`` was not run.

.. list-table::
   :header-rows: 1

   * - Task
     - Clocks
     - Property
     - Result
     - Time
     - Before
   * - ``nowait_order_slow1``
     - 1 to 2
     - 10 (no-wait copy)
     - fails, step 61
     - 227 s
     - new
   * - ``nowait_landing_slow1``
     - 1 to 2
     - 9 (no-wait copy)
     - fails, step 77
     - 964 s
     - fails, step 77, on revision 2.2 without the capture window (r68)
   * - ``capture21_retake_slow1``
     - 1 to 2
     - 8 (2.1 copy)
     - fails, step 43
     - 4 s
     - fails, step 43 (r67)
   * - ``capture21_retake_slow1_written``
     - 1 to 2
     - 8 (2.1 copy)
     - fails, step 63
     - 354 s
     - fails, step 63 (r67)
   * - ``owner_slow``
     - 7 to 8
     - 2 (2.0 copy)
     - fails, step 199
     - 18 s
     - fails, step 195 (r67)
   * - ``ghost_slow``
     - 11 to 12
     - 6 (2.0 copy)
     - fails, step 192
     - 90 s
     - fails, step 192 (r67)
   * - ``release_flush_fast10_4_0``
     - tx 10 to 11
     - 7 (2.0 copy)
     - fails, step 137
     - 7 s
     - fails, step 140 (r67)
   * - ``release_flush_fast10_5_0``
     - tx 10 to 11
     - 7 (2.0 copy)
     - proved
     - 8 s
     - proved, 3 s (r67)
   * - ``release_flush_steady_10_8``
     - any steady
     - 7 (2.0 copy)
     - proved
     - 30 s
     - proved, 38 s (r67)
   * - ``fix_order_slow1``
     - 1 to 2
     - 10
     - open, frame 41
     - 12 min
     - new
   * - ``fix_order_slow5``
     - 5 to 6
     - 10
     - open, frame 30
     - 12 min
     - new
   * - ``fix_order_slow7``
     - 7 to 8
     - 10
     - open, frame 34
     - 12 min
     - new
   * - ``fix_order_slow9``
     - 9 to 10
     - 10
     - open, frame 35
     - 12 min
     - new
   * - ``fix_order_slow11``
     - 11 to 12
     - 10
     - open, frame 28
     - 12 min
     - new
   * - ``fix_order_slow13``
     - 13 to 14
     - 10
     - open, frame 34
     - 12 min
     - new
   * - ``fix_order_steady``
     - any steady
     - 10
     - open, frame 19
     - 12 min
     - new
   * - ``fix_order_fast9``
     - tx 9 to 10
     - 10
     - open, frame 140
     - 12 min
     - new
   * - ``fix_order_fast10``
     - tx 10 to 11
     - 10
     - open, frame 133
     - 12 min
     - new
   * - ``deep_order_slow1``
     - 1 to 2
     - 10
     - no counterexample to 67 steps
     - 12 min
     - new
   * - ``deep_order_slow7``
     - 7 to 8
     - 10
     - no counterexample to 135 steps
     - 12 min
     - new
   * - ``deep_order_fast10``
     - tx 10 to 11
     - 10
     - no counterexample to 217 steps
     - 12 min
     - new
   * - ``deep_order_steady``
     - any steady
     - 10
     - no counterexample to 52 steps
     - 12 min
     - new
   * - ``fix_retake_slow1``
     - 1 to 2
     - 8
     - open, frame 16
     - 6 min
     - open, frame 53 at 40 min (r67)
   * - ``fix_retake_slow5``
     - 5 to 6
     - 8
     - open, frame 20
     - 6 min
     - open, frame 29 at 40 min (r67)
   * - ``fix_retake_slow7``
     - 7 to 8
     - 8
     - open, frame 20
     - 6 min
     - open, frame 26 at 40 min (r67)
   * - ``fix_retake_slow9``
     - 9 to 10
     - 8
     - open, frame 24
     - 6 min
     - open, frame 33 at 40 min (r67)
   * - ``fix_retake_slow11``
     - 11 to 12
     - 8
     - open, frame 28
     - 6 min
     - open, frame 29 at 40 min (r67)
   * - ``fix_retake_slow13``
     - 13 to 14
     - 8
     - open, frame 32
     - 6 min
     - open, frame 35 at 40 min (r67)
   * - ``fix_retake_steady``
     - any steady
     - 8
     - open, frame 15
     - 6 min
     - open, frame 20 at 40 min (r67)
   * - ``fix_retake_fast9``
     - tx 9 to 10
     - 8
     - open, frame 62
     - 6 min
     - open, frame 82 at 40 min (r67)
   * - ``fix_retake_fast10``
     - tx 10 to 11
     - 8
     - open, frame 63
     - 6 min
     - open, frame 103 at 40 min (r67)
   * - ``fix_landing_slow1``
     - 1 to 2
     - 9
     - open, frame 36
     - 6 min
     - not run
   * - ``fix_landing_slow5``
     - 5 to 6
     - 9
     - open, frame 69
     - 6 min
     - not run
   * - ``fix_landing_slow7``
     - 7 to 8
     - 9
     - open, frame 95
     - 6 min
     - not run
   * - ``fix_landing_slow9``
     - 9 to 10
     - 9
     - open, frame 112
     - 6 min
     - not run
   * - ``fix_landing_slow11``
     - 11 to 12
     - 9
     - open, frame 151
     - 6 min
     - not run
   * - ``fix_landing_slow13``
     - 13 to 14
     - 9
     - open, frame 181
     - 6 min
     - not run
   * - ``fix_landing_steady``
     - any steady
     - 9
     - open, frame 39
     - 6 min
     - not run
   * - ``fix_landing_fast9``
     - tx 9 to 10
     - 9
     - open, frame 72
     - 6 min
     - not run
   * - ``fix_landing_fast10``
     - tx 10 to 11
     - 9
     - open, frame 87
     - 6 min
     - not run
   * - ``deep_retake_slow1``
     - 1 to 2
     - 8
     - no counterexample to 59 steps
     - 18 min
     - no counterexample to 56 steps (r68)
   * - ``deep_retake_slow7``
     - 7 to 8
     - 8
     - no counterexample to 185 steps
     - 18 min
     - no counterexample to 179 steps (r68)
   * - ``deep_retake_fast10``
     - tx 10 to 11
     - 8
     - no counterexample to 196 steps
     - 18 min
     - no counterexample to 203 steps (r68)
   * - ``deep_retake_steady``
     - any steady
     - 8
     - fails, step 51
     - 303 s
     - fails, step 51 (r68)
   * - ``deep_landing_slow1``
     - 1 to 2
     - 9
     - no counterexample to 79 steps
     - 18 min
     - no counterexample to 83 steps (r68)
   * - ``deep_landing_slow7``
     - 7 to 8
     - 9
     - no counterexample to 268 steps
     - 18 min
     - no counterexample to 269 steps (r68)
   * - ``deep_landing_fast10``
     - tx 10 to 11
     - 9
     - no counterexample to 249 steps
     - 18 min
     - no counterexample to 250 steps (r68)
   * - ``deep_landing_steady``
     - any steady
     - 9
     - no counterexample to 76 steps
     - 18 min
     - no counterexample to 78 steps (r68)
   * - ``fix_applied_slow1``
     - 1 to 2
     - 1
     - open, frame 52
     - 6 min
     - not run on revision 2.2
   * - ``fix_applied_steady``
     - any steady
     - 1
     - open, frame 31
     - 6 min
     - not run on revision 2.2
   * - ``fix_owner_slow1``
     - 1 to 2
     - 2
     - proved
     - 269 s
     - proved, 57 s (r67)
   * - ``fix_owner_steady``
     - any steady
     - 2
     - open, frame 27
     - 6 min
     - not run on revision 2.2
   * - ``fix_capture_slow1``
     - 1 to 2
     - 4
     - open, frame 43
     - 6 min
     - not run on revision 2.2
   * - ``fix_capture_steady``
     - any steady
     - 4
     - open, frame 26
     - 6 min
     - not run on revision 2.2
   * - ``fix_replay_slow1``
     - 1 to 2
     - 5
     - open, frame 38
     - 6 min
     - not run on revision 2.2

Open
----

* The waiting path of property 10 (load from ``deferred_q``, completion and ``capture_done``)
  has no witness on ``rtl/``, as above.
* Property 10 is proved nowhere. Its PDR runs stopped open after 12 minutes at every clock
  setting, and its searches stopped at their depths without a counterexample. At ``slow1`` a
  follower that waits behind the retake completes only at step 75, and the bound of
  ``held_done_in_time`` ends about 60 steps after the sweep, so no search reached that
  assertion at any setting.
* Properties 8 and 9 stay open on revision 2.3. The PDR runs were cut to 6 minutes, so their
  frames are not comparable with run r67's 40-minute runs, and the searches reached about the
  depths of run r68.
* Property 8 still fails at any steady ratio at step 51, on the case of run r68 (two close tx
  resets, ``capture_done`` 1 for two ``ring_clk`` cycles with a value read before the later
  reset). The harness or the specification must still settle it.
* Property 10 follows one later access and one tx reset. A third access accepted after the
  follower, and the count of issues and the bound across a second tx reset, are not checked.
* In the Bridge section of the interface specification, an access waits when the ring "has
  seen ``tx_ready`` low" by its last byte. The RTL waits only while the retake has not yet been
  raised again (``retake_q``) or the ring sees ``tx_ready`` low on that edge (``take_again``).
  The counterexample of ``deep_order_slow1`` that ``9c39c41`` answers shows a frame accepted after the retake's
  handshake had returned to idle, inside the capture's window, which the RTL loads at once on
  the window's last edge. It is issued after the retake, so property 10 holds, but the
  sentence reads as if it had to wait. The same section says that a ``CAPTURE`` clears
  ``capture_done`` when it is accepted, while the RTL clears it when the frame's last byte
  arrives, three ``ring_clk`` cycles later, as the rule for frames of fewer than 8 bytes needs.
* Properties 3 and 4 were not rerun on revision 2.3, and neither were properties 1, 5 and 6
  at any setting but those in the table. Property 7 on ``rtl/`` (``fix_flush_*``) was not
  rerun after the mask of ``deferred_q``.
* The bench's busy model still follows revision 2.2, and no bench run is part of this record.

Commands
--------

Six tasks at a time, in this order::

  make formal-bridge-window-fault formal-bridge-faults formal-bridge-retake-fault
  make formal-bridge-release_flush_fast10_4_0 formal-bridge-release_flush_fast10_5_0 \
    formal-bridge-release_flush_steady_10_8
  make -k BRIDGE_TIME_LIMIT=720 formal-bridge-order
  make -k formal-bridge-deep_retake_{slow1,slow7,fast10,steady} formal-bridge-deep_landing_{slow1,slow7,fast10,steady}
  make -k BRIDGE_TIME_LIMIT=360 formal-bridge-retake
  make -k BRIDGE_TIME_LIMIT=720 formal-bridge-deep_order_{slow1,fast10,slow7,steady}
  make -k BRIDGE_TIME_LIMIT=360 formal-bridge-fix_{applied,owner,capture}_{slow1,steady} formal-bridge-fix_replay_slow1
