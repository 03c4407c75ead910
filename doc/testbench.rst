Testbench
=========

The top-level testbench (``tb/txffe_tb.sv``, with the reference arithmetic and register map in
``tb/txffe_tb_pkg.sv``) drives every port of ``txffe`` and checks every output against the
interface specification. It was written from the specification and not from the RTL. Each run
is one test, chosen by ``+test=NAME``, and ends with ``BENCH PASS`` or ``BENCH FAIL``. The
same bench serves the tile's sign-off configuration, which tests ``g_lane[0].u_tile`` where it
stands.

What is checked
---------------

* Codes. Every lane word is judged in the cycle its codes reach ``dac_code``, against the
  model's sum with the taps, table and precoder state that the bench has written. Where the
  specification leaves the first word of a change free, the checker keeps each way the lane
  can have run and drops those that a code contradicts.
* Adaptation. The model applies every back-channel update, drops and counts it, or neither, as
  the specification says for its cycle, and accumulators and ``BC_DROP_COUNT`` are read back
  by capture.
* Ring output. Every byte on ``ring_out_valid`` and ``ring_out_data`` is planned when the bench
  sends the byte it comes from, in the cycle the bench meant to send it. A byte that leaves in
  another cycle, a burst whose length is not that of its frame, and a valid byte that belongs
  to no frame all fail. Answer bytes are compared with the model under a mask that clears only
  what the specification leaves open (cut answers, a status that a reset may change, a capture
  still landing).
* Registers. Ring registers are read, tx registers captured, and the ``STATUS`` bits are held
  to the cycles in which the model is sure of them.

Ring output around a ring reset
-------------------------------

With ``ring_rst_n`` asserted in ring cycle a and released in cycle r, the node sees the
assertion two edges late and the release four edges late, and its output register adds one
edge. The bench therefore holds:

* Bytes that arrived up to cycle a-2 leave as usual.
* ``ring_out_valid`` is low from cycle a+3 to cycle r+4.
* Of a frame that is still arriving after cycle r, the bytes from cycle r+1 on are forwarded
  unchanged. A frame whose first byte comes in cycle r+1 or later, after a low cycle, is parsed.

At power-up nothing is judged before the reset has acted, so the first five ring cycles are not
checked.

Runs
----

The main runs are the bench plusargs of the design description, and sign-off appends
``+period_ns`` to each. The reset runs name their own start state with the simulator's
plusargs, so that the RTL meets what the netlists meet in gate-level simulation, which adds
three random starts and all ones after them. Times are in seconds, from sign-off's RTL bench of
commit c0d1283, where the eleven runs took 28.0 s together. With the machine busier they took
35.0 s, against the 40 s that the bench may take.

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
     - Start state
     - Time
   * - ``workload``
     - Sustained traffic with an update every cycle, throughput and latency figures
     - zeros
     - 1.0
   * - ``fir``
     - Taps over their whole range, every table entry, saturation at both ends
     - zeros
     - 2.1
   * - ``vectors``
     - The vector files through the design, and ``BC_DROP_COUNT`` held at 65,535
     - zeros
     - 4.0
   * - ``feeder``
     - Precoding and pattern playback switched on and off while the lanes run
     - zeros
     - 1.8
   * - ``adapt``
     - Back-to-back updates at distances 1 and 2, saturation, drops, ring accesses among updates
     - zeros
     - 2.1
   * - ``ring``
     - Every command, error, runt, long frame, hop count and frame spacing
     - zeros
     - 3.7
   * - ``ring_slow``
     - The bridge with ``tx_clk`` at 100 ns: busy refusals and ``capture_done``
     - zeros
     - 0.6
   * - ``reset_tx``
     - tx reset alone at the minimum length and longer, in mid-traffic. An update in every
       cycle from the release cycle r to past the sweep, with an ``ADAPT_CTRL`` write held
       through the sweep so that updates are applied soon after it. The first tx-bound frame
       after the release
     - all ones
     - 2.5
   * - ``reset_sweep``
     - tx reset in each ring cycle of an accumulator set and of a pattern write, and in every
       third tx cycle of a transfer, alone and with a ring reset just before the last byte
     - random, seed 5
     - 5.5
   * - ``reset_ring``
     - ring reset alone at the minimum length and longer, inside a frame, in each ring cycle of
       a transfer, and a ``STATUS`` read in the first cycle after it
     - random, seed 7
     - 2.6
   * - ``reset_both``
     - Both resets at the minimum length, together and each first, in mid-traffic, and the first
       access after them
     - all ones
     - 2.2

Every run also starts with both resets held from time zero and reads ``STATUS`` in the first
ring cycle after the ring reset.

Runs outside the main list (``make bench-long``):

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
   * - ``busy_saturate``
     - ``BUSY_COUNT`` counted to 65,535 and held there
   * - ``reset_handshake``
     - tx reset in every tx cycle of a transfer, alone and with a ring reset
   * - ``reset_withdraw``
     - A write withdrawn by a ring reset in each ring cycle of its handshake and replay window,
       the next write as soon as the ring accepts it, then a tx reset in each tx cycle while
       that write is in flight, or none. After the sweep the first register must hold its
       reset value and the second the new write. ``tx_clk`` is 100 ns unless
       ``+tx_period_ns`` gives another period, and ``+all_periods`` runs 100, 61.7, 37.3,
       22.9 and 13.7 ns. With ``+double_reset`` each round starts with a ring reset that
       withdraws nothing, posts the first write from a swept gap after it and retries it on
       Busy, and withdraws it by a second ring reset a swept gap after its last byte. The
       first reset starts at a fixed distance from a ``tx_clk`` edge, so that each gap meets
       the first flush and its echo at one phase. ``+ring_stride`` steps both gaps and
       ``+tx_stride`` the tx offsets, and the checks are those of the single reset. Each
       period ends with four writes that the ring has seen complete, each followed by a tx
       reset 20 ring cycles after the bridge is idle, and the register must then hold its
       reset value after the sweep.

