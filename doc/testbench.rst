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

At power-up nothing is judged before the reset has acted. With the ring reset from time zero the
first five ring cycles are not checked, and with the tx reset first the ring output is checked
from cycle a+3.

Bridge flush after a ring reset
-------------------------------

After a ring reset the bridge is busy until the flush is over. The Interface specification
(Bridge) bounds the flush at 18 ``ring_clk`` cycles and then 10 ``tx_clk`` cycles after the end of
cycle r+1. At 1.0 GHz it holds the bridge busy up to cycle r+10 at least and leaves it idle from
cycle r+14, so a tx-bound frame whose first byte arrives in cycle r+6 or earlier is refused with
Busy, one from cycle r+10 on is accepted, and one from r+7 to r+9 can have either answer. The
bench leaves ``bridge_busy`` and the outcome of a tx-bound frame open between these bounds and
holds them outside. Revision 2.0 ended the flush on the first edge that saw the echo high after
the release, and its bridge was idle from cycle r+6 at 1.0 GHz. The checks that meet the bounds are:

* At 1.0 GHz ``reset_ring`` reads ``STATUS`` from cycle r+1 after a ring reset, which the node
  takes in cycle r+7, and ``bridge_busy`` must read 1. In the rounds without a transfer a second
  read, which the node takes in cycle r+14, must give ``STATUS`` 9 (``tx_ready`` and
  ``tx_reset_seen``).
* In every other round of the transfer sweep a tx-bound write is the first frame after the reset,
  from cycle r+1, and must be refused with Busy at 1.0 GHz. The same write again from cycle r+10
  must be accepted. Both hold with the delay on as well, because the bounds are given for either
  resolution.
* ``reset_withdraw`` retries each write after a ring reset on Busy, and a frame decided after the
  bound must not be refused.

Capture in flight at a tx reset
-------------------------------

A ``CAPTURE`` that is in flight when ``tx_rst_n`` falls must end with the value that its register
holds after the sweep, because the ring takes it again once it sees ``tx_ready`` high. Its replay
window closes 4 ``ring_clk`` cycles after the handshake has returned to idle, and a reset in the
window's last 3 ``tx_clk`` and 4 ``ring_clk`` cycles may give either value. After the window
the capture is complete, so ``CAPTURE_DATA`` keeps the value read before the reset and
``capture_done`` stays 1. ``reset_capture`` checks these three outcomes.

Each round gives one register a value other than its reset value, captures it with the bridge
idle, and lets ``tx_rst_n`` fall on a tx edge counted from the edge that takes the capture's last
byte (the edge ending ring cycle L). The falls are stepped by ``+fall_stride`` tx cycles from that
edge to past the latest close of the window. The registers take turns: ``TAP_PRE2``, ``TAP_MAIN``
and ``PB_START`` of a lane, ``ADAPT_CTRL``, ``BC_DROP_COUNT`` (counted up by updates sent with
adaptation off) and one ``ACC`` entry. The sweep returns every one of them to its reset value.

The window's close depends on the edge on which the handshake returned to idle, and the ports show
that edge only through the bridge's answers. Before the rounds of a phase, the bench finds it for
each register with a second ``CAPTURE`` from cycle L+g. Its status byte is decided in cycle L+g+4,
so the smallest g that is accepted puts the idle edge at the end of cycle L+g+3. The smallest g is
found one probe pair at a time, with the late draws held off: from the gap found for the register
before at the same phase, doubled until a probe is accepted, then one less, then halved. A handshake
passes four two-flop synchronizers and cannot end before the edge ending cycle L+4. Where the first
probe, from L+2, is accepted, the bench only knows that the edge lies between L+4 and L+5, and the
range in which either value is taken covers both. Since revision 2.3 this is the case at 1.0 GHz,
where revision 2.2 refused that probe for the capture's window and gave the edge exactly. A
phase is the position of L among the ``ring_clk`` cycles after which the two clocks repeat their
edges (1 at 1.0 GHz and 10 ns, 2 at 4 ns, 10 at 100 ns, 137 at 13.7 ns and 373 at 37.3 ns).
``+phases`` sets how many phases each period takes.

With the idle edge between t_early and t_late, a fall at time t is judged as follows:

.. list-table::
   :header-rows: 1

   * - Fall
     - Outcome required
   * - Before t_early less 3 ``tx_clk`` cycles
     - In flight. ``CAPTURE_DATA`` ends with the value after the sweep
   * - From then up to t_late plus 4 ``ring_clk`` cycles
     - Either value
   * - Later
     - The window has closed. ``CAPTURE_DATA`` keeps the value from before the reset

With late resolution each crossing of the handshake may take one more destination cycle, so t_late
moves by 2 ``ring_clk`` cycles and by 2 ``tx_clk`` cycles rounded up to ``ring_clk`` cycles.

From cycle L+2 the bench reads ``STATUS`` and ``CAPTURE_DATA`` in turn, with one pair queued
ahead, until ``STATUS`` shows ``tx_ready`` 1 and ``bridge_busy`` 0 after the last sweep. There
``capture_done`` must be 1, ``CAPTURE_DATA`` must hold the value required, and the pair behind must
agree. The reads on the way are held as well:

* In a round that is in flight, or that ends with the value after the sweep, every ``STATUS``
  after the first that showed ``tx_ready`` 0 may show ``capture_done`` 1 only with the value
  after the sweep in the ``CAPTURE_DATA`` read behind it, and may show ``bridge_busy`` 0 only
  with ``capture_done`` 1. The first such ``STATUS`` itself is free, because the ring clears
  ``capture_done`` on the edge after it sees ``tx_ready`` low.
* In a round that keeps the value from before the reset, ``capture_done`` must stay 1 and
  ``CAPTURE_DATA`` unchanged once the capture has landed.

Two-reset rounds take the last fall that is surely in flight, less two tx cycles, and a second tx
reset from the first tx cycle after the first one ends to past the retake: during the sweep, at
its end, and while the capture is taken again. The value after the last sweep is required. For
these rounds a tx reset can be queued behind the current one, and is planned when that one is
released.

The bench's own model leaves ``capture_done`` and ``CAPTURE_DATA`` open while a ``CAPTURE`` may be
held by a tx reset, until the ring surely sees the sweep's end and the retake's handshake has
passed, and a later tx reset before the retake's window has closed holds it again. A frame that ends
inside the window of a capture that a tx reset may hold can wait behind the retake, so the model then
leaves ``bridge_busy``, ``capture_done`` and ``CAPTURE_DATA`` open for the retake, its window and one
more handshake. Outside such a hold, a tx-bound frame behind a ``CAPTURE`` is predicted exactly as one
behind a ``WRITE``.

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Effect
   * - ``+fall_stride=N``
     - Falls every N tx cycles, 1 unless given
   * - ``+tx_periods=P1,P2``
     - The ``tx_clk`` periods in ns, the run's own period unless given
   * - ``+phases=N``
     - Phases taken at each period, 2 unless given
   * - ``+every_kind``
     - Every register takes every fall, instead of the registers taking turns
   * - ``+second_stride=N``
     - Second resets every N tx cycles, instead of at three points (1 cycle, the sweep's end,
       and 60 ns later)
   * - ``+single_only``
     - No two-reset rounds
   * - ``+trace_capture``
     - A line for each round

Access behind a capture
-----------------------

Since revision 2.3 a tx-bound frame that follows a ``CAPTURE`` is decided as one that follows a
``WRITE``. If the ring has seen ``tx_ready`` low in the capture's window by the cycle in which the
later frame's last byte arrives, the later access waits in the bridge with ``bridge_busy`` high until
the retake's window has closed, and is then issued. ``capture_follow`` checks both cases.

