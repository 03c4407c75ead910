r64: the bridge fix of revision 2.1 proved with late synchronizers
==================================================================

Run r64 is the bridge proof of runs r62 and r63 on revision 2.1's fix, ``eco/bridge_flush.patch``,
which ``make formal-bridge-fix`` applies to a copy of ``rtl/`` in ``build/formal/eco/rtl/``. The
fix changes ``bridge_ring.sv`` alone. A new ``ring_clk`` flop, ``echo_low_q``, has no reset and
is cleared while the reset synchronizer's output is low. It records that the echo
(``flushed_sync``) has been seen low since the release. The flush register ``flush_q`` falls on
the echo and rises again on the first edge that sees the echo low after the release, so it
ends only on an echo of its own, and ``bridge_busy`` holds while ``echo_low_q`` is low. The flush port stays the
register ``flush_q``, unlike the candidate of run r63, whose port was combinational.

Every proof ran with ``abc pdr``, every synchronizer free to resolve one edge late (``LATE``
all ones), no usage rule, and one property in each run, six runs side by side. The harness gained
two things for this run. ``RING_PERIOD`` fixes the number of ``tx_clk`` edges per ``ring_clk``
edge, as ``TX_PERIOD`` does the other way round, so that 1.0 GHz against 100 MHz is the task
``fast10`` (10 to 11 ``tx_clk`` edges a ``ring_clk`` cycle) or ``fast9`` (9 to 10). Property 7
is the flush length, described below. A task is named by property and clocks: ``slowK`` has K
to K + 1 ``ring_clk`` cycles a ``tx_clk`` cycle, ``steady`` allows any fixed ratio up to 13 of
either clock per cycle of the other.

Properties
----------

Each cell gives the verdict and the time, or for a run stopped open the deepest frame that PDR
reached and how many of the property's assertions it had closed. Runs marked 40 min timed out.

.. list-table::
   :header-rows: 1

   * - Clocks
     - 1, applied once
     - 2, owner
     - 3, withdrawn
     - 4, capture
     - 5, replay
     - 6, no power-up access
   * - ``slow1``
     - open, frame 76, 2 of 4 closed (stopped at 19 min)
     - proved, 146 s
     - proved, 621 s
     - open, frame 49, 1 of 2 closed (stopped at 18 min)
     - open, frame 39 (stopped at 14 min)
     - proved, 602 s
   * - ``slow5``
     - not run
     - proved, 18 s
     - not run
     - not run
     - not run
     - proved, 867 s
   * - ``slow7``
     - open, frame 140, 1 of 4 closed (40 min)
     - proved, 18 s
     - proved, 1,499 s
     - proved, 615 s
     - open, frame 202 (40 min)
     - proved, 1,400 s
   * - ``slow9``
     - not run
     - proved, 37 s
     - not run
     - not run
     - not run
     - open, frame 287 (40 min)
   * - ``slow11``
     - open, frame 206, 1 of 4 closed (40 min)
     - proved, 34 s
     - open, frame 252, 1 of 3 closed (40 min)
     - proved, 580 s
     - open, frame 300 (40 min)
     - proved, 1,707 s
   * - ``slow13``
     - not run
     - proved, 38 s
     - not run
     - not run
     - not run
     - proved, 1,467 s
   * - any steady ratio
     - not run
     - open, frame 43 (25 min)
     - not run
     - not run
     - not run
     - not run
   * - ``fast9``
     - not run
     - proved, 26 s
     - fails, step 283
     - not run
     - not run
     - proved, 310 s
   * - ``fast10``
     - open, frame 215, 2 of 4 closed (stopped at 15 min)
     - proved, 14 s
     - fails, step 745
     - proved, 1,174 s
     - open, frame 66 (stopped at 26 min)
     - proved, 293 s

Both faults are gone at the settings of ``make formal-bridge-faults``. Property 2 at 7 is
proved in 18 s, where the RTL fails at step 190, and property 6 at 11 is proved in 1,707 s,
where the RTL fails at step 189. Property 6 is also proved at 7 and 13, where the RTL fails at
steps 128 and 224 (run r63). At 9 it timed out after 40 minutes. The same model (the AIG that
SymbiYosys writes is identical byte for byte) was proved in about 32 minutes in a run of the fix
made before this one on a less loaded machine, so we count H7 as closed at 9 as well, but the
make target has not shown it. The first runs of property 6 had 25 minutes and timed out at
frames 169, 197, 242 and 329 at 7, 9, 11 and 13, which is why the fix's tasks now have 40.

Property 3 with a fast tx_clk
-----------------------------

Property 3 fails at ``fast10`` (step 745, 258 s) and at ``fast9`` (step 283, 111 s), and it
fails the same way on the released RTL at ``fast10`` (step 380, 224 s, run by hand with
``rtl/bridge_ring.sv`` in place of the fix), so the fix did not bring it in. No earlier run had
``tx_clk`` faster than ``ring_clk`` at a fixed ratio. The released RTL's trace:

* The watched write W is issued at step 318 and reaches the lane register at 321.
* ``tx_rst_n`` falls at 322 and W's note becomes a replay.
* The sweep ends at 373, two steps after ``ring_rst_n`` has fallen at 369 and withdrawn W.
  The tx half replays W (lane register at 376).
