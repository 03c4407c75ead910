Metal-only ECO of revision 2.1
==============================

Revision 2.1 is release 2.0's layout with one change to the flush of the register ring's
bridge, made in metal on the top's final database. The tile, every cell's master, place and
orientation, the fill, the clock tree and every layer from V5 up are those of release 2.0. The
released RTL and layout scripts stay as they are, so make still rebuilds release 2.0's
databases byte for byte, and the ECO is a scripted stage on them.

The faults
----------

A proof of the bridge with every synchronizer free to resolve one destination cycle late (run
r62) found two faults of release 2.0, both at a ``tx_clk`` slower than ``ring_clk``, which the
specification allows for bring-up (design review H6 and H7):

* Three ring resets of the minimum length close together, with ``tx_clk`` at 7 or more
  ``ring_clk`` cycles a period. The ring half ended each flush on the first edge that saw the
  echo high, and the echo of the previous flush was still high, so the third flush ended before
  any ``tx_clk`` edge had sampled it. The tx half kept its note of the withdrawn write, issued
  it, and acknowledged the next write with it, which was lost.
* Power-up with ``tx_clk`` at 11 or more ``ring_clk`` cycles a period. The flush ended on the
  echo's power-up value, the tx half never saw it, and a request made of power-up values was
  replayed after the first sweep.

Both come from a flush that ends on an echo produced before the flush began.

The fix
-------

A flush now ends only on an echo that the ring half has seen low since the reset
synchronizer's output rose. One register is added in the ring half:

.. list-table::
   :header-rows: 1

   * - Register
     - Domain
     - Function
   * - ``u_bridge_ring.echo_low_q``
     - ``ring_clk``
     - The echo has been seen low since the release. Cleared while the reset synchronizer's
       output is low, with no reset of its own
   * - ``u_bridge_ring.flush_q``
     - ``ring_clk``
     - Set while the reset synchronizer's output is low. After the release it falls on a high
       echo, and rises again on a low echo while ``echo_low_q`` is still clear

When the echo is high at the release, ``flush_q`` therefore falls, the tx half lets the echo
fall, ``flush_q`` rises again and the flush ends on the next echo. That takes one more echo
round trip, and the tx half is certain to have seen a flush that no earlier reset raised.
``bridge_busy`` also holds while ``echo_low_q`` is clear, so the bridge stays busy through the
cycle between the echo's fall and the second rise of ``flush_q``. The flush port is still the
register ``flush_q``, so the crossing keeps one register into each synchronizer. The RTL
change is ``eco/bridge_flush.patch``, and ``eco/revision.patch`` sets ``REVISION`` to
``8'h21``.

Cells of the change
-------------------

The fix takes six cells of the ring spare cluster ``ring_0`` beside the bridge's ring half, and
bit 0 of ``REVISION`` moves to the tie cell beside it. The note's flop holds the note itself,
as the RTL's register does. Names are those of release 2.0's final netlist.

.. list-table::
   :header-rows: 1

   * - Cell
     - Function
     - Connections
   * - ``spare_ring_0_dffhqnx1_0`` (``DFFHQNx1``)
     - ``echo_low_q``
     - CLK on ``clknet_leaf_2_ring_clk`` as placed (the leaf of ``flush_q``), D from the AOI21,
       QN is the note's complement
   * - ``spare_ring_0_invx1_0``
     - The echo, from its synchronizer's QN (``_03674_``)
     - Y to the AOI21
   * - ``spare_ring_0_aoi21xp5_0``
     - Next state of the note, ``~((echo & ~note) | ~reset_sync_n)``
     - A1 the echo, A2 the note's complement, B the reset synchronizer's inverted output
       (``net10148``)
   * - ``spare_ring_0_or2x2_0``
     - ``flush_q | ~note``, in place of ``flush_q`` at the AO21 of its next state (``_25022_``)
     - A ``flush_q`` (``_14752_``), B the note's complement
   * - ``spare_ring_0_invx1_1``
     - The note, from the flop's QN
     - Y to the AND2
   * - ``spare_ring_0_and2x2_0``
     - The bridge's idle term and the note, in place of the idle term at its four loads
     - A ``_13782_``, B the note, Y to ``_24060_``, ``_24071_``, ``_25013_``, ``_24152_``
   * - ``spare_revision_0_tiehi``
     - Bit 0 of ``REVISION``, now 1
     - H drives ``_13864_``. The released ``TIELOx1`` of bit 0 is left with its output open

The new flop is not on a scan chain, as no spare flop is.

The ECO stage
-------------

``make metal-eco-top`` reads release 2.0's final database (``build/pnr/txffe/final.odb``),
moves the 23 pins that the table above lists, and stops if any pin is not on the net that
release 2.0 gives it, so the script applies to that database alone. It then stops if any cell
is new, removed, moved or of another master, routes the changed nets again with the released
router settings, checks antennas and the supply grid, extracts the layout and times it at the
three corners. The used spares leave the spare table, which the stage writes as
``build/eco/txffe/place.spares.tsv``, and every remaining spare is checked as in the released
final stage. ``make spare-table-eco`` writes ``doc/spare_cells_2_1.csv``, the clusters of
revision 2.1.