Each round pairs a ``CAPTURE`` of one register, the kinds of ``reset_capture`` taking turns, with a
later frame: a ``WRITE`` to the same register, or a ``CAPTURE`` of a tap of another lane whose reset
value differs from that of the first register. The capture's last byte arrives in cycle L, and the
later frame starts i idle cycles after it, so it is decided in cycle L+i+5 and its last byte arrives
in cycle L+i+8. At 1.0 GHz i is the step, 1 to 4, to which the specification's spacing rule
applies. A slower ``tx_clk`` has no such rule, so there i is the latest idle edge that the handshake
probes found less 5 plus the step, at least 1, and the frame is decided that many cycles after the
edge.

Without a reset, every register is paired with both later frames at each step. The later frame must
be accepted. With the delay on it may be refused only after a synchronizer has resolved late before
its status byte, and at 1.0 GHz only with fewer than four idle cycles. A bridge that still holds the
capture's window, as revision 2.2 did, fails here at 1.0 GHz. ``BUSY_COUNT`` must not change,
``CAPTURE_DATA`` must hold the value from before the later write, or the later capture's value, and
a capture of the register must show the write.

With a tx reset, the fall is stepped by ``+fall_stride`` tx cycles from the capture's last byte to
past the latest close of the later access's window. The ring sees ``tx_ready`` low at most 3
``tx_clk`` and 4 ``ring_clk`` cycles after the fall, and never before it. The rounds are judged as
follows:

.. list-table::
   :header-rows: 1

   * - Item
     - Required
     - Either outcome
   * - Later frame
     - Busy if the ring surely sees ``tx_ready`` low by cycle L+i+5. Accepted if the fall comes
       after the edge ending cycle L+i+4 and the bridge is surely idle there
     - Otherwise
   * - ``CAPTURE_DATA`` of the first capture
     - The value after the sweep if the ring surely sees ``tx_ready`` low before the window closes,
       at the earliest 4 cycles after the earliest idle edge, or at the edge ending cycle L+i+8 once
       the later frame is accepted. The value from before the reset if the fall comes after the
       latest close
     - In between
   * - The register of a later ``WRITE``
     - The write if it was accepted and the ring surely sees ``tx_ready`` low before cycle L+i+16,
       the earliest close of the later window. The value after the sweep if it was refused, or if the
       fall comes after the latest close (the handshake bound of 11 ``tx_clk`` and 5 ``ring_clk``
       cycles, 13 and 7 with the delay, and 4 ``ring_clk`` cycles)
     - In between, and never another value
   * - ``CAPTURE_DATA`` after an accepted later ``CAPTURE``
     - As for the first capture, with the later access's window
     - In between

``capture_done`` must be 1 once the bridge is idle after the last sweep, and it marks the later
capture when that was accepted. The reads during the sweep are held as in ``reset_capture`` against
the capture that ``capture_done`` marks at the end. The written value differs from both values of
the capture, so a capture that took the later write shows, except for ``ADAPT_CTRL``, which can only
be written with its value from before the reset, and ``BC_DROP_COUNT``, which any write clears as the
sweep does. An accumulator is written with correction 0, which the sweep also leaves in the tile, so
the codes do not show a write that is applied after the sweep.

Twelve more rounds at each period, six for each later frame, put the fall on the edge ending cycle
L+i+4, where the ring most often sees ``tx_ready`` low between the decision and the last byte. Three
add a second tx reset 1 tx cycle after the first ends, at the sweep's end and 60 ns later. Then the
later write must hold only where the second reset surely comes before anything issued after the
first sweep can have closed its window, 8 ``ring_clk`` cycles after the sweep's end. The other three
assert a ring reset 2, 6 and 10 ring cycles after ``tx_ready`` can first rise, during the retake.
After it ``capture_done`` must read 0, and the register of a later write must hold the write or the
value after the sweep.

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Effect
   * - ``+fall_stride=N``
     - Falls every N tx cycles, 1 unless given
   * - ``+follow_steps=S1,S2``
     - The steps swept with a tx reset, 1 to 4 unless given
   * - ``+tx_periods=P1,P2``
     - The ``tx_clk`` periods in ns, the run's own period unless given
   * - ``+phases=N``
     - Phases swept at each period, 1 unless given. The pairs without a reset and the twelve further
       rounds take the first
   * - ``+pairs_only``
     - Only the pairs without a reset
   * - ``+trace_follow``
     - A line for each round with a reset

Late synchronizer resolution
----------------------------

In silicon the first flop of a two-flop synchronizer can take a change one cycle of its clock late
when the change comes close to an edge, and the simulator always takes it on the first edge. With
``+late_sync``, ``tb/late_resolution.sv`` binds a module into ``sync_2ff`` and one into
``reset_sync``. Each forces the first flop (``meta_q``) for the whole run to a model of it, which
takes its input on every rising edge but draws, on each change, whether to keep the old value for
exactly one more edge. A reset synchronizer draws only on the release, and its assertion stays
asynchronous. While the bench sets ``late_paused``, which only the handshake probes of
``reset_capture`` and ``capture_follow`` do, the six signal synchronizers take every change on its
first edge and draw nothing. Each of the eight synchronizers draws from a stream of its own, seeded
from the late seed and its instance name, so a run repeats exactly.

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Effect
   * - ``+late_sync``
     - Every change may be taken one cycle late, with a chance of one half
   * - ``+late_sync_seed=N``
     - The seed of the draws, 1 unless given

A run prints the seed in its first line (``late_sync seed N``, or ``late_sync off``), each reset
release taken late when it happens, and in its last lines the number of synchronizers bound and of
changes taken late. The binds report each late change to the bench, which holds the revised
specification for either resolution:

* A release taken late moves every count from cycle r of its domain by one cycle, all together.
  This covers the sweep and its drops, the first update applied after a held ``ADAPT_CTRL``
  write, the known codes, the ring output around a ring reset and the flush bound. The first
  frame after a ring reset goes out in the first cycle after the release as the ring has taken it.
* Bounds across the bridge are the revised ones, given for both resolutions. At 1.0 GHz the
  handshake ends within 10 ring cycles, and a modelled tx-bound frame follows another after at
  least four idle cycles, where with the delay off one idle cycle is enough. The ring sees
  ``tx_ready`` low within 3 ``tx_clk`` and 4 ``ring_clk`` cycles of ``tx_rst_n`` falling.
* Outcomes stay exact. ``ring`` sends writes one to three idle cycles behind another write to the
  same register, and each must be applied if accepted and may be refused only after some
  synchronizer has resolved late. Captures, withdrawn writes, every register after a sweep and
  every Busy that the specification makes certain are held as with the delay off.

Since revision 2.3 a ``CAPTURE`` holds ``bridge_busy`` no longer than a ``WRITE``, so the spacings
above hold behind a capture as well. ``ring`` sends a write one to four idle cycles behind a capture
of the same register, twice at each spacing. Each must be accepted with the delay off, may be refused
with it on only after a synchronizer has resolved late and with fewer than four idle cycles, and
must be applied, while ``CAPTURE_DATA`` keeps the value from before the write.

Sign-off's design check rejects any ``bind`` in the files of the design's bench, so the file is
not in ``design.json`` and sign-off never builds it into its bench, gate-level or mutant runs.
``make`` builds one binary with it for five lists of runs:

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
     - Delay
   * - ``make bench``
     - The twelve main runs of ``design.json``
     - off
   * - ``make bench-late``
     - The twelve main runs with ``+late_sync +late_sync_seed=1`` (``LATE_SYNC_SEED``)
     - on
   * - ``make bench-capture``
     - ``reset_capture`` with ``+fall_stride=6``, then ``capture_follow`` with
       ``+fall_stride=5 +follow_steps=1,4``, each with the delay off and then on. Sign-off's
       design check allows at most twelve main runs, so these runs stand outside
       ``design.json``. CI runs them, and sign-off's fault ``capture_not_retaken`` runs them
     - off, then on
   * - ``make bench-long``
     - The full sweeps, and the reset runs with more seeds, ``tx_clk`` periods and power-up
       orders
     - mostly on
   * - ``make bench-triple``
     - The three-reset rounds of ``reset_withdraw`` alone
     - off

