r63: where the bridge faults occur, usage rules and a candidate fix
===================================================================

Run r63 continues the bridge proof of run r62 on the same RTL, with ``abc pdr``. The
synchronizer models of the proof gained a setting that holds any of them to first-edge
resolution, the harness gained the usage rules as assumptions (off in the plain tasks), and
``formal/candidate_flush.patch`` is a candidate fix that ``make formal-bridge-candidate``
applies to a copy of ``rtl/``. A ratio below is the number of ``ring_clk`` cycles per
``tx_clk`` cycle (7 means 7 to 8).

Property 2 (a completion owned by an access issued after its load, design review H6) and
property 6 (no access made of power-up values, H7), with every synchronizer free to be late
and with none late:

.. list-table::
   :header-rows: 1

   * - Ratio
     - H6, late
     - H6, on time
     - H7, late
     - H7, on time
   * - 5
     - proved, 34 s
     - proved, 20 s
     - proved, 634 s
     - proved, 286 s
   * - 7
     - fails, step 636
     - proved, 23 s
     - fails, step 128
     - proved, 679 s
   * - 9
     - fails, step 235
     - fails, step 222
     - fails, step 162
     - open at frame 224 (900 s)
   * - 11
     - fails, step 965
     - fails, step 423
     - fails, step 190
     - fails, step 193
   * - 13
     - fails, step 320
     - fails, step 321
     - fails, step 224
     - fails, step 228

At 7 both faults need a late synchronizer, and a late ``u_flush_sync`` alone is not enough
for H6. From 9 on for H6 and from 11 on for H7 they need none: a ring reset's flush lasts
about 10 ``ring_clk`` cycles, so it can start and end between two ``tx_clk`` edges and end on
an old echo that the tx half never produced for it.

Usage rules, assumed together at the pins: ``ring_rst_n`` asserted again only after 12
``ring_clk`` cycles high and then 8 ``tx_clk`` cycles, and at power-up released only after 4
``tx_clk`` edges with ``tx_rst_n`` low. Under both, property 2 is proved at 7 (756 s, and 279 s
under the spacing rule alone). Every other run under the rules was stopped or timed out open:
property 2 at 9 and 13 to frames 85 and 109, property 6 at 9, 11 and 13 to frames 127 to 164
(and BMC to step 240 at 11, where the RTL fails at 190 without the rules), and all properties
at any steady ratio to frame 43 in 56 minutes. The rules restrict only when the reset pins move,
so every trace under them is a legal one. They were not searched for the smallest numbers.

The candidate fix changes ``bridge_ring.sv`` only. A new flop, which has no reset and is
cleared while the reset synchronizer's output is low, records that the echo has been seen
low since the release. The flush falls only on an echo seen that way, and while a stale echo
is high after the release the flush is held low at the port, so that the tx half lets the
echo fall. Mapped by hand it takes seven cells of one ring spare cluster (one DFFHQNx1, two
INV, a NOR2, an OAI21, an AND2 and an AOI21) and adds one ``ring_clk`` sink. On it, with no
usage rule, property 2 is proved at 7, 9 and 13 (49, 32 and 87 s), and property 6 has no
counterexample to frames 197, 268 and 257 at 9, 11 and 13 (600 s each), past the RTL's
failures at steps 162 to 224. All properties together at 9 were open at frame 195 after 22
minutes. When the echo is still high at the release, the flush takes one more echo round
trip, so at 1.0 GHz the bridge would be idle from about ``ring_clk`` cycle r + 12 instead of
r + 6 (estimated, not measured), and the specification's flush bounds would change with it.

All properties on the candidate at 1 to 2, 5 to 6 and 11 to 12 then ran for 50 minutes each
and were stopped with no counterexample, PDR having closed 4, 2 and 3 of the assertions and left
the rest open. Not run: the candidate at any steady ratio, and all its properties at 7 and 13. No property proves that a flush ends (liveness). The harness covers at most 13 to 14
``ring_clk`` cycles per ``tx_clk`` cycle, so ``tx_clk`` below about 7 MHz is not covered, and
``tx_clk`` faster than ``ring_clk`` only through the tasks with any ratio, which did not close.
