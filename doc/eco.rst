Functional ECO of the bridge
============================

Release 1.2 ships the top with one functional change to the register ring's bridge, made as
an ECO on the routed database of release 1.1. The tile is unchanged. The released RTL and
layout scripts stay as they are, so make still rebuilds the release 1.1 database byte for
byte, and the ECO is a scripted stage on that database.

The fault
---------

The bench run ``test=reset_withdraw`` (run r54) found two faults of the released bridge, both
only with a ``tx_clk`` period of 37.3 ns or more among those tried (22.9 ns and 13.7 ns
passed), which the specification allows:

* A write withdrawn by a ring reset was applied again after a later tx reset's sweep. The tx
  half keeps a note of its last access for a replay after a tx reset, and drops it only when
  it sees the ring half's replay window closed. At a slow ``tx_clk`` the window's gap during
  a ring reset is shorter than the tx half's synchronizer, so the note stayed and the next
  access's window enabled the replay of the withdrawn one.
* A write that the ring loaded after its reset, while the withdrawn write was still on the
  configuration bus, was acknowledged with the withdrawn write's completion, and so was never
  applied, with or without a tx reset.

The fix
-------

A ring reset now starts a flush, which runs as a four-phase handshake:

.. list-table::
   :header-rows: 1

   * - Register
     - Domain
     - Function
   * - ``u_bridge_ring.reset_q``
     - ``ring_clk``
     - The ring reset one edge earlier, without a reset of its own, so that the first cycle
       of a reset is known
   * - ``u_bridge_ring.flush_q``
     - ``ring_clk``
     - Set in the first cycle of a ring reset, cleared when the echo is seen
   * - ``u_bridge_tx.u_flush_sync``
     - ``tx_clk``
     - Two-flop synchronizer of the flush. While it reads 1, the tx half issues nothing and
       clears its replay note, and its output is the echo
   * - ``u_bridge_ring.u_flushed_sync``
     - ``ring_clk``
     - Two-flop synchronizer of the echo

``bridge_busy`` is high while the flush or the echo is, so the ring accepts no tx-bound frame
until the echo has risen and fallen again. An access is acknowledged only while the tx half's
note of it stands and no flush is seen, so an access that the ring loads while a withdrawn
one is still on the bus is issued after it. Because nothing is issued while the flush is
seen, a note taken after it always belongs to an access that the ring still holds, and
because the ring loads nothing while an echo is high, a second ring reset that ends on an
earlier echo has nothing to withdraw. At 1.0 GHz the whole handshake runs inside a ring
reset of the minimum length, so the ring side behaves as before. The patch is
``eco/bridge_flush.patch``. It also adds the short ``test=reset_withdraw`` run to the bench
list of the ECO's copy.

The ECO stage
-------------

``make gds-functional-eco-top`` copies the RTL, the testbench and ``design.json`` into
``build/eco/src``, applies the patch and synthesizes the copy with the released settings.
``eco/cone_patch.py`` then compares the patched netlist with the routed one, endpoint by
endpoint, in the three changed modules (``u_bridge_ring``, ``u_bridge_tx``, ``u_ring_node``).
An endpoint has changed when its cone reads a new register or gives another value on
4,096 random leaf vectors. Leaves are ports and the outputs of registers and macros, which
keep their names through the flow. Each changed cone is rebuilt from the patched netlist,
reusing every routed net whose vector matches (only vectors far from constant, so that rare
conditions are not matched by accident). The equivalence proofs of the result decide what
this misses.

``eco/functional_eco.tcl`` applies that to the released routed database before fill:

#. The new registers and cells are created, the changed endpoints are moved to their new
   logic, and the cells that drove only the old logic are removed back to registers, ports
   and macros.
#. A new register starts on the register whose clock leaf it shares, on the same ungated
   leaf of its own clock, and every other new cell at the mean of its connected pins.
#. Only the new cells are legalized, and the nets whose pins changed are routed again
   incrementally.
#. The repair rounds of the released ECO stage follow, with the released cells held from
   resizing so that none is legalized off its place. They buffered the 450 um run of the
   flush between the ring half at the west end and the tx half at the centre of the band.
#. Fill, rail-cut trim, checks and the final files follow as in the released final stage.

The new flops are plain flops off the scan chains, as is usual for a functional ECO. The
chains, their order and the scan ports are those of release 1.1.

Results
-------

Figures of the ECO stage and of its sign-off in run r55 (round 4, commit 899476c):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - ECO
   * - Registers added, endpoints changed
     - start
     - 6, 16
   * - Cells added by the patch, removed, released cells moved
     - start
     - 69, 46, 0
   * - Cells added in all, as sign-off's frozen check counts them with the repair buffers
     - start
     - 105
   * - Released nets routed again
     - start
     - 107
   * - Setup and hold slack, sign-off
     - +37.4 ps SS, +6.9 ps FF
     - +37.6 ps SS, +6.5 ps FF
   * - Cell area, utilization
     - 3,411.8 um2, 52.04%
     - 3,417.3 um2, 52.05%

The ECO has its own sign-off configuration, ``signoff/txffe_eco.toml``. It includes the
top's locked limits through the shared part of the top's configuration, reads the patched
copy and its netlist, adds the flush's two crossings, and holds the layout to the released
one with a frozen table: ports, pins, pin order, outline, clock tree and the placement of
every released cell, with the removed cells and the six new clock sinks listed as the
exceptions, and goals of no cell moved, at most 150 added and at most 100 removed. The
removed cells are listed by ``eco/frozen_except.py`` from the stage's own list.
``make equivalence-eco`` proves the ECO's final netlist equal to the patched RTL with
``scan_en`` held low.