Results
-------

On the frozen RTL every main run passes from a zero start, from all ones and from a seeded random
start (``+verilator+rand+reset+2 +verilator+seed+3``), 33 runs in all, and both sign-off
configurations pass their bench. Sign-off's gate-level simulation passes every main run on the
synthesized and the final netlist from three random starts and from all ones (22 of 22 items,
361 s). Its mutant check catches 29 of 30 mutants and 20 of 20 in control logic. The survivor is
the bridge's replay-note clear term (``!acknowledge_q`` stuck at 1 in ``u_bridge_tx.recent_q``),
which changes the note for one tx cycle before the next access is accepted, where no run puts a
tx reset. ``reset_withdraw`` gives the same outcome in every round with that mutant as without it
at 100 and 37.3 ns.

In ``make bench-long``, ``busy_saturate`` (21 s) and ``reset_handshake`` (19 s) pass and
``reset_withdraw`` (242 s) fails, as below.

* End of the sweep. Updates sampled up to the edge ending cycle r+258 are counted, and with the
  ``ADAPT_CTRL`` write held through the sweep the first update applied is the one sampled on the
  edge ending cycle r+262. The applied updates to lane 7 entries 30 and 31 and lane 0 entries 4
  and 5 start from zero accumulators, entries 22 to 29 of lane 7, whose updates all came
  earlier, stay at zero, and the codes with the main tap at 34 show the corrections of all of
  them.
* Withdrawn access. At 100, 61.7 and 37.3 ns the tx half replays the withdrawn write after the
  sweep. It also acknowledges the next write with the result of the withdrawn one when that
  write's request arrives while the withdrawn one is still on the bus, so the next write is never
  issued, with a tx reset or without one. At 22.9 and 13.7 ns every round passes.

.. list-table::
   :header-rows: 1

   * - ``tx_clk`` period
     - Rounds
     - Withdrawn write applied after the sweep
     - Next write lost, tx reset at most 2 cycles after it
     - Next write lost, no tx reset
   * - 100 ns
     - 2,192
     - 126
     - 85
     - 35
   * - 61.7 ns
     - 1,564
     - 59
     - 36
     - 21
   * - 37.3 ns
     - 1,116
     - 14
     - 9
     - 5
   * - 22.9 ns
     - 945
     - 0
     - 0
     - 0
   * - 13.7 ns
     - 850
     - 0
     - 0
     - 0

The run at 100 ns takes about 4 minutes of simulation.

Each new check was seen failing once, on a changed copy in ``build/``:

.. list-table::
   :header-rows: 1

   * - Check
     - Changed copy
     - Failing lines
   * - Byte sent in its own cycle, burst length, first ``STATUS`` after power-up
     - The bench without the time-zero guard, ``reset_both`` from all ones
     - ``the ring byte queued for cycle 9 is sent in cycle 8``, ``the burst on ring_out from
       ring cycle 13 has 7 bytes, expected 8 from byte 0 of the frame sent from ring cycle 9``
   * - ``ring_out_valid`` low through a ring reset, bytes that belong to no frame
     - Ring node whose ``ring_out_valid`` resets to 1, ``reset_ring``
     - ``ring_out_valid is 1, expected 0``, ``18 valid bytes on ring_out from ring cycle 733
       belong to no frame that the bench sent``
   * - Updates across the end of the sweep
     - Engine whose ``tx_ready`` rises one cycle early, ``reset_tx``
     - ``the accumulators probed across the end of the sweep fit no first applied update``,
       ``BC_DROP_COUNT is 257 after the tx reset, expected 332``
   * - Withdrawn access
     - The frozen RTL itself
     - ``withdrawn write applied after the sweep``, ``accepted write after a ring reset was not
       applied``

Not run
-------

* The two-ring-reset case of ``reset_withdraw`` has not been seen failing. At 200 ns it passes
  1,674 rounds with ``+ring_stride=5 +tx_stride=7`` and 3,600 rounds without a tx reset at
  every second gap for first gaps 0 to 39, both on the released bridge with the earlier
  two-phase flush and on the four-phase flush, and at 137 ns it passes 858 rounds on both
  with ``+ring_stride=5 +tx_stride=14``. We expect the window to be narrow because, at
  this ratio of clocks, the second write is loaded before the tx half can issue the withdrawn
  one, so the bus carries the second write's fields. The short run for the bench list is
  therefore not chosen yet.
* ``reset_withdraw`` is not part of the released configuration's bench. The ECO's copy of the
  bench list runs it at 100 ns with ``+ring_stride=3 +tx_stride=4`` (230 rounds and the four
  late tx resets, 22 s), in sign-off's bench, gate-level simulation and mutants. Its periods
  other than 100 ns were run by hand with ``+tx_period_ns``. The late tx resets were seen
  failing on a copy of the patched RTL whose tx-side replay window synchronizer output is
  held at 1 (``write completed before a tx reset applied again after the sweep``).
* The handshake sweep of the main list takes every third tx cycle. Every tx cycle is taken only by
  ``reset_handshake`` in ``make bench-long``.
* The figures above come from the top's configuration. For the tile's, only the design and bench
  items were run, and coverage was run for neither.
