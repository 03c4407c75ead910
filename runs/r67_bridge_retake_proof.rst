r67: the bridge proof on revision 2.2 and the capture taken again after a tx reset
==================================================================================

Run r67 is the bridge proof of runs r62 to r64 on revision 2.2 (fdcd626). Its
``bridge_ring.sv`` carries revision 2.1's flush fix in the RTL, and a ``CAPTURE`` in flight at
a tx reset is now taken again by the ring half: when the ring sees ``tx_ready`` low while the
replay window of a held ``CAPTURE`` is open, it clears ``capture_done`` and notes a retake,
raises the request again once it sees ``tx_ready`` high with the handshake idle, and lands only
a completion seen with ``tx_ready`` high. Revision 2.1 lost such a capture: the ring completed
it just before it saw ``tx_ready`` low, the tx half replayed it after the sweep, and a replay
returns nothing, so ``CAPTURE_DATA`` kept the value read before the reset with
``capture_done`` set.

Every proof ran with ``abc pdr``, every synchronizer free to resolve one edge late, no usage
rule, one property a run and three runs at a time, on a machine shared with other jobs. Each
task stops after 40 minutes, and a task that stopped is open, not proved.

Make targets
------------

The ``fix_*`` tasks and the flush bounds now read ``rtl/`` (no copy, no patch). The faults of
revision 2.0 read a copy of ``bridge_ring.sv`` made with ``formal/revision_2_0_flush.patch``,
which takes the flush back to revision 2.0's (it ends on the first high echo after the
release) and keeps the retake. No target outside ``eco/eco.mk`` reads ``eco/`` any more.

.. list-table::
   :header-rows: 1

   * - Target
     - Reads
     - Expected
   * - ``formal-bridge-fix``
     - ``rtl/``
     - properties 1 to 9 at the nine clock settings
   * - ``formal-bridge-retake``
     - ``rtl/``
     - properties 8 and 9 at the nine clock settings
   * - ``formal-bridge-retake-search``
     - ``rtl/``
     - property 8 without a counterexample to 48 steps at ``slow1``
   * - ``formal-bridge-flush-bounds``
     - ``rtl/`` (``fix_``), revision 2.0's flush (``release_``)
     - the bounds of run r64, one cycle short failing
   * - ``formal-bridge-faults``
     - revision 2.0's flush
     - ``owner_slow`` and ``ghost_slow`` fail
   * - ``formal-bridge-retake-fault``
     - revision 2.1's capture (``formal/revision_2_1_capture.patch``)
     - property 8 fails

Properties 8 and 9
------------------

Property 8 follows the watched access when it is a ``CAPTURE``. The harness keeps its own
model of the specification's replay window, apart from the bridge's: open from acceptance
until 4 ``ring_clk`` edges have found the watched handshake idle with ``tx_ready`` seen high,
where an edge on which the bridge holds another access counts as idle. The check is armed at
each assertion of ``tx_rst_n`` while the capture is in flight, and it applies when that window
is still open 3 ``tx_clk`` edges and then 4 ``ring_clk`` edges later. A reset in the window's
last 3 ``tx_clk`` and 4 ``ring_clk`` cycles, where either outcome is correct, is the only case
left out. A ring reset ends the check, as it ends property 5's. A second tx reset arms the check
again from its own assertion, and one during the sweep keeps the ring's view of ``tx_ready``
low, so the check carries on through it.

From the ``ring_clk`` edge at which the ring sees ``tx_ready`` low with the capture loaded (or
from the end of the sweep, once it is loaded) until the landing, ``capture_done`` may only be 1
with ``CAPTURE_DATA`` equal to the value that a capture read from the register after the
sweep. Before any such read it must be 0, as the specification's "``capture_done`` is
cleared" requires, so a stale value that happens to equal the new one still fails.

Property 9 asserts that the capture has landed 4 ``ring_clk`` edges, then 13 ``tx_clk``
edges, then 4 ``ring_clk`` edges after the sweep ends. The bound comes from the path: the ring
sees ``tx_ready`` high and raises the request (4), the tx half takes the request through its
synchronizer, waits for the replay, and issues and captures the read (13), and the
acknowledge crosses back and lands (4).

Revision 2.1's capture
----------------------

``make formal-bridge-retake-fault`` runs property 8 with ``abc bmc3`` on a copy made with
``formal/revision_2_1_capture.patch``, byte-equal to revision 2.1's ``bridge_ring.sv``
(``da62986`` with ``eco/bridge_flush.patch``). Both tasks run at ``slow1``.

``capture21_retake_slow1`` fails at step 43 (5 s):

* the watched ``CAPTURE`` is accepted at step 25, loaded at 29 and issued at 31, and reads the
  register (0) at 34;
* ``tx_rst_n`` falls at 35;
* the ring completes the capture on the edge at which its synchronizer brings ``tx_ready`` low
  (step 40, ``capture_done`` 1 with the value read before the reset), and keeps
  ``capture_done`` set after it has seen ``tx_ready`` low;
