r61: the bench with late synchronizer resolution
================================================

Run r61 covers the bench runs that brought in late synchronizer resolution, on the frozen RTL
of revision 2.0 (0a3d84f). With ``+late_sync`` the bench binds a model into every
``sync_2ff`` and both reset synchronizers, whose first flop may take a change one cycle after
the edge that first samples it, each instance on its own from the printed seed
``+late_sync_seed`` (``doc/testbench.rst``, Late synchronizer resolution).

With the delay on, the bench of release 2.0 failed against the specification of release 2.0
in three ways, none of them a wrong outcome of the RTL:

* The first frame after the power-up ring reset, first byte in cycle r + 1, came back cut and
  unparsed where the ring reset synchronizer took the release one edge late, so for the node
  the frame was still arriving (design review H1).
* A tx-bound write one idle cycle behind an accepted one was answered Busy at 1.0 GHz
  (``test=ring``, frame from ring cycle 5414), because the acknowledge's synchronizer took both
  of its edges late and the handshake ran 10 ``ring_clk`` cycles (H2).
* ``STATUS`` reads just after a handshake or a flush showed ``bridge_busy`` or a capture still
  landing, past the earlier bounds (H2 and H4).

The specification now states each bound for either resolution (commit dcebe9e and 76d39b9),
and the bench holds exactly those bounds. Exact outcomes stayed exact under the delay: no
accepted write was lost or applied twice, no withdrawn write was applied after a later sweep,
and capture data and the stated Busy answers matched the model, in every main run and in every
delayed sweep of ``make bench-long``. One reading was settled on the way. At 1.0 GHz, where the
ring reset's release and the echo's fall both resolve late, the bridge is idle only from the
cycle that first samples ``ring_rst_n`` high plus 7, so a frame from that cycle plus 2 is
refused, which is what the specification allows once every count from r moves together. In 42
rounds of ``reset_ring`` with late seeds 1 to 6 this came 15 times. The specification now says
that the shift covers the flush too.

A first form of the binding released its force after one held edge. The simulator keeps a
released variable at its forced value until its next assignment, so the next edge saw the
change again and a hold could run for several cycles. Runs with that form reported a set lost
across a tx reset and an accumulator that was neither 0 nor the set value in
``test=reset_handshake``. The committed form forces the first flop for the whole run to a model
that holds a change for one edge at most, and ``reset_handshake`` with it passes in
``make bench-long``.

.. list-table::
   :header-rows: 1

   * - Runs
     - Delay
     - Result
     - Time
   * - ``make bench``, twelve main runs
     - off
     - pass
     - 61.1 s (66.7 s before the change), shared machine
   * - ``make bench-late``, the twelve with ``+late_sync_seed=1``
     - on
     - pass
     - 67.0 s
   * - ``make bench-long``, 22 runs
     - off and on, ``tx_clk`` 1 ns to 100 ns
     - pass
     - 604 s
   * - ``signoff run --only design,bench``, both levels
     - off
     - pass
     -
   * - ``signoff run --only faults`` (top)
     - on, through ``make bench-late``
     - 2 of 2 faults caught
     - 456 s

The two faults are bridge slips that only a late synchronizer exposes:
``tests/faults/flush_ended_in_reset.patch`` (the ring half ends the flush on the echo while the
reset synchronizer's output is still low) fails ``reset_ring``, and
``tests/faults/replay_window_one_cycle.patch`` (the replay window closes on the first idle
cycle) fails ``reset_sweep``. Both pass the twelve runs with the delay off.

Mutant 9 (``!acknowledge_q`` stuck at 1 in the clear term of ``u_bridge_tx.recent_q``) stays
equivalent with the delay. A ring reset raises the flush two ``ring_clk`` cycles before it
drops the request and the window, so a late flush reaches the tx half at most one cycle after
them. In that cycle the acknowledge falls, and in the next the flush clears ``recent_q`` in both
copies before anything reads it. A monitor saw that cycle 12 times in ``reset_withdraw`` with the
delay on and never with it off:

.. list-table::
   :header-rows: 1

   * - ``tx_clk`` edge
     - request
     - window
     - flush
     - acknowledge
     - ``recent_q``, RTL
     - ``recent_q``, mutant
   * - n
     - 0
     - 0
     - 0
     - 1
     - 1
     - 1
   * - n + 1
     - 0
     - 0
     - 1
     - 0
     - 1
     - 0
   * - n + 2
     - 0
     - 0
     - 1
     - 0
     - 0
     - 0

Not run or not seen:

* The delay is not in the main runs of the design description, because sign-off's design check
  takes no ``bind`` in the bench's files. The same twelve runs with the delay are
  ``make bench-late``, which CI runs and which sign-off's faults item runs on a clean and on a
  patched copy. Sign-off's gate-level and mutant runs simulate flattened netlists without
  ``sync_2ff`` or ``reset_sync``, so the delay is off there too.
* With the new main run list, sign-off's gate-level simulation passed at both levels on the
  netlists of release 2.0's layout (24 of 24 items at the top, 22 of 22 at the tile), and CI ran
  coverage and mutants at the top (100% of lines and branches, mutant 9 the only survivor of the
  first draw). At the tile, coverage reached 100% and every mutant was caught, 29 of 30 and
  19 of 20 by the design's own bench without the power run. The workload run now starts its window
  30 ns later, so ``bench_cycles`` moved from 12,356 to 12,656, and ``signoff run --only bench
  --record`` renewed the bench figures of both levels in ``runs/signoff.csv``; the power figures
  there were not renewed.
* The bench did not reproduce either fault of run r62: its two-reset rounds run at 150 ns, and
  no run gives three close ring resets below about 13 MHz or the power-up case at 11 to 12
  ``ring_clk`` cycles per ``tx_clk`` cycle with the echo's power-up value high.
* Times were taken on a shared machine.
