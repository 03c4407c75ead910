r62: the bridge proved with every synchronizer free to resolve late
===================================================================

Run r62 is the first run of ``make formal-bridge`` (``formal/bridge.sby``) on the frozen RTL of
revision 2.0 (0a3d84f, unchanged since), with SymbiYosys and ``abc pdr``. The harness holds
``bridge_ring``, ``bridge_tx`` and one configuration bus stage, drives the ring half as the
ring node does, gives every accepted access a tag in its data, and models one lane register
and a sweep of free length. Each ``sync_2ff`` and both reset synchronizers are replaced, in
this proof only, by a model whose first flop may take a change on the edge after the one
that samples it, never later. One proof step holds an edge of ``tx_clk``, of ``ring_clk`` or
of both. With ``STEADY=1`` the clocks keep fixed frequencies (of any ratio), and
``TX_PERIOD`` fixes the number of ``ring_clk`` edges per ``tx_clk`` edge. Both resets are
asserted at power-up and held for their minimum lengths.

Two properties fail on the RTL with clocks of fixed frequency and ``tx_clk`` slower than
about 13 MHz, which the specification allows.

* ``owner_slow`` (7 to 8 ``ring_clk`` cycles per ``tx_clk`` cycle) fails
  ``completion_follows_issue`` at step 190 in 22 s. After three ring resets at the minimum
  length, a later write W is completed by the acknowledge of a withdrawn access X and is
  never applied. The ring half ended the second flush on the echo of the first, which was
  still high, and then ended the third on the echo of the second. ``u_bridge_tx.u_flush_sync``
  resolved late at two ``tx_clk`` edges, so the tx half never saw the third flush, kept its
  note of X, issued X inside the withdrawal bound, and acknowledged X while the ring waited
  for W. A ``CAPTURE`` as W would return X's data. The same failure came at step 182 with
  steady clocks of any ratio (12 minutes). At 3 to 4 cycles per ``tx_clk`` cycle the property
  is proved.
* ``ghost_slow`` (11 to 12 cycles) fails ``issued_access_was_loaded`` at step 189 in about
  2 minutes. At power-up the only ``tx_clk`` edge inside the flush resolved late, and the flush
  ended on the power-up value of the echo, so the tx half never saw it. Before the tx reset
  had passed its pipeline, the tx half issued a request made of power-up values, the tx reset
  turned that note into a replay, and after the first sweep the bridge applied the power-up
  bus fields (address 0x0000, data 0x1000_0000) while the ring waited for its own access. At
  1 to 2 cycles per ``tx_clk`` cycle the property is proved.

Both faults have one cause: the ring half ends a flush on the first edge that sees the echo,
and an echo that is still high from an earlier flush, or from power-up, ends the next flush
before the tx half has taken it. The RTL's note that the ring loads nothing while an echo is
high does not hold either, because ``load`` is not gated by the synchronized echo. These are
faults of revision 2.0's RTL. Design review rows H6 and H7 carry them.

With clocks that may stop or change frequency (``BRIDGE_CLOCKS=free``), properties 1 to 4
fail within about a minute, each on a pause of ``tx_clk`` of about eight ``ring_clk`` cycles,
in which a withdrawn request's fall resolves late at the edge where the flush's fall resolves
on time.

.. list-table::
   :header-rows: 1

   * - Property set
     - Clocks free
     - Steady, any ratio
     - Fixed ratio (``ring_clk`` cycles per ``tx_clk`` cycle)
   * - 1, applied exactly once
     - fails, step 73
     - no counterexample to frame 43 (20 min)
     - 1 to 2: none to frame 54 (15 min)
   * - 2, completion owned by an access issued after its load
     - fails, step 50
     - fails, step 182
     - 3 to 4: proved; 7 to 8: fails, step 190
   * - 3, withdrawn access within its bound and never after a later sweep
     - fails, step 40 (earlier form)
     - none to frame 37 (earlier form)
     - 1 to 2: proved (4 min)
   * - 4, capture data
     - fails, step 52
     - stopped near frame 28 (5 min)
     - 1 to 2: proved (4 min)
   * - 5, replay after a tx reset
     - none to frame 44 (6 min)
     - not run
     - not run
   * - 6, no access made of power-up values
     - not run
     - stopped at frame 24
     - 1 to 2: proved (3 min); 11 to 12: fails, step 189

Each property was seen failing on a bad copy of ``bridge_tx.sv``: the request issued without
``~acknowledge_q`` (property 1), the flush not clearing ``replay_q`` (3 and 6), the return
captured one edge early (4), and ``replay_q`` taking no note (5). Property 2 fails on the RTL
itself. Mutant 9 of sign-off's draw, together with the acknowledge not gated by the flush, was
not caught: property 2 is proved on that copy at ratios 1 to 2, 3 to 4 and 5 to 6.

Not checked in this run: ``tx_clk`` faster than ``ring_clk`` at a fixed ratio (1.0 GHz is 10
to 11 ``tx_clk`` cycles per ``ring_clk`` cycle), k-induction, and a sweep as long as the real
one (the harness's sweep lasts at least 4 ``ring_clk`` and 3 ``tx_clk`` edges). The two
failures were not replayed in the simulator. The harness has one address and at most 14
accesses per trace.