* the window is still open 3 ``tx_clk`` and 4 ``ring_clk`` edges after the reset, so the check
  applies at step 43 and fails.

Here the stale value equals the register's value after the sweep (0), and only the rule that
``capture_done`` is cleared catches it. ``capture21_retake_slow1_written`` assumes that the
watched capture finds the register written, and fails at step 63 (367 s). A write puts 1 in
the register at step 35, the ``CAPTURE`` reads it at 54, and ``tx_rst_n`` falls at 55. At step
60 the ring completes the capture with ``CAPTURE_DATA`` 1 while the tx reset has cleared the
register to 0, and ``capture_done`` stays 1 after the ring has seen ``tx_ready`` low. This is
the fault that revision 2.2 mends.

The same search on revision 2.2, ``search_retake_slow1``, finds no counterexample to 48
steps (31 s). PDR did not find the counterexample at 43 steps on revision 2.1 within
14 minutes, which is why the fault and the search run ``abc bmc3``.

Results
-------

Property 8 ran first at every clock setting, with the faults and the quick proofs (the flush
and the owner property, each under three minutes but one) in between, and property 4 last.
Clocks gives the ``ring_clk`` cycles in a ``tx_clk``
cycle, or with tx the ``tx_clk`` cycles in a ``ring_clk`` cycle. A run that stopped open
gives the deepest frame that PDR reached.

.. list-table::
   :header-rows: 1

   * - Task
     - Clocks
     - Result
     - Time
     - Open at
     - Before (run r64, revision 2.1)
   * - ``capture21_retake_slow1``
     - 1 to 2
     - fails, step 43
     - 5 s
     -
     - new
   * - ``capture21_retake_slow1_written``
     - 1 to 2
     - fails, step 63
     - 367 s
     -
     - new
   * - ``search_retake_slow1``
     - 1 to 2
     - no counterexample to 48 steps
     - 31 s
     -
     - new
   * - ``fix_retake_slow1``
     - 1 to 2
     - open
     - 40 min
     - frame 53
     - new
   * - ``fix_retake_slow5``
     - 5 to 6
     - open
     - 40 min
     - frame 29
     - new
   * - ``fix_retake_slow7``
     - 7 to 8
     - open
     - 40 min
     - frame 26
     - new
   * - ``fix_retake_slow9``
     - 9 to 10
     - open
     - 40 min
     - frame 33
     - new
   * - ``fix_retake_slow11``
     - 11 to 12
     - open
     - 40 min
     - frame 29
     - new
   * - ``fix_retake_slow13``
     - 13 to 14
     - open
     - 40 min
     - frame 35
     - new
   * - ``fix_retake_steady``
     - any steady
     - open
     - 40 min
     - frame 20
     - new
   * - ``fix_retake_fast9``
     - tx 9 to 10
     - open
     - 40 min
     - frame 82
     - new
   * - ``fix_retake_fast10``
     - tx 10 to 11
     - open
     - 40 min
     - frame 103
     - new
   * - ``fix_capture_fast10``
     - tx 10 to 11
     - proved
     - 1,492 s
     -
     - proved, 1,174 s
   * - ``fix_capture_slow7``
     - 7 to 8
     - open
     - 40 min
     - frame 93
     - proved, 615 s
   * - ``fix_owner_slow1``
     - 1 to 2
     - proved
     - 57 s
     -
     - proved, 146 s
   * - ``fix_owner_slow5``
     - 5 to 6
     - proved
     - 64 s
     -
     - proved, 18 s
   * - ``fix_owner_slow7``
     - 7 to 8
     - proved
     - 90 s
     -
     - proved, 18 s
   * - ``fix_owner_slow9``
     - 9 to 10
     - proved
     - 84 s
     -
     - proved, 37 s
   * - ``fix_owner_slow11``
     - 11 to 12
     - proved
     - 174 s
     -
     - proved, 34 s
   * - ``fix_owner_slow13``
     - 13 to 14
     - proved
     - 159 s
     -
     - proved, 38 s
   * - ``fix_owner_fast9``
     - tx 9 to 10
     - proved
     - 33 s
     -
     - proved, 26 s
   * - ``fix_owner_fast10``
     - tx 10 to 11
     - proved
     - 45 s
     -
     - proved, 14 s
   * - ``fix_flush_slow1``
     - 1 to 2
     - proved
     - 72 s
     -
     - proved, 2 to 11 s
   * - ``fix_flush_slow5``
     - 5 to 6
     - proved
     - 12 s
     -
     - proved, 2 to 11 s
   * - ``fix_flush_slow7``
     - 7 to 8
     - proved
     - 28 s
     -
     - proved, 2 to 11 s
   * - ``fix_flush_slow9``
     - 9 to 10
     - proved
     - 45 s
     -
     - proved, 2 to 11 s
   * - ``fix_flush_slow11``
     - 11 to 12
     - proved
     - 21 s
     -
     - proved, 2 to 11 s
   * - ``fix_flush_slow13``
     - 13 to 14
     - proved
     - 52 s
     -
     - proved, 2 to 11 s
   * - ``fix_flush_steady``
     - any steady
     - proved
     - 508 s
     -
     - proved, 76 s
   * - ``fix_flush_fast9``
     - tx 9 to 10
     - proved
     - 22 s
     -
     - proved, 2 to 11 s
   * - ``fix_flush_fast10``
     - tx 10 to 11
     - proved
     - 24 s
     -
     - proved, 2 to 11 s
   * - ``fix_flush_steady_17_10``
     - any steady
     - fails, step 37
     - 51 s
     -
     - fails, step 37
   * - ``fix_flush_steady_18_9``
     - any steady
     - fails, step 37
     - 67 s
     -
     - fails, step 46
   * - ``fix_flush_fast10_12_0``
     - tx 10 to 11
     - fails, step 226
     - 10 s
     -
     - fails, step 217
   * - ``fix_flush_fast10_13_0``
     - tx 10 to 11
     - proved
     - 11 s
     -
     - proved, 4 s
   * - ``release_flush_steady_10_8``
     - any steady
     - proved
     - 38 s
     -
     - proved, 17 s
   * - ``release_flush_fast10_4_0``
     - tx 10 to 11
     - fails, step 140
     - 7 s
     -
     - fails, step 137
   * - ``release_flush_fast10_5_0``
     - tx 10 to 11
     - proved
     - 3 s
     -
     - proved, 4 s
   * - ``owner_slow``
     - 7 to 8
     - fails, step 195
     - 19 s
     -
     - fails, step 190 (r62)
   * - ``ghost_slow``
     - 11 to 12
     - fails, step 192
     - 41 s
     -
     - fails, step 189 (r62)