* At 379 the replay's return is captured. Since ``replaying_q`` was set, W is not
  acknowledged, and the tx half issues W once more from the request, which the ring half still
  holds. The ring half sets the flush on the first ``ring_clk`` edge after the assertion (step
  380) and clears the request only after its reset pipeline, two edges later. At 10 ``tx_clk``
  edges a ``ring_clk`` cycle, the replay and its return fit in that time.

Both issues lie within the specification's 3 ``ring_clk`` and 3 ``tx_clk`` cycles of the
assertion of ``ring_rst_n``, but W is applied twice after its withdrawal, where the
specification says that a withdrawn access is applied at most once. Every access is
idempotent, so the register ends with W's value either way. The fix's trace at ``fast9`` is the
same, with the replay at step 276 as ``ring_rst_n`` falls and the second issue on the bus at
283. In the fix's trace at ``fast10`` the second issue came in the ``tx_clk`` cycle in which a
new tx reset reached the bridge, so it never reached the bus, and a copy of the harness that
counts only issues made out of reset failed there too, at step 519. Whether the specification should allow two applications when a ring reset meets the end of a
sweep, or the tx half should not issue a request again behind a replay of the same access, is
open. Property 3 is proved at 1 and 7, where the flush reaches the tx half before a replay's
return is captured.

Flush length
------------

Property 7 asserts that the flush's part of ``bridge_busy`` (``flush_q | flushed_sync |
~echo_low_q`` on the fix) is low once N ``ring_clk`` edges and then M ``tx_clk`` edges have
passed, counted as the ring reset spacing is, from the third ``ring_clk`` edge that samples
``ring_rst_n`` high (the end of cycle r + 1). The count starts again at every ring reset.
``tx_rst_n`` is free within its minimum length, and no access is assumed away. An access can be
accepted only once ``bridge_busy`` is low, and the flush's part cannot rise again without a
ring reset.

We took the candidates from the synchronizer stages on the echo path. When the echo is still
high at the release, the fix lowers the flush, waits for the echo to fall, raises the flush
and waits for a whole round trip. On the ring side that adds two synchronizer crossings and two
edges of ``flush_q``, up to 8 ``ring_clk`` edges with late resolution. On the tx side the flush
crosses three times instead of at most two, up to 3 more ``tx_clk`` edges. Added to the
specification's released bound (10 and 8) this gives 18 and 11. The proof closes at 18 and 10
and fails one cycle short in either count:

.. list-table::
   :header-rows: 1

   * - RTL
     - Clocks
     - N, M
     - Result
   * - revision 2.0
     - any steady ratio
     - 10, 8 (the specification's)
     - proved, 17 s
   * - revision 2.0
     - ``fast10``
     - 5, 0
     - proved, 4 s (4, 0 fails at step 137)
   * - fix
     - any steady ratio
     - 18, 10
     - proved, 76 s
   * - fix
     - any steady ratio
     - 17, 10 and 18, 9
     - fail at steps 37 and 46
   * - fix
     - ``slow1`` to ``slow13``, ``fast9``, ``fast10``
     - 18, 10
     - proved, 2 to 11 s each
   * - fix
     - ``fast10`` and ``fast9``
     - 13, 0
     - proved, 4 s and 8 s (12, 0 fails at step 217)

At 1.0 GHz the tx half's crossings take less than a ``ring_clk`` cycle each, and the flush
ends within 13 counted ``ring_clk`` edges, so the bridge is idle from r + 14. The released RTL
needs 5 edges under the same count, which is the specification's idle cycle r + 6. The failing
trace at 12 edges shows the cause: the reset synchronizer resolves late, the echo of the flush
during the reset is high at the release, ``flush_q`` falls on it, and the second round trip
starts only when the ring has seen that echo fall.

A tx reset cannot stretch the flush. The echo path (``u_flush_sync``, ``flush_q``,
``echo_low_q``, ``u_flushed_sync``) has no tx reset, and ``tx_clk`` runs through a tx reset, so
the proved bounds hold with a tx reset at any time, as the harness allows.

Open
----

* Property 3 at ``tx_clk`` faster than ``ring_clk``, above, on the fix and on the released RTL.
* Property 2 at any steady ratio (frame 43), property 6 at 9 in the make target (frame 287),
  properties 1 and 5 at 1, 7, 11 and ``fast10``, property 3 at 11 and property 4 at 1, with
  the frames in the table.
* Every cell marked not run. With 40 minutes a task and six at once, the whole of
  ``make formal-bridge-fix`` takes several hours, and we ran the fault settings, property 6 and
  the slow ratios first.
* The harness covers at most 13 cycles of either clock per cycle of the other, so ``tx_clk``
  below about 7 MHz is not covered, and the flush bound of 10 ``tx_clk`` cycles is shown for
  those ratios only. The bound is not proved with clocks that stop or change frequency, which
  the specification already excludes around a ring reset (design review H5).
* No liveness beyond the flush length, and no trace was replayed in the simulator.

Commands
--------

::

  make -j6 formal-bridge-fix
  make formal-bridge-flush-bounds
  make formal-bridge-fix_ghost_slow11 formal-bridge-fix_owner_slow7

The fix's tasks time out after 40 minutes each. The released RTL's property 3 at ``fast10`` ran
from a copy of the task's configuration with the fix's ``bridge_ring.sv`` replaced by the one in
``rtl/``.