The delay would reach no netlist even if sign-off built the file. The gate-level runs of release 2.0 (run r59)
simulate a flattened netlist, ``gatesim/synth/flat.sv`` and ``gatesim/final/flat.sv``, that holds
the single module ``txffe``, in which the eight first flops of the synchronizers are plain flops
named only in comments. The mutant runs simulate ``mutants/mutated.v``, which holds ``txffe`` and
the mutant selector and no names at all. Neither instantiates ``sync_2ff`` or ``reset_sync``, so a
bind by module name attaches to nothing there.

The file's comments give three ways in which the simulator was seen to break simpler forms of the
model: a force released after one held edge, a random stream stepped through an ``inout``
argument, and two force statements on one flop.

Power-up
--------

The four reset runs start with a power-up case instead of a plain start, in one of the two orders
that the specification allows.

* Ring reset first. The ring reset is asserted from time zero and the tx reset later, and a write
  to ``TAP_PRE1`` of lane 3 is sent from cycle r+1, while the tx reset has not yet reached the
  ring, and again on Busy until the ring surely sees ``tx_ready`` low. The start state may give
  any answer. An accepted write is in flight at the tx reset and must hold after the sweep.
* Tx reset first (``+power_tx_first``). The tx reset is asserted from time zero, and the ring
  reset starts ``+power_ring_lead`` ring cycles before the tx reset ends, so never after it. A
  lead of 0 starts it in the ring cycle in which ``tx_rst_n`` rises, and the default of the ring
  reset's length plus 20 ends it well before. A write follows in the first cycle after the ring
  reset, and another in the first ring cycle after the tx reset where the ring reset has ended
  by then, each with a ``STATUS`` read behind it. The ring has long seen ``tx_ready`` low, so
  every write must be refused with Busy.

Every readable tx register is then captured (the lane registers of every lane, ``ADAPT_CTRL``,
``BC_DROP_COUNT`` and all 256 accumulators) and must hold its reset value, so a write that the tx
half issued from stale bus fields shows. The captures are polled with ``tx_clk`` at 100 ns, where
their many tx cycles cost little, and the run then goes on at its own period.

.. list-table::
   :header-rows: 1

   * - Run
     - Order
     - ``tx_clk``
     - Ring reset
     - tx reset
     - Start state
   * - ``reset_both``
     - tx first
     - 100 ns
     - 25 cycles from ring cycle 130
     - from time zero to ring cycle 130
     - all ones
   * - ``reset_ring``
     - ring first
     - 100 ns
     - 25 cycles
     - from ring cycle r+5, after the write's first byte
     - random, seed 7
   * - ``reset_tx``
     - ring first
     - 1.0 GHz
     - 8 to 12 cycles
     - from ring cycle r+4
     - all ones
   * - ``reset_sweep``
     - tx first
     - 1.0 GHz
     - 8 to 12 cycles from ring cycle 40
     - from time zero to ring cycle 68
     - random, seed 5

At 1.0 GHz the ring sees ``tx_ready`` low about 3 ring cycles after ``tx_rst_n`` falls, sooner
than the status byte of a frame is decided, so a write sent after the tx reset has begun is always
refused. There the tx reset starts in cycle r+4, after the write's first byte and before its
status byte and last byte. ``+power_period_ns``, ``+power_ring_length`` and ``+power_tx_offset``
choose another case of the ring reset first, ``+power_tx_release`` the ring cycle in which the tx
reset ends when it comes first, and ``+no_power_case`` gives the plain start.

Runs
----

The main runs are the bench plusargs of the design description, and sign-off appends
``+period_ns`` to each. The reset runs name their own start state with the simulator's
plusargs, so that the RTL meets what the netlists meet in gate-level simulation, which adds
three random starts and all ones after them. Times are in seconds, from ``make bench`` (delay
off) and ``make bench-late`` (delay on) with the machine shared by other jobs. Up to
``reset_withdraw`` they were taken at a load of about 7 on 15 cores, where the twelve runs took
61.1 s together with the delay off and 67.0 s with it on. ``reset_capture`` was timed in runs on
commit ad1a28c at a load of about 8 on 16 cores, with a bench build beside the run with the delay
on. There the thirteen runs, ``reset_capture`` then among the main runs, took 109.4 s with the
delay off and 116.6 s with it on, of which ``reset_capture`` took 4.9 and 9.7 s. It has since
moved to ``make bench-capture``.

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
     - Start state
     - Off
     - On
   * - ``workload``
     - Sustained traffic with an update every cycle, throughput and latency figures
     - zeros
     - 1.3
     - 1.4
   * - ``fir``
     - Taps over their whole range, every table entry, saturation at both ends
     - zeros
     - 3.1
     - 4.1
   * - ``vectors``
     - The vector files through the design, and ``BC_DROP_COUNT`` held at 65,535
     - zeros
     - 6.9
     - 7.9
   * - ``feeder``
     - Precoding and pattern playback switched on and off while the lanes run
     - zeros
     - 1.8
     - 2.3
   * - ``adapt``
     - Back-to-back updates at distances 1 and 2, saturation, drops, ring accesses among updates
     - zeros
     - 3.0
     - 3.0
   * - ``ring``
     - Every command, error, runt, long frame, hop count and frame spacing, and ``REVISION``
       read and written. Writes one to four idle cycles behind a ``CAPTURE``. With the delay,
       writes one to three idle cycles behind another
     - zeros
     - 5.2
     - 6.8
   * - ``ring_slow``
     - The bridge with ``tx_clk`` at 100 ns: busy refusals and ``capture_done``
     - zeros
     - 0.9
     - 0.9
   * - ``reset_tx``
     - The power-up case at 1.0 GHz. tx reset alone at the minimum length and longer, in
       mid-traffic. An update in every cycle from the release cycle r to past the sweep, with an
       ``ADAPT_CTRL`` write held through the sweep so that updates are applied from r+262. The
       first tx-bound frame after the release
     - all ones
     - 4.3
     - 5.3
   * - ``reset_sweep``
     - The power-up case at 1.0 GHz with the tx reset first. tx reset in each ring cycle of an
       accumulator set and of a pattern write, and in every third tx cycle of a transfer, alone
       and with a ring reset just before the last byte
     - random, seed 5
     - 9.5
     - 9.9
   * - ``reset_ring``
     - The power-up case at 100 ns. Ring reset alone at the minimum length and longer, inside a
       frame, in each ring cycle of a transfer, a ``STATUS`` read or a tx-bound write in the first
       cycle after it, and the flush bound
     - random, seed 7
     - 4.4
     - 4.4
   * - ``reset_both``
     - The power-up case at 100 ns with the tx reset first and the ring reset from the cycle in
       which it ends. Both resets at the minimum length, together and each first, in
       mid-traffic, and the first access after them
     - all ones
     - 3.8
     - 3.8
   * - ``reset_withdraw``
     - A write withdrawn by a ring reset in every fifth ring cycle of its handshake and replay
       window, the next write, and a tx reset in every fourth tx cycle while it is in flight or
       none, at 100 ns (140 rounds) and at 10 ns (48 rounds). Four completed writes with a late tx
       reset at each period. At 150 ns, 80 rounds of two ring resets close together
     - zeros
     - 17.1
     - 17.3
   * - ``reset_capture``
     - A ``CAPTURE`` of each kind of tx register in turn at 1.0 GHz, with ``tx_rst_n`` falling every
       6 ns from its last byte to 110 ns after it (19 rounds, 7 in flight, 8 either way, 4 after
       the window, where revision 2.2 gave 8 and 7), and 3 rounds with a second tx reset 1, 259 and
       319 tx cycles after the first
     - zeros
     - 4.9
     - 9.7

