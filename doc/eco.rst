Metal-only ECO of revision 2.1
==============================

Revision 2.1 is release 2.0's layout with one change to the flush of the register ring's
bridge, made in metal on the top's final database. The tile, every cell's master, place and
orientation, the fill, the clock tree and every layer from V5 up are those of release 2.0. It
fixes design review H6 and H7: a flush ends only on an echo that the ring half has seen low
since the reset synchronizer's output rose (Interface specification, Bridge, which also gives
the flush's bound).

Revision 2.2 carries the same fix in its RTL (``u_bridge_ring.echo_low_q``) and is laid out
anew, so the ECO is no longer part of the build. Its files stay in ``eco/``: the RTL patches
(``bridge_flush.patch``, ``revision.patch``), the bench's flush bounds for a patched copy
(``tb_bounds.patch``), the ECO stage (``metal_eco.tcl``), its make targets (``eco.mk``), its
sign-off configurations (``eco/signoff``) and the fault that takes the patched bridge back to
release 2.0's flush (``eco/faults/eco_unfixed.patch``). They run at commit 4c55672 (v2.1),
where the Makefile includes ``eco/eco.mk`` and the configurations and the fault stand under
``signoff/`` and ``tests/faults/``.

The ECO stage
-------------

``make metal-eco-top`` reads release 2.0's final database, moves the 23 pins that the table
below lists, and stops if any pin is not on the net that release 2.0 gives it, so the script
applies to that database alone. It then stops if any cell is new, removed, moved or of another
master, routes the changed nets again with the released router settings, checks antennas and
the supply grid, extracts the layout and times it at the three corners. The used spares leave
the spare table, and ``make spare-table-eco`` writes ``doc/spare_cells_2_1.csv``, the spare
clusters of revision 2.1. ``make equivalence-eco`` proves the ECO's final netlist equal to the
patched RTL, with ``scan_en`` held low.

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
