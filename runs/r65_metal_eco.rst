r65: metal-only ECO of revision 2.1
===================================

Run r65 is ``make gds-metal-eco-top`` and ``make equivalence-eco`` on the working build, whose
release 2.0 databases are byte-equal to run r59's, and a full sign-off of
``signoff/txffe_eco.toml`` with ``-j 4 --record`` (43 minutes), which wrote the ECO's rows of
``runs/signoff.csv``. The change is described in the ECO notes (``doc/eco.rst``).

Rounds
------

.. list-table::
   :header-rows: 1

   * - Round
     - Change
     - Result
   * - 1
     - four spares (flop storing the note's complement, OAI21, NAND2, AND2) and the tie swap
     - routed clean in 22 s, slack unchanged; ``make equivalence-eco`` INCONCLUSIVE (exit 2)
   * - 2
     - six spares, the flop holding the note itself (two inverters, AOI21, OR2, AND2)
     - routed clean in 23 s, slack unchanged; still INCONCLUSIVE, with the released or the
       patched synthesis as guidance
   * - 3
     - same layout; the proof reads a copy with the note's flop named as its register
     - EQUIVALENT in 5 s; NOT-EQUIVALENT on a copy with the AND2's note input inverted

The first two proofs ended undecided with every spare flop listed as a register without a
partner, the note's flop among them, so the search paired nothing beyond it. Register names
guide the pairing, and a spare keeps its spare's name in the layout, so the proof now reads
a copy of the final netlist in which ``spare_ring_0_dffhqnx1_0`` bears the name
``u_bridge_ring.echo_low_q$_DFF_P_`` (``eco/register_names.txt``). Nothing in the layout is
renamed.

The ECO stage
-------------

::

  eco: 23 pins moved, 7 spare cells used: spare_ring_0_dffhqnx1_0, spare_ring_0_invx1_0,
       spare_ring_0_aoi21xp5_0, spare_ring_0_or2x2_0, spare_ring_0_invx1_1,
       spare_ring_0_and2x2_0, spare_revision_0_tiehi
  eco: 6 released nets routed again, 0 router violations

The 12 nets whose wiring changed (6 new, 6 released) lie on M1 to M5 with vias V1 to V4,
within x = 55 to 80 um and y = 52 to 76 um, read by comparing the two final DEFs net by net.

Sign-off
--------

::

  PASS  frozen       16 of 16 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  bench        16 of 16 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  PASS  faults       1 of 1 items passed
  PASS  drc          3 of 3 items passed
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS txffe_eco: 31 passed; not applicable: antenna, rebuilt, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (r59)
     - Revision 2.1 (r65)
   * - Setup slack at SS, hold slack at FF
     - +19.2 ps, +4.6 ps
     - +19.2 ps, +4.6 ps
   * - Cells placed, cell area
     - 25,755, 3,428.1 um2
     - 25,755, 3,428.1 um2
   * - Wire length
     - not compared
     - 245,766 um
   * - Static IR drop
     - 1.25%
     - 1.25%
   * - Power at TT, sign-off
     - 118.7 mW
     - 118.7 mW
   * - Frozen figures: cells added, removed, resized, moved; nets rerouted
     - start
     - 1, 1, 0, 0; 12
   * - Coverage, mutants
     - 100%, 29 of 30 and 20 of 20
     - 100%, 96.7% and 100%

The frozen check counts the revision swap as one cell added and one removed, because the spare
tie had no connection before and the released tie has none after. Its placement, base-layer
and clock-tree items find no change, and its layers item finds every wire and via from V5 up
unchanged. The fault ``eco_unfixed`` takes the patched copy's bridge back to release 2.0's
flush in a source copy of its own and fails the three-reset rounds of the bench.

This run's bench used the first form of the general flush bound (12 ``tx_clk`` and 15
``ring_clk`` cycles after cycle r + 1). The committed bench checks the bound that run r64
proves (18 ``ring_clk`` and then 10 ``tx_clk`` cycles), and with it ``make bench-eco``,
``bench-late-eco`` and ``bench-long-eco`` passed 12, 12 and 23 runs. Not run here: the
ECO's power corners and hand-off, which the release run makes.