Every run starts with a reset held from time zero. Outside the reset runs both resets are held
from time zero, and ``STATUS`` is read in the first ring cycle after the ring reset.

Runs outside the main list, in ``make bench-long`` (32 runs, the delay off where no seed is given).
The first 22 took 604 s at a load of about 7. The times of the ``reset_capture`` rows come from
runs on commit ad1a28c at a load of about 8 with a bench build beside them, where the five took
325 s and the three-reset run of ``reset_withdraw`` 11 s. The other 22 runs were not repeated on
that commit:

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
     - Time
   * - ``busy_saturate``
     - ``BUSY_COUNT`` counted to 65,535 and held there
     - 17
   * - ``reset_handshake``
     - tx reset in every tx cycle of a transfer, alone and with a ring reset, without and with
       the delay (late seed 2)
     - 20, 19
   * - ``reset_withdraw``
     - The main run's case at every ring and tx offset (2,192 rounds at 100 ns), then the same
       two-reset rounds as the main run
     - 224
   * - ``reset_withdraw``, delay on
     - Every second ring and tx offset at 100, 61.7, 37.3, 22.9, 13.7 and 10 ns (621 to 221
       rounds each, late seed 3), and every fifth tx offset at 1.0 GHz (608 rounds, late seed 4)
     - 159, 94
   * - ``reset_tx``, ``reset_sweep``, ``reset_ring``, delay on
     - The main runs at ``tx_clk`` periods of 10, 13.7, 37.3 and 100 ns after their power-up
       case, with other start states, and ``reset_sweep`` with the ring reset first at 1.0 GHz
     - 3 to 10 each
   * - ``reset_both``
     - The power-up case with the tx reset first at 1.0 GHz, 100, 37.3, 13.7 and 10 ns, leads of
       0 and of the ring reset's length plus 20, from all ones and random starts, with and
       without the delay, and with the ring reset first at 100 ns with the delay
     - about 4 each
   * - ``reset_withdraw``, ``+triple_reset``
     - Three ring resets close together at 113.7 and 126.1 ns (336 rounds, design review H6).
       Fails on release 2.0
     - 5
   * - ``reset_capture``, ``+every_kind``
     - Every register through every fall at 1.0 GHz, 1 ns apart (669 rounds)
     - 132
   * - ``reset_capture``, ``+tx_periods=4,10,13.7,37.3,100``
     - Two phases at each period but 10 ns, a fall on every tx edge (206 rounds)
     - 48
   * - ``reset_capture``, delay on
     - At 1.0 GHz every 2 ns, with second resets every 8 tx cycles (132 rounds, late seed 2), and at
       4, 13.7, 37.3 and 100 ns on every tx edge (217 rounds, late seed 3)
     - 48, 48
   * - ``reset_capture``, ``+second_stride=4``
     - Second resets every 4 tx cycles at 10 and 37.3 ns (200 rounds)
     - 49
   * - ``capture_follow``
     - Falls every 1 ns at 1.0 GHz, every step (1,948 rounds)
     - 461
   * - ``capture_follow``, ``+tx_periods=4,13.7,37.3,100``
     - Two phases at each period, steps 1 and 4, a fall on every tx edge (1,580 rounds)
     - 219
   * - ``capture_follow``, delay on
     - At 1.0 GHz every 1 ns, steps 1 and 4 (1,084 rounds, late seed 2), and at 4, 13.7, 37.3
       and 100 ns on every tx edge (976 rounds, late seed 3)
     - 255, 147

``reset_withdraw`` withdraws a write by a ring reset in each ring cycle of its handshake and
replay window, sends the next write as soon as the ring accepts it, then asserts a tx reset in
each tx cycle while that write is in flight, or none. After the sweep the first register must
hold its reset value and the second the new write. ``tx_clk`` is 100 ns unless
``+tx_period_ns`` gives another period, ``+tx_periods=100,10`` a list, and ``+all_periods``
runs 100, 61.7, 37.3, 22.9, 13.7 and 10 ns. Each period ends with four writes that the ring has seen complete, each followed by a
tx reset 20 ring cycles after the bridge is idle, and the register must then hold its reset value
after the sweep.

The two-reset rounds start with a ring reset that withdraws nothing, post the first write from
a gap after it and retry it on Busy, withdraw it by a second ring reset a gap after its last
byte, and post the next write from a third gap of 10 to 80 ring cycles after the second reset.
The third gap is needed because the tx half can issue the withdrawn write from a stale request
once it sees the second flush fall, and only a next write that is loaded while that access is
on the bus can be acknowledged with its completion. The first reset starts at a fixed distance
from a ``tx_clk`` edge, so that each gap meets the first flush and its echo at one phase. The
main run takes first gaps 0 to 9 and second gaps 1 to 13 in steps of 3, third gaps 10 to 70 in
steps of 20, and no tx reset, at 150 ns (``+double_period_ns``), because at 100 ns the
two-phase flush passed every round with these steps. ``+double_reset`` runs the full sweep at
each period instead, with ``+ring_stride`` for the first two gaps, ``+load_stride`` for the
third and ``+tx_stride`` for the tx offsets, and the checks are those of the single reset.

``+triple_reset`` runs three-reset rounds instead, at 113.7 and 126.1 ns unless ``+tx_periods``
gives others. A lead ring reset comes before the first one, which starts 6 to 1 ring cycles short
of two ``tx_clk`` cycles after the lead reset's release. The first write is posted from 0 to 6
ring cycles after the first reset, the second reset withdraws it 1 to 7 cycles after its last
byte (in steps of 2), and the next write follows 10 cycles after that, with no tx reset. Only lead
gaps near two ``tx_clk`` cycles let the tx half sample the lead flush at two edges and then miss
both later flushes, each of which ends on the echo of the one before. The next write must be
applied, and the capture of its register returns its data. On release 2.0 the tx half issues the
withdrawn access and acknowledges the next write with its completion, so that write is lost in 7 of
168 rounds at 113.7 ns and 16 of 168 at 126.1 ns, with every synchronizer resolving on its first
edge::

  accepted write after a ring reset was not applied: period 113.7 ns: lead ring reset released 18
  ring cycles before the first ring reset from ring cycle 36209; first write (TAP_PRE1 = 50)
  accepted at attempt 1 from ring cycle 36218 (0 after the reset ended); second ring reset from
  ring cycle 36230 (5 after its last byte); second write (TAP_POST1 = 42) accepted at attempt 1
  from ring cycle 36249 (10 after the reset ended), no tx reset

Revision 2.1 passes every round. With the delay on (late seeds 1 to 3) at 73.7, 86.3 and 97.1 ns
no round failed on release 2.0, because the sweep's lead gaps follow the slow-clock trace.

Other table sizes
-----------------

The design is built at 32 entries, where every value of the 5-bit entry field of a
back-channel word and of an accumulator address names an entry. The package also allows 4 and
16 entries, where the field names entries past the table too. The interface specification
(Accumulators, Ring access to accumulators and Tx registers) drops and counts an update to
such an entry, and has an access to it read zero, ignore a write and leave the update of its
cycle alone. At 32 entries no input reaches these rules, so no output of the built design can
show a change that raises the bound of the engine's compare of the entry with the table size,
for instance one that takes an update to entry ``CORR_ENTRIES`` as inside the table. Such a
change shows only in a build at 4 or 16 entries.

``make bench-sizes`` builds the bench at 4 and 16 entries from copies of the RTL package and
the bench package with the size changed (``build/bench-corr4/``, ``build/bench-corr16/``), and
runs ``entry_bound`` with seeds 1 and 2 at each size and at the built size. CI runs it. The
run:

