r54: ring checker, reset cases and the withdrawn write on the frozen RTL
=======================================================================

Run r54 is the testbench work on the frozen RTL of release 1.1: RTL bench runs in the
simulator from the working build (``make bench``, ``make bench-long``, single runs by hand),
and ``signoff run ... --only design,bench`` for both configurations, ``--only gatesim`` and
``--only mutants`` for the top, each in a folder of its own, at commits 4dd9dd8 to c0d1283.

The short ring answer
---------------------

The 7-byte first answer came from ``+test=reset_both +seed=1 +verilator+rand+reset+1`` at
1.0 GHz. From an all-ones start ``ring_clk`` is high before the bench drives it low, so
there is a falling edge at time zero, and the bench's ring process ran on it and sent every
byte one cycle early. The bench released ``ring_rst_n`` in cycle 8 (r = 8), and byte 0 of
the frame queued for cycle 9 went out in cycle 8:

* Cycles 2 to 11: the node's reset (``ring_reset_pipe_q[1]``) is low, so byte 0 reaches
  stage 2 in cycle 11 while the output register is still held.
* Cycle 12: byte 1 is at stage 2 after a valid byte, which is no frame start, so the node
  does not parse.
* Cycles 13 to 19: bytes 1 to 7 (01 00 01 00 00 00 00) are forwarded unchanged.

That is what the specification asks for a frame still arriving as the reset ends, so the
RTL is right and the bench was wrong. The old checker compared answers byte by byte from
the first valid byte and never held a burst to its length. The new checker, before the
bench fix, on the same run:

::

  BENCH ERROR tx=80 ring=8 the ring byte queued for cycle 9 is sent in cycle 8
  MISMATCH tx=130 ring=13 ring_out_data is 01, expected 80 under mask ff (byte 0 of the burst from ring cycle 9)
  MISMATCH tx=200 ring=20 the burst on ring_out from ring cycle 13 has 7 bytes, expected 8 from byte 0 of the frame sent from ring cycle 9

With clock edges at time zero no longer starting a bench cycle, the run passes from zeros,
all ones and a random seed. The checker also failed, as it should, on a ring node whose
``ring_out_valid`` resets to 1 (``18 valid bytes on ring_out from ring cycle 733 belong to
no frame that the bench sent``).

Reset cases and start states
----------------------------

Every reset case now stands in a main run. ``reset_ring`` resets the ring in each ring
cycle of a transfer, ``reset_sweep`` adds the tx-reset handshake sweep at every third tx
cycle, alone and after a ring reset, and every run reads ``STATUS`` in the first ring cycle
after the power-up reset. The reset runs name their start state: ``reset_tx`` and
``reset_both`` all ones, ``reset_sweep`` and ``reset_ring`` seeded random states 5 and 7.
All 11 main runs pass from zeros, all ones and a random seed (33 combinations). A second
bench fault was found: at 100 ns the bench expected ``STATUS`` to read 0 right after
power-up, before the tx reset had reached ``tx_ready`` and the acknowledge (it read 0x0B).

The end of the sweep: ``reset_tx`` sends an update in every cycle from r to r + 335. Drops
are counted up to r + 258 and the first applied update is that of r + 262, three cycles
after the ready flag, when the ``ADAPT_CTRL`` write held through the reset has landed. The
check failed on an engine whose ready flag rises one cycle early (``BC_DROP_COUNT is 257
after the tx reset, expected 332``).

The withdrawn write
-------------------

``+test=reset_withdraw`` writes TAP_PRE1, resets the ring in each ring cycle of the write's
handshake and replay window, writes TAP_POST1 as soon as the ring accepts it, and then
either resets the tx domain in each tx cycle while that write is in flight or does not.

.. list-table::
   :header-rows: 1

   * - tx_clk period
     - Rounds
     - Withdrawn write applied after the sweep
     - Next write lost, tx reset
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

First failing round at 100 ns: the first write is loaded in ring cycle 329905 and the ring
reset comes 5 cycles after its last byte. The tx half catches the request for one tx edge
and issues the write in tx cycle 32992, and its synchronizer never sees the replay window's
gap. The second write is accepted at ring cycle 329926, and the tx reset reaches the logic on
the edge ending tx cycle 32996 while the first write still waits for its return, so the
replay note is taken and the held fields are still the first write's. After the sweep the
replay applies the withdrawn write.

::

  MISMATCH tx=33300 ring=333000 withdrawn write applied after the sweep: period 100.0 ns: first write (TAP_PRE1 = 122) from ring cycle 329897, ring reset from ring cycle 329909 (5 after its last byte); second write (TAP_POST1 = 3) accepted at attempt 1 from ring cycle 329918; tx reset from tx cycle 32994 (1 after the tx cycle of its last byte, about ring cycle 329944); after the sweep TAP_PRE1 122, TAP_POST1 3

The second failure: when the first write's return wait ends, the acknowledge takes the
synchronized request, which by then is the second write's, so the second write is taken as
done without being issued, with or without a tx reset. Both are RTL faults (design review
F8 and F9), fixed by the functional ECO (run r55). The run stays outside the main list of
the released configuration and in ``make bench-long``, where it fails on the frozen RTL.

Sign-off runs and mutants
-------------------------

::

  txffe       PASS design, bench (15 of 15), RTL simulation 28.0 s
  txffe_tile  PASS design, bench (14 of 14), 34.6 s
  txffe       PASS gatesim (22 of 22), 361 s
  txffe       mutants: 29 of 30 caught, 20 of 20 control mutants caught

Mutant 9 (``!acknowledge_q`` stuck at 1 in the clear of ``u_bridge_tx.recent_q``) still
survives on the frozen RTL. With it, ``reset_withdraw`` gives the same outcome in every
round at 100 and 37.3 ns: the one tx cycle in which it keeps the note comes after a ring
reset has dropped the request and the window while the acknowledge is high, and in every
round the next write is accepted later than that cycle, where the test places its tx
resets. Coverage was not run, nor the tile's gate-level simulation and mutants.