On revision 2.2 the owner property is proved at every fixed ratio and the flush length of
revision 2.1 (18 ``ring_clk`` and then 10 ``tx_clk`` cycles after cycle r + 1, and 13 edges at
``fast10``) at every setting, with one cycle less failing as before. Property 7 now masks the
retake's term of ``bridge_busy`` as it masks the access terms, because its check holds from the
end of the count until the next ring reset, and a capture taken again in that time would
otherwise count as flush. On the copy with revision 2.0's flush, which keeps the retake, both
faults of run r62 and revision 2.0's flush length come back within a few steps of their old
depths. Property 4 is proved at ``fast10`` and open at ``slow7``, where run r64 proved it on
revision 2.1 in 615 s on a less loaded machine.

Open
----

* Property 8 on revision 2.2 at every clock setting: each run stopped open after 40 minutes,
  with PDR between frames 20 and 103, so the retake is not proved. ``search_retake_slow1``
  shows only that no counterexample is shorter than 48 steps at ``slow1``, where revision
  2.1's is 43. Two runs of an earlier form of the harness, which also asserted the landing
  bound and checked ``capture_done`` from the end of the sweep before the capture was loaded,
  were open at frames 48 (``slow1``) and 157 (``fast10``) after 40 minutes, and one with
  ``abc`` ``scorr`` before PDR was stopped at frame 17 after 13 minutes. ``fix_retake_slow7``
  ran with the property's two halves as two assertions.
* Property 9, the landing bound, was not run. Its bound is derived from the RTL, not proved.
* A retake note can outlive its capture. A scratch assertion that the ring half never holds a
  retake note with a held ``WRITE`` fails at step 44 at ``slow1`` (``abc bmc3``, 7 s).
  ``tx_rst_n`` falls at step 35 while a ``CAPTURE`` is in flight, and the ring completes the
  capture at step 39, still seeing ``tx_ready`` high. A ``WRITE`` is accepted at step 40, when
  the bridge is idle. At step 41 the ring sees ``tx_ready`` low while the capture's window is
  open and notes the retake, and the ``WRITE`` loads at step 43 with the note still set. A
  directed simulation of the two bridge halves at 1.0 GHz, with every synchronizer on its
  first edge, follows the same case to its end: after the sweep the tx half replays the
  capture, issues the write, the write completes, and the note then raises the request again
  with the write's fields, so the write is applied a second time and the capture never lands
  (``capture_done`` 0, ``CAPTURE_DATA`` still the value read before the reset). The capture
  was in flight at the tx reset, so property 9 should fail on this case. Neither the assertion
  nor the simulation is in the repository.
* Properties 1, 3, 5 and 6, property 4 at seven of its nine settings and property 2 at any
  steady ratio were not run on revision 2.2. The retake changes the ring's handshake after a
  tx reset, so their results of run r64 on revision 2.1 do not carry over.
* Property 3's double application with ``tx_clk`` faster than ``ring_clk`` (run r64, design
  review H9) was not rerun and stays open.

Commands
--------

::

  make formal-bridge-retake-fault formal-bridge-retake-search
  make -j3 formal-bridge-retake
  make -j3 formal-bridge-fix
  make formal-bridge-flush-bounds formal-bridge-faults