* Sets the main tap of every lane to 34 and the others to 0, so that a correction moving
  between -1 and 0 moves every code that uses it. Entry 0 of every lane starts 1 to 100 below
  zero, so its correction is -1 and one step of 127 would make it 0. Entry ``CORR_ENTRIES``
  has the low entry bits of entry 0.
* Sends, in every lane, updates of +127 to entry ``CORR_ENTRIES``, to a random entry past the
  table and to entry 31, around and between two updates to the last entry that move its
  correction, back to back. That is 40 updates past the table at 4 and 16 entries.
* Reads back by capture: ``BC_DROP_COUNT`` risen by exactly those 40, entry 0 of every lane
  unchanged, the last entry as the model gives it, and entry ``CORR_ENTRIES`` as zero.
* Writes entry ``CORR_ENTRIES`` of one lane, which must still read zero, with entry 0
  unchanged.
* Sends an update to entry 0 in every cycle while the ring sets and then captures entry
  ``CORR_ENTRIES``, which must drop none of them, and while it sets the last entry, which must
  drop one.

Throughout, every code at ``dac_code`` and every byte at ``ring_out_data`` is checked against
the model, as in every run. At 32 entries only the parts on the last entry run.

Seen failing (run r73): with the engine taking an update to entry ``CORR_ENTRIES`` (``<=`` for
``<`` in its acceptance, the fault ``update_past_table_accepted``), ``entry_bound`` fails at 4
and at 16 entries with both seeds. The first 30 mismatches, the most that a run prints, are
codes of lane 0 at ``dac_code`` (expected 66, observed 67). With the ring side's compare changed
the same way (a probe, not a fault entry), it fails at 4 entries with both seeds on
``ring_out_data``: a capture of entry 4 of lane 0 answers ``ffffffff``, entry 0's value, where
zero is expected.
``make bench-sizes`` on the first copy fails at 4 and 16 entries and passes at 32, where the
changed compare gives the same value for every input. Sign-off's faults item plants the first of
these and runs ``make bench-size-4``.

The twelve main runs were also run once at 4 and at 16 entries, on commit 295020a's RTL and
bench, built from the same package copies by hand (run r73). ``workload``, ``fir``,
``feeder``, ``ring``, ``ring_slow``, ``reset_ring`` and ``reset_withdraw`` pass at both sizes,
and ``adapt`` at 16. These fail:

.. list-table::
   :header-rows: 1

   * - Run
     - Sizes
     - First message
   * - ``vectors``
     - 4, 16
     - ``tests/cases/fir_vectors.txt: unparsed token '0'``; the vector files are generated at 32
       entries
   * - ``adapt``
     - 4
     - ``capture of 2047 gave 00000000, expected 007ffffa``; the run sets and checks entries 7
       and 12 as entries of the table
   * - ``reset_tx``
     - 4, 16
     - at 4, ``no update from r+26 to r+111 was applied after the sweep``; at 16, ``the
       accumulators probed across the end of the sweep fit no first applied update``, then
       ``BC_DROP_COUNT is 167 after the tx reset, expected 204``
   * - ``reset_sweep``, ``reset_both``
     - 4, 16
     - ``STATUS`` read first after the power-up tx reset gives ``tx_ready`` 1, expected 0

These runs are not in any list. Their causes were not investigated beyond the messages above, so
whether any of them is a fault of the RTL at 4 or 16 entries, rather than a bench that assumes
32, is not known.

Results
-------

On revision 2.0 every main run passes from the start state in its plusargs with the delay off
and on, and each reset run also passes from zeros and from a random start
(``+verilator+rand+reset+2 +verilator+seed+11``), with the delay off and on. ``make bench-long``
passed in all its 22 runs before the three-reset rounds were added, which fail on revision 2.0
(design review H6). Sign-off's ``design`` and ``bench`` items pass at both levels.

Revision 2.3
~~~~~~~~~~~~

The bench of revision 2.3 was run on the RTL of commit 9ceac5a, with the machine shared by other jobs
at a load of about 7 to 13 on 15 cores. ``make bench`` and ``make bench-late`` ran side by side, and
``make bench-capture`` and ``make bench-triple`` alone. ``make bench-long`` ran on an earlier build,
with one bench build beside it most of the time, whose ``capture_follow`` took the spacing at 1.0 GHz
from the handshake probes as well. The probes find the idle edge at L+5 on this RTL, so that build
chose the same spacings and checks, and its ``make bench-capture`` gave the same rounds and outcomes.

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
     - Result
     - Time (s)
   * - ``make bench``
     - 12
     - 12 pass
     - 102.5
   * - ``make bench-late``
     - 12
     - 12 pass
     - 112.4
   * - ``make bench-capture``
     - 4
     - 4 pass
     - 120.0 (``capture_follow`` 49.5 and 60.5)
   * - ``make bench-triple``
     - 1
     - 1 pass
     - 8.1
   * - ``make bench-long``
     - 32
     - 32 pass
     - 2,372

In ``ring`` no write behind a capture was refused with the delay off, and 2 of 8 were refused with
late seed 1. In the full sweep at 1.0 GHz (``capture_follow +seed=2``, 1,948 rounds) the later frame
was refused in 416 rounds, ``capture_done`` marked the value after the sweep in 962 and the value from
before the reset in 932, and an accepted later write was applied in 402 rounds and cleared by the
sweep in 213.

Copies of the project with one patch of ``tests/faults/`` each were built in ``build/`` and run with
``make bench-capture``:

.. list-table::
   :header-rows: 1

   * - Patch
     - Runs failed
     - First failing line
   * - ``later_frame_refused.patch``, the ring half of revision 2.2 (commit e67157f)
     - All four. ``capture_follow`` with the delay off and on has every one of its 48 later frames
       without a reset refused. ``reset_capture`` fails too, because its probes find the bridge idle
       only at the window's close and so take the in-flight range 4 cycles too far
     - ``WRITE of 10e0 1 idle cycles behind a capture of 10e0 (TAP_PRE2) at 1.0 ns: got status 02,
       though no synchronizer resolved late``, and in ``reset_capture`` ``capture of 1020 (TAP_PRE2)
       at 1.0 ns from ring cycle 2631, tx_rst_n falling 72.6 ns after its last byte, in flight:
       CAPTURE_DATA 00000041 after the sweep, expected 00000000, the register's value then (00000041
       before)``
   * - ``later_access_under_retake.patch``, a frame loaded over the held capture
     - ``capture_follow`` with the delay off (9 of 252 rounds) and on (5 of 268). ``reset_capture``
       passes, because no frame follows its captures
     - ``WRITE of 1086 1 idle cycles behind a capture of 1086 (PB_START) at 1.0 ns from ring cycle
       10929, tx_rst_n falling 40.6 ns after the capture's last byte: capture_done 0 with the bridge
       idle after the sweep``, after the bench's model of ``STATUS`` (``ring_out_data is 09,
       expected 0d``). With the delay on, the same at 30.6 ns for ``TAP_PRE2``

On the second copy the retake issues the later write's fields, so the capture never lands. Only a
later ``WRITE`` at one idle cycle shows it, and a later ``CAPTURE`` ends with its own value after the
sweep as required, because its retake takes the place of the first capture's.

The Capture retake and Late resolution sections below record runs of revision 2.2's bench.

Capture retake
~~~~~~~~~~~~~~

The merge of the capture window into this bench was run on commit ad1a28c, whose RTL is revision
2.2 with the window in ``bridge_busy``. It passes ``make bench`` (13 of 13), ``make bench-late``
(13 of 13), the five ``reset_capture`` runs of ``make bench-long`` and ``make bench-triple``. The
other 22 runs of ``make bench-long`` were not run on it. With every synchronizer on its first edge
the ring took the capture again up to a fall inside the window's last cycles at every period, and
gave the value from before the reset from the next tx edge on. The figures below come from the two
``reset_capture`` runs with the delay off, ``+every_kind`` at 1.0 GHz (the six registers gave the
same figures) and ``+tx_periods=4,10,13.7,37.3,100``. Times are in ns from the edge that takes the
last byte, and the phase is the run's own.