``make gds-metal-eco-top`` streams the GDS as the released top's, and ``make equivalence-eco``
proves the ECO's final netlist equal to the patched RTL, with ``scan_en`` held low. The ECO's
sign-off configuration is ``signoff/txffe_eco.toml``. It reads the patched copy of the RTL and
the testbench (``make eco-source`` builds it in ``build/eco/src``), the synthesis of the
patched RTL for its equivalence check, and the ECO's DEF and GDS, with the same locked limits
as the released top.

Testbench
---------

The bench runs on the patched copy with ``eco/tb_bounds.patch`` applied after the two RTL
patches. It changes only the bounds of the flush after a ring reset, because the fix makes the
flush longer where the echo is still high at the release, which is the usual case at 1.0 GHz.
Which accesses are applied, the withdrawn access, capture data and the Busy answers that the
specification makes certain stay exact.

We counted the bounds from the RTL with every synchronizer free to resolve one cycle late, as
for release 2.0. With the echo high at the release, ``flush_q`` falls, the echo falls,
``flush_q`` rises, the echo rises, ``flush_q`` falls and the echo falls, so the flush crosses to
the tx half and back three times after cycle r + 1 where release 2.0 needed two. A crossing
takes at most 4 ``tx_clk`` and 4 ``ring_clk`` cycles, and each change of ``flush_q`` one more
``ring_clk`` edge. At 1.0 GHz the tx half turns the echo within one ``ring_clk`` cycle, and the
ring half sees each change 3 cycles after it, or 4 when its synchronizer resolves late. With an
echo that is low at the release the flush makes one crossing fewer and ends sooner.

.. list-table::
   :header-rows: 1

   * - Bound after a ring reset
     - Release 2.0
     - Revision 2.1
   * - Bridge idle, any ``tx_clk``
     - 8 ``tx_clk`` and 10 ``ring_clk`` cycles after the end of cycle r + 1
     - 12 ``tx_clk`` and 15 ``ring_clk`` cycles after the end of cycle r + 1
   * - Bridge idle at 1.0 GHz
     - from cycle r + 6
     - from cycle r + 14
   * - Bridge busy at 1.0 GHz
     - not held
     - up to cycle r + 10 at least
   * - Tx-bound write from cycle r + 1 at 1.0 GHz
     - Accepted, or Busy where the echo's fall resolved late
     - Busy
   * - The same write again from cycle r + 10 at 1.0 GHz
     - not sent
     - Accepted, decided in cycle r + 14

In ``reset_ring`` at 1.0 GHz a ``STATUS`` read from cycle r + 1, which the node takes in cycle
r + 7, must therefore show ``bridge_busy`` 1, and the first tx-bound write of a transfer round
is sent again from cycle r + 10 and must be accepted. The interface specification still gives
release 2.0's figures. The ones above are counted, not proved.

The three-reset rounds of ``reset_withdraw`` (``+triple_reset``, in ``make bench-long``) hold
the case of design review H6 at 113.7 and 126.1 ns. A lead ring reset is followed by a first
reset about two ``tx_clk`` cycles after its release, a write accepted just after that, a second
reset that withdraws it and a next write, and the next write must be applied and captured with
its own data. On release 2.0, 7 of 168 rounds at 113.7 ns and 16 of 168 at 126.1 ns lose the
next write with every synchronizer resolving on its first edge, and revision 2.1 passes them
all. ``tests/faults/eco_unfixed.patch`` takes the patched copy's bridge back to release 2.0's
flush and fails the run again.

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
     - Result
     - Time
   * - ``make bench-eco``
     - 12
     - pass
     - 60.0 s
   * - ``make bench-late-eco``
     - 12
     - pass
     - 89.7 s
   * - ``make bench-long-eco``
     - 23
     - pass
     - 630.5 s

The times were taken with other jobs on the machine. A first form of the patch failed
``reset_ring`` at 37.3 ns in ``make bench-long-eco``, because a ``STATUS`` read after a ring reset
alone expected ``bridge_busy`` 0 before the longer flush was over, so that read now waits for the
bound.

Sign-off's ``lock``, ``design``, ``bench``, ``coverage`` and ``mutants`` checks of
``signoff/txffe_eco.toml`` pass on the patched copy, with the first form of the patch and again
with the committed one. Coverage is 100% of lines and branches. The mutants were caught in 29 of 30 and 20 of 20, and the survivor is mutant 9
(``!acknowledge_q`` stuck at 1 in the clear term of ``u_bridge_tx.recent_q``), which release
2.0 leaves too (testbench notes, Late resolution). No mutant of the draw falls in the new logic
of the ring half.

The power-up case of H7 was not reproduced in the bench. A replayed access made of power-up
values is a ``CAPTURE`` unless the tx half issues it before the ring reset has cleared the held
write flag, and a write shows only where its random address decodes to a readable register.