.. list-table::
   :header-rows: 1

   * - ``tx_clk``
     - Phase
     - Idle edge, end of cycle
     - In flight before
     - Closed from
     - After the sweep up to
     - Before the reset from
   * - 1.0 ns
     - 0 of 1
     - L+5
     - 47
     - 90
     - 66.8
     - 67.8
   * - 4 ns
     - 0 of 2
     - L+9
     - 78
     - 130
     - 97.3
     - 101.3
   * - 4 ns
     - 1 of 2
     - L+8
     - 68
     - 120
     - 87.3
     - 91.3
   * - 10 ns
     - 0 of 1
     - L+14
     - 110
     - 180
     - 130.3
     - 140.3
   * - 13.7 ns
     - 104 of 137
     - L+18
     - 138.9
     - 220
     - 155.5
     - 169.2
   * - 13.7 ns
     - 59 of 137
     - L+18
     - 138.9
     - 220
     - 153.4
     - 167.1
   * - 37.3 ns
     - 361 of 373
     - L+42
     - 308.1
     - 460
     - 310.6
     - 347.9
   * - 37.3 ns
     - 301 of 373
     - L+42
     - 308.1
     - 460
     - 313.8
     - 351.1
   * - 100 ns
     - 5 of 10
     - L+110
     - 800
     - 1,140
     - 836.4
     - 936.4
   * - 100 ns
     - 6 of 10
     - L+109
     - 790
     - 1,130
     - 826.4
     - 926.4

At 37.3 ns the last fall that gave the value after the sweep is 2.5 and 5.7 ns past the end of the
in-flight range. With the delay on, the switch moves with the draws: at 1.0 GHz (late seed 2) the
value after the sweep came up to a fall at 86.8 ns and the value from before the reset from
68.8 ns, both inside the wider range of that run.

The same runs on fdcd626, whose ``bridge_busy`` leaves out the window, passed before the merge with
the bench of d0472b1. There a probe from L+2 was accepted at 1.0 GHz, so the edge was taken as L+4
or L+5 and the in-flight range ended at 37 ns. With the window the edge is found as L+5 and the
range ends at 47 ns. A phase names the position of L in the alignment of the two clocks that the
run reached when it changed the ``tx_clk`` period, so the rows of the two runs at the other periods
are not compared.

Revision 2.1 was built in ``build/`` from the bench of d0472b1 and a copy of the RTL in which
``bridge_ring.sv`` is that of da62986 with ``eco/bridge_flush.patch`` applied and ``REVISION``
reads 8'h21, the bench expecting 8'h21 as well. Its ``make bench`` fails ``reset_capture`` alone,
and every ``reset_capture`` run fails:

.. list-table::
   :header-rows: 1

   * - Run
     - Failing rounds
     - Where
   * - Main run
     - 8 of 22
     - Falls from 12.6 to 36.6 ns, and all three two-reset rounds. The falls at 0.6 and 6.6 ns,
       before the tx half has answered, give the value after the sweep
   * - ``+every_kind``
     - 183 of 669
     - For each register the 30 falls from 7.8 to 36.8 ns, and the three two-reset rounds.
       ``TAP_PRE2`` of lane 7 (``0x10E0``) at 14.8 and 15.8 ns is the reported case
   * - ``+tx_periods=4,10,13.7,37.3,100``
     - 58 of 204
     - 27 at 4 ns, 8 at 10 ns, 12 at 13.7 ns, 4 at 37.3 ns and 7 at 100 ns. At 37.3 ns the
       two-reset rounds pass, because their first reset comes before the tx half answers
   * - Delay on, 1.0 GHz and second resets every 8 tx cycles
     - 69 of 132
     - 13 single rounds from 8.8 ns on, and all 56 two-reset rounds
   * - Delay on, 4 to 100 ns
     - 42 of 217
     - At every period
   * - ``+second_stride=4``
     - 191 of 200
     - Every two-reset round, and 3 of the 12 single rounds

Every failing round gives two lines, for the value after the sweep and for the reads during it.
The first of the main run::

  capture of 10e6 (PB_START) at 1.0 ns from ring cycle 799, tx_rst_n falling 12.6 ns after its
  last byte, in flight: CAPTURE_DATA 00000099 after the sweep, expected 00000000, the register's
  value then (00000099 before)
  capture of 10e6 (PB_START) at 1.0 ns from ring cycle 799, tx_rst_n falling 12.6 ns after its
  last byte: STATUS from ring cycle 826 showed capture_done 1 after tx_ready 0, and CAPTURE_DATA
  then read 00000099, not the value after the sweep 00000000

Copies of the project with one patch of ``tests/faults/`` each, built from scratch and run with
the command that sign-off's faults check gives them. The table gives the runs on fdcd626 with the
bench of d0472b1:

.. list-table::
   :header-rows: 1

   * - Patch
     - Command
     - Patched
     - First failing line
   * - ``capture_not_retaken.patch``: completions land whatever ``tx_ready`` shows, and no retake
     - ``make bench``, while ``reset_capture`` was a main run (``make bench-capture`` since)
     - ``reset_capture`` fails, 8 of 22 rounds, the other 12 runs pass
     - As revision 2.1's main run above
   * - ``flush_on_old_echo.patch``: revision 2.0's flush with the retake kept
     - ``make bench-triple``
     - Fails, 7 of 168 rounds at 113.7 ns and 16 of 168 at 126.1 ns. ``make bench`` fails
       ``reset_ring`` as well, on revision 2.1's flush bound (``bridge_busy 0, expected 1 while the
       flush is on``)
     - ``accepted write after a ring reset was not applied: period 113.7 ns: lead ring reset
       released 18 ring cycles before the first ring reset from ring cycle 36209; first write
       (TAP_PRE1 = 50) accepted at attempt 1 from ring cycle 36218 (0 after the reset ended);
       second ring reset from ring cycle 36230 (5 after its last byte); second write (TAP_POST1 =
       42) accepted at attempt 1 from ring cycle 36249 (10 after the reset ended), no tx reset``
   * - ``flush_ended_in_reset.patch``, regenerated for revision 2.2's flush
     - ``make bench-late``
     - ``reset_ring`` fails, and ``make bench`` passes 13 of 13
     - ``STATUS read from ring cycle 48155, first after a ring reset inside a frame: bridge_busy 0,
       expected 1 while the flush is on (ring reset released in cycle 48154)``
   * - ``replay_window_one_cycle.patch``, line numbers only
     - ``make bench-late``
     - ``reset_sweep`` and ``reset_capture`` (2 of 29 rounds) fail, and ``make bench`` passes 13
       of 13
     - ``a set in flight at a tx reset 20 tx cycles after its last byte was lost``

The clean worktree of d0472b1 passed ``make bench``, ``make bench-late`` and ``make bench-triple``.

On commit ad1a28c, with the capture window in the RTL and in the bench, a copy with
``capture_not_retaken.patch`` fails ``make bench`` in ``reset_capture`` alone, in 9 of 22 rounds
(the six in-flight rounds from 12.6 ns on and the three two-reset rounds), and the other 12 runs
pass. Its first failing line::

  capture of 10e6 (PB_START) at 1.0 ns from ring cycle 1375, tx_rst_n falling 12.6 ns after its
  last byte, in flight: CAPTURE_DATA 00000099 after the sweep, expected 00000000, the register's
  value then (00000099 before)

``flush_on_old_echo.patch`` no longer applied to revision 2.2's ``bridge_busy``, which carries the
window, and was regenerated so that only the flush changes. Its copy fails ``make bench-triple``
in 7 of 168 rounds at 113.7 ns and 15 of 168 at 126.1 ns, first with ``accepted write after a ring
reset was not applied: period 113.7 ns: lead ring reset released 18 ring cycles before the first
ring reset from ring cycle 36243``. ``make bench`` was not run on that copy.

The checks of the reads during the sweep were seen failing on two more copies in ``build/``, which
are not kept as faults. They ran the main run with an earlier build of this bench, whose only
difference is the wording of the message for the reads behind the last pair.

.. list-table::
   :header-rows: 1

   * - Copy
     - Failing rounds
     - First failing lines
   * - The window closes 7 cycles after the idle edge, and ``bridge_busy`` leaves out the note
       of the retake
     - 13 of 22
     - ``capture of 10e6 (PB_START) at 1.0 ns from ring cycle 799, tx_rst_n falling 12.6 ns after
       its last byte: STATUS from ring cycle 826 showed the bridge idle with capture_done 0 after
       tx_ready 0``, and after the window ``capture of 1f00 (ADAPT_CTRL) at 1.0 ns from ring cycle
       2363, tx_rst_n falling 90.6 ns after its last byte, after its window closed: CAPTURE_DATA
       00000000 after the sweep, expected 00000001, the value before the reset``
   * - ``capture_done`` falls whenever the ring sees ``tx_ready`` low
     - 7 of 22, from 72.6 ns on
     - ``capture of 1020 (TAP_PRE2) at 1.0 ns from ring cycle 2001, tx_rst_n falling 72.6 ns after
       its last byte: capture_done 0 with the bridge idle after the sweep`` and ``... STATUS from
       ring cycle 2028 showed capture_done 0 and CAPTURE_DATA 00000041, after the capture had
       landed with 00000041``. The bench's model of ``STATUS`` fails the same reads

Late resolution
~~~~~~~~~~~~~~~

Two copies of the bridge, each a plausible slip, pass every main run with the delay off and fail
one with it on. The table below gives their figures on revision 2.0, and the table above those of
the patches refreshed for revision 2.2 (under Capture retake). They stand in ``tests/faults/`` and as ``[[fault]]`` entries of the top's sign-off
configuration, which runs ``make bench-late`` on a patched copy of the project. Sign-off's faults
check, run alone, passed both in 456 s, with its clean copy passing ``make bench-late`` in 70 s.

.. list-table::
   :header-rows: 1

   * - Copy
     - Delay off
     - Delay on, late seed 1
   * - The ring half ends the flush on the tx half's echo while the reset synchronizer's output
       is still low (``flush_ended_in_reset.patch``)
     - 12 of 12 pass
     - ``reset_ring`` fails: ``the tx-bound frame from ring cycle 49245, first after a ring reset
       released in cycle 49244, got status 01, expected Busy after the echo's late fall``
   * - The replay window closes on the first idle cycle of the handshake
       (``replay_window_one_cycle.patch``)
     - 12 of 12 pass
     - ``reset_sweep`` fails: ``a set in flight at a tx reset 20 tx cycles after its last byte
       was lost``

In the second copy the tx reset drops the acknowledge and ``tx_ready`` on one edge. When both
reach the ring half together, ``tx_ready`` holds the window open through the idle cycle. When
``tx_ready``'s synchronizer takes the fall one cycle later than the acknowledge's, the window
closes in that cycle, and the set that was applied just before the reset is not replayed after
the sweep.

Other copies were tried and rejected as faults for the delay: the busy flag without the
synchronized acknowledge or without the echo fails ``reset_withdraw`` with the delay off, and an
issue not blocked by the flush, an acknowledge not gated by it and mutant 9 pass with the delay on
as well as off.

Mutant 9 of sign-off's mutant check (``rtl/bridge_tx.sv``, ``!acknowledge_q`` stuck at 1 in the
clear term of ``recent_q``) cannot be caught with the delay either. The term differs only in a tx
cycle in which the request and the window have dropped and the flush has not yet been seen. Only a
ring reset drops them that way, and its flush is raised two ring cycles before them, so a late
flush reaches the tx half at most one cycle after them. In that cycle the acknowledge falls, and in
the next the flush clears the note in both copies, before anything reads it. A monitor on the RTL
found the cycle 11 times in ``reset_withdraw`` with the delay on at 100 ns (late seeds 1 and 2) and
once in a run at 37.3, 13.7 and 10 ns, never with the delay off, and each time followed by this
trace (the mutant's column follows from its clear term)::

  tx edge  request_sync window_sync flush_sync acknowledge_q recent_q (RTL)  recent_q (mutant)
  n        0            0           0          1             1               1
  n+1      0            0           1          0             1               0
  n+2      0            0           1          0             0               0

On the run list of that time the mutant passed the eight runs that use the bridge most
(``adapt``, ``ring``, ``ring_slow``, the four reset runs and ``reset_withdraw``) with the delay off
and with late seeds 1, 2 and 3.

At 1.0 GHz the first tx-bound frame after a ring reset is refused exactly when the echo's fall was
taken late. In 42 rounds of ``reset_ring`` (late seeds 1 to 6) it was accepted 13 times and refused
29 times, and 21 of the rounds had the ring reset's release taken late. In 15 of those the frame
went out in cycle r+2, counted from the cycle that first sampled ``ring_rst_n`` high, and was
refused (see below, under Not run).

The new checks were run on the RTL of each release and on changed copies in ``build/``:

.. list-table::
   :header-rows: 1

   * - Check
     - RTL
     - Outcome
   * - ``REVISION`` in ``ring``
     - Frozen RTL of release 1.1
     - Fails: ``REVISION reads 00000000, expected 00000020``
   * - Two-reset rounds of ``reset_withdraw``
     - Release 1.2 with the earlier two-phase flush
     - Fails in 8 of 80 rounds: ``accepted write after a ring reset was not applied``
   * - Two-reset rounds of ``reset_withdraw``
     - Frozen RTL of release 1.1
     - Fails in 25 of 80 rounds, as its single-reset rounds fail in 32 of 230
   * - Two-reset rounds of ``reset_withdraw``
     - Release 1.2, revision 2.0
     - Pass
   * - Flush bound in ``reset_ring``
     - Release 1.2 whose flush is set through the ring reset and one cycle after it
     - Fails: ``bridge_busy 1, expected 0 once the flush is over``, ``got status 02, expected
       Accepted``
   * - Power-up case at 100 ns, ``reset_both``
     - Frozen RTL of release 1.1
     - Passes, though the stale note is replayed (see below)
   * - Power-up case at 100 ns, ``reset_both``
     - Frozen RTL whose bus fields power up as a write of 8'h11 to ``0x10A2``
     - Fails: ``power-up: tx register 10a2 reads 00000011 after the sweep, expected 00000020``
   * - Power-up case at 1.0 GHz, ``reset_tx``
     - The same copy whose replay note also powers up set and holds until the first tx reset
     - Fails: ``power-up: tx register 10a2 reads 00000011 after the sweep, expected 00000020
       (tx_clk 1.0 ns)``
   * - Power-up case, all four reset runs
     - Revision 2.0, and release 1.2
     - Pass

In the two-phase flush's 8 failing rounds the first write is accepted 9, 14 or 17 ring cycles
after the first reset, while the tx half still sees the first flush, and the second ring reset
comes 1 to 10 ring cycles after its last byte. The next write is accepted 30 or 50 ring cycles
after the second reset (the sweep by hand with steps of 10 also fails at 20, 40 and 60) and is
never applied. This is the sequence of review row F10: the second flush ends on
the first one's echo, the tx half issues the withdrawn write from a stale request when it sees
the flush fall, and the next write is acknowledged with that completion. With the next write
loaded from the first cycle after the reset, as before, its fields are on the bus first and
every round passes. By hand, the full two-reset sweep at 150 ns without a tx reset
(``+double_reset +tx_period_ns=150 +ring_stride=3 +only_tx=-1``, 7,488 rounds, 3 minutes)
fails in 33 rounds on the two-phase flush and passes on revision 2.0.

The power-up case at 100 ns from all ones was traced on the changed copy, whose bus fields alone
differ from the frozen RTL. The tx half's replay note (``replay_q``) has no reset and powers up
set, and so does its return wait, which keeps the note from clearing while the tx domain runs
before its reset. The tx reset, asserted in ring cycle 20, reaches the tx half on the edge at
450 ns, and the note is kept through it. The write from ring cycle 26 is accepted in cycle 30,
because ``tx_ready`` still reads 1 from its start state, and its load opens the replay window,
which the tx half sees from 550 ns and which stays open through the sweep. When ``tx_ready``
rises at 27,050 ns the tx half issues a replay ahead of the request, with the bus fields that
load only when a request is issued, so they still hold their power-up value. In the frozen RTL
that value is a write of all ones to ``0xFFFF``, which no register decodes, and the run passes.
In the copy it is the write of 8'h11 to ``0x10A2``, lane 5's ``TAP_MAIN``, which the capture
shows. The write itself is issued at 27,650 ns and lands as it should. Revision 2.0 sets the
flush through the whole ring reset, which drops the note whatever the start state, and its
bridge stays busy until after the ring sees ``tx_ready`` low, so the write is refused.

On the frozen RTL of release 1.1 the full ``reset_withdraw`` of ``make bench-long`` failed as
follows, which is why the run is in the main list.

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

The end of the sweep in ``reset_tx`` is the same on revision 2.0 as on release 1.1. Updates
sampled up to the edge ending cycle r+258 are counted, and with the ``ADAPT_CTRL`` write held
through the sweep the first update applied is the one sampled on the edge ending cycle r+262.
The applied updates to lane 7 entries 30 and 31 and lane 0 entries 4 and 5 start from zero
accumulators, entries 22 to 29 of lane 7, whose updates all came earlier, stay at zero, and the
codes with the main tap at 34 show the corrections of all of them.

The checks added before revision 2.0 were each seen failing once, on a changed copy in ``build/``:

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

* Runs r58 (the working build at 29e50de) and r59 (release 2.0 at 9626f3f) ran sign-off's
  gate-level simulation, coverage and mutants on revision 2.0 with the main runs of that time.
  Every run passed on both netlists of both levels from three random starts and from all ones,
  coverage reached 100% of lines and branches at both levels, and the mutants were caught in 29 of
  30 and 19 of 20 at the top (survivors 9 and 105, the register file read enable that only the
  power run catches) and in all of them at the tile. With the main runs of this change (the tx
  reset first in ``reset_sweep`` and ``reset_both``, ``reset_withdraw`` at 100 and 10 ns), run r61
  ran sign-off's ``design``, ``bench`` and ``gatesim`` at both levels on the netlists of release
  2.0's layout (24 of 24 and 22 of 22 gate-level items passed), and CI ran coverage and mutants
  at the top (100% of lines and branches, mutant 9 the only survivor of the first draw). At the
  tile, coverage reached 100% of lines and branches and every mutant was caught, 29 of 30
  and 19 of 20 by the design's own bench without the power run.
* The delay is off in sign-off's bench, gate-level and mutant runs, for the reasons given under
  Late synchronizer resolution. Sign-off reaches it only through the faults, which run
  ``make bench-late`` on a clean and on a patched copy.
* At 1.0 GHz no start state lets the frozen RTL keep a stale replay note, because the tx half
  runs free until its reset and clears the note within a few tx cycles. The power-up case was
  therefore seen failing at 1.0 GHz only on a changed copy.
* At 100 ns the two-reset rounds on the two-phase flush passed with the main run's strides, so
  the main run takes them at 150 ns, and periods from 100 to 150 ns were not swept.
* With the tx reset first, a ring reset that ends up to 18 ring cycles before the tx reset gets no
  frame in the first ring cycle after the tx reset, because its own frames take those cycles. The
  runs use leads of 0 and of the ring reset's length plus 20, so this case was not run.
* Run r65 ran sign-off's bench, gate-level simulation (on the patched synthesis and the ECO's
  final netlist, 24 of 24), coverage (100% of lines and branches) and mutants (29 of 30 and 20
  of 20, survivor 9) on revision 2.1's patched copy, with the first form of the general flush
  bound. The committed bound was run in ``make bench-eco``, ``bench-late-eco`` and
  ``bench-long-eco`` only, until the release run. On revision 2.0's RTL ``make bench-long`` fails
  its three-reset run by design (design review H6).
* On revision 2.0 ``bridge_busy`` is not held high after a ring reset, because the
  specification gives that flush an upper bound only. Revision 2.1's bench holds it high in a
  ``STATUS`` read from cycle r + 1 at 1.0 GHz. The handshake's 10 ring cycles at 1.0 GHz are likewise checked only
  as an upper bound.
* The power-up captures read every register that a capture can read. A stale write to
  ``TAP_LOAD`` or to the pattern registers would show only through the codes, and a pattern
  word only once it is played.
* Some bounds of the specification cannot be seen at the ports, and the bench does not check
  them: ``STATUS.tx_ready`` falling two or three ring edges after the tx domain's flag, and a
  withdrawn access issued within 3 ``ring_clk`` and 3 ``tx_clk`` cycles of ``ring_rst_n``
  falling. The replay window of a write or a set is held loosely. A set must be replayed after a
  tx reset within two ring cycles of its last byte, and a write must not be replayed after a tx
  reset 20 ring cycles after the bridge is idle, while the specification's either outcome covers
  only the last 3 ``tx_clk`` and 4 ``ring_clk`` cycles of the window. ``reset_capture`` holds the
  window of a ``CAPTURE`` as closely as the ports show it.
* The flush paragraph under Bridge counts from cycle r as defined under Ring reset and frames in
  flight, but the list of sections whose counts move with a late release does not name Bridge.
  The bench moves the flush bound with the release, which the RTL meets. Read without the move,
  the RTL breaks it. In ``reset_ring`` with ``+late_sync +late_sync_seed=1``, the ring reset
  released in ring cycle 49098 was taken from cycle 49099, the echo's fall was taken late too, the
  bridge was idle from cycle r+7, and the tx-bound write from cycle r+2 was refused with Busy.
* Sign-off's help asks for all runs under 40 s together. Its bench gave no note on the twelve runs
  of that time, and ``make bench``, which runs them one after another, took about 61 s. With
  ``reset_capture`` the thirteen runs took 109 s on commit ad1a28c, and sign-off's bench was not
  run on them.
* The handshake sweep of the main list takes every third tx cycle. Every tx cycle is taken only by
  ``reset_handshake`` in ``make bench-long``.
* The tile's sign-off configuration has no faults. The delay exercises the top's bridge, which is
  bench code in the tile's configuration.
* ``reset_capture`` has not been through sign-off's bench, gate-level simulation, coverage or
  mutants, nor through ``make bench-4state``, and sign-off's faults check was not run on the two
  new faults or the refreshed ones. Each patched copy was built and run by hand with its fault's
  command. On commit ad1a28c only ``capture_not_retaken.patch`` and ``flush_on_old_echo.patch``
  were run, and ``flush_ended_in_reset.patch`` and ``replay_window_one_cycle.patch`` were not.
* With the delay on, the range in which either value is taken is widened by the late allowance of
  the handshake and does not follow the draws of each round.
* The second reset of a ``reset_capture`` round always follows a first reset that is surely in
  flight. ``capture_follow`` runs a ring reset during the retake and a tx-bound frame that waits
  behind it, in six rounds at each period.
