Integration notes
=================

``txffe`` equalizes one group of eight transmit lanes. The retimer places four copies along
the serializer, one for each group of eight lanes, and chains their register rings from the
east edge of one block to the west edge of the next, so the four blocks chain west to east.
The ports and registers are specified in the Interface specification.

Placement and pins
------------------

The block is 759.888 x 95.310 um, 8.0 to 1. Its south edge faces the serializer, which abuts
it, and the eight lane tiles stand in one row along that edge. The width is set by the row of
tiles. The height follows the counted cell area (Floorplan and placement, Top), so it can
move with the netlist.

Every signal pin is a shape 0.024 um wide and 0.288 um deep that meets the edge, on M5 on the north and south edges
and on M4 on the west and east edges. Positions below are pin centers, from the lower left
corner of the block.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge, layer
     - Position (um)
   * - ``dac_code``
     - south, M5
     - y = 0.144, x as given under DAC pin order below
   * - ``lane_data[64k+j]``
     - north, M5
     - x = 3.372 + 95.472 k + 1.344 j, over ``sym_in[j]`` of tile k
   * - ``bc_valid``, ``bc_data[0]`` to ``bc_data[15]``, ``scan_en``
     - north, M5
     - x = 379.932 to 383.196 in that order, 0.192 apart
   * - ``scan_in``, ``scan_out`` 0 to 31
     - north, M5
     - over the scan pins of their tile (bits 4k to 4k+3 over tile k)
   * - ``scan_in``, ``scan_out`` 32, 33, 34
     - north, M5
     - about x = 128.0, 379.6 and 631.9
   * - ``scan_in[35]``, ``scan_out[35]``
     - north, M5
     - about x = 41.0, over the ring node
   * - ``tx_clk``
     - west, M4
     - y = 1.356, one row above the core's bottom edge
   * - ``tx_rst_n``
     - west, M4
     - y = 41.532, just above the tiles
   * - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data[0]`` to ``[7]``
     - west, M4
     - y = 50.076 to 51.996 in that order, 0.192 apart
   * - ``ring_out_valid``, ``ring_out_data[0]`` to ``[7]``
     - east, M4
     - y = 50.076 to 51.612 in that order, 0.192 apart
   * - ``VDD``, ``VSS``
     - M9 straps
     - see Power

The ring pins of neighbouring blocks stand at the same height but not one for one
(``ring_out_valid`` at 50.076 um, the next block's ``ring_in_valid`` at 50.460 um), so the
chip routes each hop.

Keep-outs
~~~~~~~~~

The abstract is written with every layer that the block draws on closed over its whole
outline. Each of M1 to M9 and the six threshold-voltage implant layers (LVTN, LVTP, RVTN,
RVTP, SLVTN, SLVTP) is one obstruction from (0, 0) to the upper right corner, no via layer is
listed, and the pins are the only openings. M8 and M9 are closed too, because the block's own
supply mesh covers them. The chip therefore crosses the block on no metal layer, routes its
wires around it, and reaches the supply through the M9 pin straps from above. Note that a
tile's abstract closes M1 to M6 the same way, which is why the top crosses its tiles on M7
only.

Layers
~~~~~~

.. list-table::
   :header-rows: 1

   * - Use
     - Layers
   * - Signal routing at the top
     - M2 to M7, M7 alone over the tiles
   * - Signal routing inside a tile
     - M1 to M6
   * - Clock routing
     - M4 to M7, with the trunk and the H-tree on M6 and M7 at 0.16 um
   * - Signal pins
     - M5 on the north and south edges, M4 on the west and east edges
   * - Power grid
     - M1 rails, M7 straps, M8 and M9 mesh, and M5 to M7 straps over each SRAM
   * - Supply pins
     - M9

DAC pin order toward the serializer
-----------------------------------

``doc/dac_pin_order.csv`` lists the 2,048 ``dac_code`` pins from west to east, one a row, as
the top's final DEF places them. ``make pin-order`` writes it again from
``build/pnr/txffe/final.def``, and its first line says that it is generated.

.. list-table::
   :header-rows: 1

   * - Column
     - Meaning
   * - ``port``
     - Port name, for example ``dac_code[1234]``
   * - ``index``
     - Bit of the ``dac_code`` bus
   * - ``tile``, ``symbol``, ``bit``
     - Lane tile k, symbol s within the tile, and bit b within the eight-bit code
   * - ``x_um``, ``y_um``
     - Center of the pin shape in um, from the lower left corner of the block
   * - ``layer``
     - Pin layer

The order follows the packing of the RTL and of the Interface specification (DAC pins and
order). The port index is 256 k + 8 s + b, and the pin stands at
x = 2.844 + 95.472 k + 2.688 s + 0.336 b um.

.. list-table::
   :header-rows: 1

   * - Field
     - Index bits
     - Values
     - West to east
     - Pitch (um)
   * - tile k
     - 10:8
     - 0 to 7, lane k
     - tile 0 first
     - 95.472
   * - symbol s
     - 7:3
     - 0 to 31, symbol 0 the earliest in time
     - symbol 0 first within its tile
     - 2.688
   * - bit b
     - 2:0
     - 0 to 7, bit 0 the least significant
     - bit 0 first within its symbol
     - 0.336

The gap between the last pin of one tile and the first of the next is 9.792 um. Every row of
the committed file was checked against this rule. The generator stops without writing when a
pin is missing, listed twice, placed off the south edge or out of this order.

Each code is offset binary (128 at midscale) and reads 128 while the tiles are in reset. Each
pin is driven by a delay cell of its own, which stands in a strip of four rows straight above
it and is kept from repair, so no pin of a symbol gets an extra stage.

Clocking
--------

``tx_clk``
~~~~~~~~~~

``tx_clk`` is 1.0 GHz and enters at the southwest corner, beside the transmit PLL. The pin
stands on the west edge one row above the core's bottom edge, with the root buffer beside it.
The trunk rises on M7 over the west tile to the channel above the tiles and runs east to the
middle. An H-tree in the channel then joins the lanes in pairs down to one leaf buffer over
each tile's clock pin. Each leaf also clocks its lane's registers in the band, balanced to
the tile's own insertion, so that every flop of the block lands in one window.

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion, ``tx_clk`` pin to every flop of both levels, least and most (ps)
     - Skew (ps)
   * - SS
     - 514.5, 556.4
     - 41.9
   * - FF
     - 356.0, 392.3
     - 36.3

The figures are flat timing of run r72 (``make check-clock-tree-top``). TT is not checked.

The specification's limits are 595 ps of insertion at SS and 100 ps of skew across the tiles
and the top.

Port budgets
~~~~~~~~~~~~

Every port budget counts from the mean arrival of its clock at the block's registers, as
sign-off times them (Timing constraints, Top port budgets), and not from the edge at the
clock pin. Every minimum is 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget (ps)
     - Assumed at the pin
   * - ``lane_data``
     - ``tx_clk``
     - input delay 500
     - driven by ``BUFx2_ASAP7_75t_R``
   * - ``bc_valid``, ``bc_data``
     - ``tx_clk``
     - input delay 450
     - driven by ``BUFx2_ASAP7_75t_R``
   * - ``dac_code``
     - ``tx_clk``
     - output delay 350
     - 5 fF
   * - ``ring_in_valid``, ``ring_in_data``
     - ``ring_clk``
     - input delay 4000
     - driven by ``BUFx2_ASAP7_75t_R``
   * - ``ring_out_valid``, ``ring_out_data``
     - ``ring_clk``
     - output delay 4000
     - 10 fF
   * - ``tx_clk``, ``ring_clk``
     -
     -
     - driven by ``BUFx4_ASAP7_75t_R``

At SS the codes therefore settle at least 350 ps before the next mean arrival, with the 30 ps
setup uncertainty on top, and at FF they do not change before the mean arrival plus the 8 ps
hold uncertainty. The serializer must sample ``dac_code`` on a clock aligned to that
mean arrival, not to the edge at the ``tx_clk`` pin. Its setup time and any lead of its clock
over the mean arrival must fit in the 350 ps. Any lag of its clock behind the mean arrival,
plus its hold time, must fit in the hold slack that sign-off reports at the DAC ports at FF,
because the minimum of 0 leaves nothing beyond it.

The timing views are written from the routed and extracted layout with propagated clocks and
an ideal drive at the clock ports, so the chip adds the delay of its own clock driver.

``ring_clk``
~~~~~~~~~~~~

``ring_clk`` is 100 MHz and asynchronous to ``tx_clk``. It enters on the west edge beside the
ring node, which has a small tree of its own at the west end, and it is not passed on. Each
block takes ``ring_clk`` from the chip at its own west pin. The ring's inputs enter on the
west edge and its outputs leave on the east edge, and because the ring node sits at the west
end, ``ring_out_*`` runs the length of the block inside it.

The two 4 ns budgets leave each block 6 ns of the 10 ns period, so a hop from one block's
ring outputs to the next block's ring inputs is not closed by the budgets alone. The chip must
time each hop with the blocks' timing views and the ``ring_clk`` skew between the two blocks.

The crossings between ``ring_clk`` and ``tx_clk`` lie inside the block (one bridge with
two-flop synchronizers), so the chip needs no relation between the two clocks. In scan shift
both clocks run at 100 MHz.

Resets
------

``tx_rst_n`` and ``ring_rst_n`` are active low. Each is asserted asynchronously into a
two-flop synchronizer, and its release is synchronized to its own clock. The rest of the
logic resets synchronously behind two more flops, and the tiles of the tx domain behind two
further stages.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length, with the clock running
     - Domain
   * - ``tx_rst_n``
     - 8 ``tx_clk`` cycles
     - lane feeders, tiles, adaptation engine, the bridge's tx half
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles
     - ring node, the bridge's ring half, the ring registers

``tx_clk`` must keep its frequency from the assertion of ``ring_rst_n`` until
``STATUS.bridge_busy`` reads 0 after its release (Interface specification, Clocks and resets). At power-up both resets must be asserted, in either order, and ``ring_rst_n`` must fall no
later than ``tx_rst_n`` rises. After that any tx-bound frame has its usual outcome, whatever
state the registers powered up in. Either reset can also be asserted alone, and the other
domain keeps running.

A ``tx_rst_n`` alone does the following:

* It returns the tx registers to their reset values (``pre2``, ``pre1``, ``main`` and
  ``post1`` to 0, 0, 32 and 0, and ``LANE_CTRL``, ``PB_START``, ``PB_END``, ``ADAPT_CTRL`` and
  ``BC_DROP_COUNT`` to 0).
* ``dac_code`` reads 128 while the tiles are in reset. The datapath keeps moving, and the
  pattern memories keep their contents.
* After the release the engine writes zero to every accumulator and every tile table entry,
  one entry a cycle, 256 cycles in all. ``tx_ready`` is low until this sweep ends.
* The ring keeps running. Ring registers can be read, ``STATUS.tx_reset_seen`` is set, and
  tx-bound frames are answered Busy and counted in ``BUSY_COUNT``. An access that was in flight
  is applied after the sweep, possibly a second time, which is harmless because every tx-bound
  access is idempotent. A ``CAPTURE`` that was in flight is taken again after the sweep, and
  ``CAPTURE_DATA`` then holds the value read after it. Until the ring has seen the reset,
  ``capture_done`` can read 1 with the value from before it, so software reads
  ``CAPTURE_DATA`` once ``STATUS`` reads ``capture_done`` 1 and ``bridge_busy`` 0.

A ``ring_rst_n`` alone does the following:

* It clears the ring node and the bridge's ring half. ``BUSY_COUNT`` and
  ``STATUS.capture_done`` read 0 and ``STATUS.tx_reset_seen`` reads 1 afterwards.
  ``STATUS.tx_ready`` keeps following the tx domain, because its synchronizer has no reset.
* ``ring_out_valid`` is low during the reset, so frames on their way to the blocks further
  east are lost.
* The tx domain keeps running. An access in flight may or may not be applied, and it is
  applied whole if it is, so software should issue it again. It is never applied after a
  later tx reset.
* The bridge flushes its tx half's note of the last access and reads busy until the flush is
  over, for as long as the Interface specification gives under Bridge. Tx-bound frames
  meanwhile are answered Busy.

The first accesses after a release are listed below. The release cycle is the cycle at whose
closing edge the reset pin is first sampled high.

.. list-table::
   :header-rows: 1

   * - After
     - Port
     - First access
   * - ``tx_rst_n``
     - ``lane_data``
     - Any cycle. The codes equal the model with a zero table for every word driven 328 cycles
       or more after the release.
   * - ``tx_rst_n``
     - ``bc_valid``, ``bc_data``
     - Updates are dropped until the ring sets ``ADAPT_CTRL.adapt_en`` again, which it can do
       once ``STATUS`` reads ``tx_ready`` 1 and ``bridge_busy`` 0. Those sampled in the release cycle and the three
       cycles after it are not counted, because the back-channel input register is still held
       by the reset pipeline, and one more cycle is uncounted where the reset synchronizer
       resolves the release late. Later drops are counted.
   * - ``tx_rst_n``
     - ring, tx-bound frames
     - Once ``STATUS`` reads ``tx_ready`` 1 and ``bridge_busy`` 0. Until then such frames are
       answered Busy.
   * - ``ring_rst_n``
     - ``ring_in_valid``, ``ring_in_data``
     - A frame may start two cycles after the release cycle, provided ``ring_in_valid`` is low
       in the cycle before. A frame that starts one cycle after the release cycle is parsed
       only where the reset synchronizer resolves the release on the first edge, and one that
       starts earlier is forwarded cut and not parsed. At 1.0 GHz a tx-bound frame that starts
       ten cycles after the release cycle is certain to find the bridge idle (two on
       revision 2.0).

Software should clear ``STATUS.tx_reset_seen`` (write 1 to bit 3) after either reset, so that a
later tx reset shows.

Faults of earlier revisions
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The proof of the bridge (runs r62 and r63, design review H6 and H7) found two faults of
revision 2.0 with ``tx_clk`` slower than ``ring_clk`` by a factor of 7 or more, about 13 MHz
and below. Both come from a flush that ends on an echo left from an earlier flush or from
power-up, before the tx half has taken it.

* Three ring resets close together can make the bridge complete a later tx-bound write with
  the acknowledge of a withdrawn one, so that write is lost, and a ``CAPTURE`` then returns the
  withdrawn access's data.
* At power-up, a request made of power-up values can be applied after the first sweep.

Revision 2.1 fixed both by a metal-only ECO (ECO notes), and revision 2.2 carries the fix in
its RTL. A chip that carries revision 2.0 keeps to these rules whenever ``tx_clk`` runs below
20 MHz:

* ``ring_rst_n`` is asserted again only after it has been high for 12 ``ring_clk`` cycles and
  then 8 more ``tx_clk`` cycles.
* At power-up ``ring_rst_n`` is released only after ``tx_rst_n`` has been low for 4 ``tx_clk``
  cycles.

With both rules the owner fault is proved absent on revision 2.0 at 7 to 8 ``ring_clk`` cycles
a period. At the other ratios, and for the power-up fault, the proof found no counterexample
as far as it ran (to frames 85 to 181), which is not a proof.

On chips of revisions 2.0 and 2.1, a ``CAPTURE`` in flight at a tx reset can end with the value
read before the reset and ``capture_done`` set. Software on such chips repeats a ``CAPTURE``
whose window a tx reset may have met (``STATUS.tx_reset_seen`` set since it was sent) once
``STATUS`` reads ``tx_ready`` 1 and ``bridge_busy`` 0.

Scan
----

``scan_en`` high selects shift for all 36 chains, and both clocks run at 100 MHz in shift.
The tiles' chains pass straight through the top to ``scan_in`` and ``scan_out`` 0 to 31. The
flops left off the chains are the four of the two reset synchronizers at the top and the
spare flops, 24 in each tile and 56 at the top (Interface specification, Scan).

.. list-table::
   :header-rows: 1

   * - Chains
     - ``scan_in``, ``scan_out`` bits
     - Clock
     - Flops a chain
     - At ``scan_out``
   * - tile k, four chains
     - 4k to 4k+3
     - ``tx_clk``
     - 413
     - inverted
   * - top
     - 32, 33
     - ``tx_clk``
     - 1,172
     - as shifted in
   * - top
     - 34
     - ``tx_clk``
     - 1,173
     - inverted
   * - top
     - 35
     - ``ring_clk``
     - 260
     - as shifted in

The lengths are those of run r72's scan check (``make check-scan-top``), which flushes every
chain of the hand-off netlists. The scan flops have only an inverted output, and each flop's
scan input takes the inverted output of the flop before it. Every stage of a chain therefore
inverts, so a chain of odd length returns its input inverted at ``scan_out``.

In shift the tester has 4000 ps at each end of a chain, 40% of the 10 ns period, counted like
the other port budgets. While ``scan_en`` is low the scan ports only stay timed, with 100 ps.
``scan_en`` itself is not timed, because each mode holds it constant, and at the top it drives
a tree of about 440 buffers across the whole block. The tester must let it settle before the
next clock edge.

Power
-----

The supply pins are the M9 straps of the top's mesh, 1.6 um wide. Each net has 32 straps at
a 24 um pitch, VSS from x = 8.16 um to 752.16 um and VDD 3.2 um east of each VSS strap, and
each strap runs over the core height from y = 1.071 um to 94.239 um. The chip's grid must feed
them from above along their length, as the block's own drop analysis assumes, so the block
states no bump positions.

The static drop limit of 2.5% is shared between the two levels, because their drops add. It
is counted from the M9 pins, so what the chip's grid drops down to the M9 straps comes on top
and must fit in what the chip's own budget leaves after the block's share. The top's analysis
counts 3 mW for each 256x64 SRAM and 2 mW for each 128x64 register file on top of their
Liberty power, and each tile at its signed-off power.

.. list-table::
   :header-rows: 1

   * - Level
     - Limit
     - Static drop, VDD
     - Static drop, VSS
   * - ``txffe_tile``
     - 1.0%
     - 0.59% (run r72)
     - 0.58% (run r72)
   * - ``txffe``
     - 1.5%
     - 1.23% (run r72)
     - 1.07% (run r72)

Power of the whole block at the testbench's sustained workload (run r72):

.. list-table::
   :header-rows: 1

   * - Corner
     - Tile
     - Top, sign-off's figure
     - Top, the project's figure
   * - SS
     - 4.59 mW
     - 117.0 mW
     - 107.5 mW
   * - TT
     - 5.79 mW
     - 119.3 mW
     - 119.3 mW
   * - FF
     - 7.53 mW
     - 122.7 mW
     - 136.7 mW

Sign-off's figure is the top's own power item at the corner of its configuration. It counts
each tile at the 5.79 mW of the tile's own TT run, because it takes a hardened block's power
from that block's run. The project's figure (``make power-corners``) takes that item and puts
each of the eight tiles at its own power at the same corner instead, which is what the chip
should budget. Both count each SRAM at its typical-only view and the allowance above, so
they are estimates.

Spare cells
-----------

Both levels carry spare cells for a metal-only fix after tape-out. They are grouped in
clusters of 21 cells, each held at its place and wired so that a fix changes only metal and
vias. Every spare's name starts with ``spare_`` and names its cluster
(``spare_<cluster>_<cell>_<n>``).

.. list-table::
   :header-rows: 1

   * - Cell
     - Per cluster
   * - ``DFFHQNx1_ASAP7_75t_R``
     - 4
   * - ``NAND2xp5``, ``NOR2xp33``, ``AOI21xp5``, ``OAI21xp5`` (``_ASAP7_75t_R``)
     - 2 each
   * - ``AND2x2``, ``OR2x2``, ``XOR2xp5``, ``BUFx2`` (``_ASAP7_75t_R``)
     - 1 each
   * - ``INVx1_ASAP7_75t_R``
     - 2
   * - ``TIEHIx1_ASAP7_75t_R``, ``TIELOx1_ASAP7_75t_R``, outputs open
     - 1 each
   * - ``TIELOx1_ASAP7_75t_R`` holding every spare input of the cluster low
       (``spare_<cluster>_inputs_low`` on net ``spare_<cluster>_low``)
     - 1

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Cells
     - Area (um2)
     - Placed
   * - ``txffe_tile``
     - 6
     - 126, of which 24 flops
     - 13.7
     - three with the FIR registers at a sixth, a half and five sixths of the width, three
       in the band of the correction table and tap registers above them
   * - ``txffe``
     - 14, and 8 revision ties
     - 302, of which 56 flops
     - 32.4
     - one at each lane's feeder, two at the engine, two at the write-back stages, one at
       the bridge's tx half, one at the ring node and the bridge's ring half

With eight tiles the block holds 1,310 spare cells in 142.2 um2. The routed tile stands at
58.61% and the routed top at 52.07% in the project's utilization check (run r59), where the
tile built without spares from the same netlist stood at 58.24%.

Locations
~~~~~~~~~

``doc/spare_cells.csv`` lists every cluster of both levels, one a row, as the final DEFs
place them. ``make spare-table`` writes it again from ``build/pnr/txffe_tile/final.def`` and
``build/pnr/txffe/final.def``, and its first line says that it is generated. The generator
stops without writing when a cluster is not whole.

.. list-table::
   :header-rows: 1

   * - Column
     - Meaning
   * - ``level``
     - ``txffe_tile`` or ``txffe``
   * - ``cluster``
     - Cluster name, for example ``feeder_3``, or ``revision_<bit>`` for the spare tie beside a
       ``REVISION`` bit
   * - ``cells``, ``flops``
     - Spare cells and spare flops in the cluster
   * - ``x_um``, ``y_um``
     - Mean of the cells' centers, from the lower left corner of the level
   * - ``x_min_um`` to ``y_max_um``
     - Box around the cluster's cells

A tile cluster covers about 4 by 2 um, and no placed cell of the tile is more than 26.8 um
from a cluster along x and y. The top's clusters stand in the band and the channel at the
center of their region's registers. The bridge's tx half and the west write-back stages
share one spot at x = 336 um, so ``bridge_tx_0`` and ``writeback_0`` stand side by side.

Clocks of the spare flops
~~~~~~~~~~~~~~~~~~~~~~~~~

Every spare flop's clock pin is on the tree of its region's clock, so a fix that uses it
needs no clock wire. The pins joined the clock net before the tree was built, and the tree
builder balanced them with the other flops. At the top the flops of ``ring_0`` are on
``ring_clk``, those of the engine, write-back and bridge clusters hang on lane 3's leaf with
the engine's registers, and those of each feeder cluster on its lane's leaf. Their clock
arrival at SS on the routed layouts of run r72, as the layout flow reports it, lies inside
the window of the other flops:

.. list-table::
   :header-rows: 1

   * - Level, clock
     - Spare flops (ps)
     - All flops of the level on that clock (ps)
   * - ``txffe_tile``, ``tx_clk``
     - 138.2 to 142.6
     - 135.2 to 147.5
   * - ``txffe``, ``tx_clk``
     - 520.6 to 551.0
     - 516.0 to 556.4, the tiles' flops left out

The flops of ``ring_0`` arrive at 102.0 to 102.2 ps on the ``ring_clk`` tree.

The spare flops' D pins are tied low and their outputs are open, and they are not on the scan
chains. A fix that uses a spare flop therefore adds a flop that scan does not reach.

A metal-only fix
~~~~~~~~~~~~~~~~

The gates and tie cells of the pool and the tie nets are held from repair with dont_touch,
and the spare flops are not, because the tree builder had to drive their clock pins. Every
spare is fixed in place. A fix on the final database goes as follows:

#. Pick the cells from the clusters nearest the logic to change, using
   ``doc/spare_cells.csv``.
#. Release each chosen cell and its cluster's tie net from dont_touch. The database refuses
   to connect a pin of a dont_touch cell (``ODB-0369``).
#. Take each input that the fix uses off ``spare_<cluster>_low`` and connect it, and the
   cell's output, to the nets of the fix. A spare flop's clock pin stays where it is.
#. Route incrementally: destroy the wires of every net that gained or lost a pin, route them
   again globally and in detail, and leave every other wire as it is.
#. Check that no cell moved and no cell was added, so that only the metal and via layers
   differ from the base layout, then extract and time the result as sign-off does.

Unused inputs of a cell that the fix takes must stay on the tie net, and an unused output
stays open. Every layout stage after placement fails when a spare is missing, has moved more
than 3 um since placement, or is connected to anything but its tie, its supplies and (flops)
the clock, as listed in the place stage's table ``build/pnr/<level>/place.spares.tsv``. The
cells that a fix takes must therefore leave that table before the fixed database is checked.

Revision tie pairs
~~~~~~~~~~~~~~~~~~

Each of the eight bits of the ``REVISION`` register (ring address ``0x0004``) is driven by a
tie cell of its own at the ring node, and the opposite tie cell stands beside it with its
output open: a ``TIELOx1`` beside a ``TIEHIx1`` and a ``TIEHIx1`` beside a ``TIELOx1``. The
spare tie is named ``spare_revision_<bit>_tielo`` or ``spare_revision_<bit>_tiehi``, both
cells are held from repair, and ``doc/spare_cells.csv`` gives each pair's place as cluster
``revision_<bit>``.

To change a bit, the bit's net is cut from the output pin of the tie cell that drives it now
and joined to the output pin of the spare tie beside it. That changes M1 and M2 and the V1
cuts between them near the pair, and the old tie cell is left with its output open. A change
of the revision number changes only the bits that differ.

Hand-off
--------

``make handoff`` builds the hand-off of both levels from a clean checkout into
``build/handoff/txffe`` and ``build/handoff/txffe_tile``. It runs the layout to GDS where the
build lacks it, sign-off's parasitics extraction in a run of its own, the netlists, the timing
views and the constraints, and ends by comparing every pin of each abstract with its final
DEF. Nothing of it is committed. Every file is listed with its size in ``files.txt`` beside
it.

Each level is taken from the frozen layout's folders unless make is given others, as a
functional ECO's database will need: ``TILE_HANDOFF_LAYOUT`` (final GDS and DEF),
``TILE_HANDOFF_NETLIST`` (the DEF that the netlists are written from, by default the layout's),
``TILE_HANDOFF_VIEWS`` and ``TILE_HANDOFF_PARASITICS``, and the same four with ``TOP_`` for the
top.

Revision 2.0 replaces release 1.2 without a change at the chip. Its outline, every pin
shape, position and layer, and the DAC pin order are those of release 1.2, which
``make check-pins-tile`` and ``check-pins-top`` hold each hand-off abstract to, pin by pin.
At the ports it differs from release 1.2 only in what the Interface specification gives for
it: the ``REVISION`` register at ring address ``0x0004``, the end of the flush after a ring
reset, and the rule that the ring reset must start before the tx reset ends at power-up.
Release 1.2 itself, whose top carries a functional ECO of release 1.1's layout, is built and
handed off from its own commit, 8b6c614.

Revision 2.3
~~~~~~~~~~~~

Revision 2.3 is a new layout of the top from revised RTL, beside release 2.0's tile, which is
unchanged. ``make signoff`` and ``make handoff`` build and hand off both levels. Every mask of
the top changes, and its outline, every pin shape, position and layer, and the DAC pin order
are those of release 1.2, as ``make check-pins-top`` holds the abstract to. At the ports it
differs from revision 2.1 only in what the Interface specification gives for it:

* ``REVISION`` reads ``8'h23``.
* A ``CAPTURE`` in flight at a tx reset is taken again after the sweep and returns the value
  read then. A tx-bound frame that follows a ``CAPTURE`` is accepted as one that follows a
  ``WRITE``. If its last byte arrives after the ring has seen ``tx_ready`` low in the
  capture's replay window, its access waits in the bridge, with ``STATUS.bridge_busy`` high,
  and is issued after the retake (Interface specification, Bridge).
* The flush after a ring reset is revision 2.1's, now in the RTL.

The spare cells stand where the new placement put them, in ``doc/spare_cells.csv``. Revision
2.1's metal change and its spare table (ECO notes) apply to release 2.0's top alone.

Release 2.3.1 is revision 2.3 with the same ports, ``REVISION`` ``8'h23`` and the same
placement, clock tree and routing up to the top's last hold repair, which now counts the
ports' hold from the register that flat timing of both levels refers them to. Its top has
86 more hold buffers and new wiring on the nets around them, so every file of the top's
hand-off changes; the tile's does not. Its outline, pins, DAC pin order and spare cells are
release 2.3's.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``txffe.gds``
     - The top with the eight tiles merged from their own GDS, database unit 0.25 nm. The kit
       ships no layout for its SRAM views, so those cells are empty and must be filled from
       the memory compiler's own layout.
   * - ``txffe.lef``
     - Pins, and every layer that the block uses closed over its outline (see Keep-outs)
   * - ``txffe.def``
     - Final DEF, from which the DAC pin order is read
   * - ``txffe.v``
     - Logical netlist of the final layout with the scan chains stitched, without fill, taps
       and decaps, for timing and simulation
   * - ``txffe.pg.v``
     - Physical netlist of the final layout, every cell and macro with its ``VDD`` and
       ``VSS`` pins connected as in the layout, for LVS
   * - ``txffe_SS.spef``, ``txffe_TT.spef``, ``txffe_FF.spef``
     - Sign-off's own extraction of the final layout, one file a corner. The kit has one set
       of extraction rules, so the three files are equal.
   * - ``txffe_slow.lib``, ``txffe_typical.lib``, ``txffe_fast.lib``
     - Timing views with a guard band, one a corner (see Timing views)
   * - ``txffe.func.SS.sdc`` and so on
     - Constraints for each mode (``func``, ``shift``) and corner (``SS``, ``TT``, ``FF``),
       resolved to plain SDC (see Constraints)
   * - ``txffe.pins.csv``
     - Every pin of the abstract against the final DEF
   * - ``txffe_tile.*``
     - The same files for the lane tile, whose abstract closes M1 to M6 over its outline

Netlists
~~~~~~~~

Both netlists are written from the final DEF in one session. The physical netlist holds
every instance of the layout, and each cell's, SRAM's and tile's supply pins are connected to
``VDD`` and ``VSS`` as the DEF's supply nets connect them. The logical netlist is the same
design after the fill, tap and decap instances are deleted. These are found by their masters
(``FILLER*``, ``TAPCELL*``, ``DECAP*``) and carry no logic. The tie cells stay, and no supply
pin is written.

The chip's timer and simulator should read the logical netlist. Every instance in it has a
Liberty view in the kit, the SRAM views or, at the top, the tile's views, so it links without
a black box. The physical netlist is the one for LVS against the GDS. The top's netlists hold
each tile as one instance of ``txffe_tile``, whose contents are in the tile's own netlists.

.. list-table::
   :header-rows: 1

   * - Level
     - Instances, physical netlist
     - Fill and taps removed
     - Instances, logical netlist
   * - ``txffe_tile``
     - 60,482
     - 46,486 fill and 475 taps
     - 13,521
   * - ``txffe``
     - 967,072
     - 936,259 fill and 4,649 taps
     - 26,164

The counts are those of run r72's hand-off.

The layout has no decap cells. Compared once, instance by instance, the logical netlists hold
the same instances, masters and connections as the layout flow's own final netlists without
their fill and taps.

Constraints
~~~~~~~~~~~

The project's constraints take their port budgets from the sign-off command's SDC helper,
which refers each budget to the register nearest the mean clock arrival. ``make handoff`` reads
them on the final layout with sign-off's parasitics, one corner at a time, in the timer that
sign-off times with, and writes them back as plain SDC. Each port delay then names its
reference register with ``-reference_pin``, and the files call no helper and source nothing.
The first line says which make target wrote the file, and the second sets the units (ps, fF).

The register nearest the mean arrival is a different one at each corner, as sign-off picks
it, so each mode has three files, which differ only in that reference pin. At the top the
``tx_clk`` budgets refer to a lane feeder register (``g_lane[0]`` at SS and TT, ``g_lane[7]``
at FF) and the ``ring_clk`` budgets to a bridge register.

The kit's clock gates (``ICGx*``) make their clock arc conditional on
``(ENA) + (!ENA * SE)``. With ``scan_en`` held at 1 in shift mode the timer then passes no edge
through a gate and leaves every register behind it unclocked. Sign-off reads the flop
libraries without that condition on the clock arc, and so do the hand-off's constraints and
their check. ``make handoff`` writes such copies into ``build/handoff/kit``, and the chip's
timer needs the same in shift mode.

Read with nothing but the hand-off's logical netlist, parasitics and constraints, the kit's
Liberty with those copies, the SRAM views and the tile's hand-off views, the timer links every
instance, warns of no black box, and gives sign-off's worst setup and hold in both modes at SS,
TT and FF, to 0.01 ps (``make check-handoff-tile``, ``-top``). The constraints were checked so
in runs r50 and r51, and the logical netlists of release 1.1's layout against the sign-off
reports of run r52.

Timing views
~~~~~~~~~~~~

Each corner's view is written in a session of its own from the routed and extracted layout,
with propagated clocks and an ideal drive at the clock ports. ``make handoff`` then moves every
arc 1 ps towards pessimism. A clock-to-output arc becomes a late copy 1 ps longer and an early
copy 1 ps shorter, setup and hold constraints grow by 1 ps, and the clock tree paths move 1 ps
apart.

Compared port by port with flat routed timing of the same layout, without derate and with
the same drivers and loads, every view is more pessimistic than the layout at SS and FF, at
every port of both levels (``make check-views-tile``, ``-top``, runs r49 and r51, tables in
the record of r49). Before the guard band the largest optimism was 0.37 ps, on the early
clock-to-output of the top's scan outputs at SS.

.. list-table::
   :header-rows: 1

   * - Arcs
     - View against flat timing
   * - Clock to output, late and early, every output
     - at least 0.6 ps more pessimistic
   * - Setup and hold constraints, every input
     - at least 3.6 ps more pessimistic, up to 35 ps at ``lane_data`` and ``bc_*``, because
       they also carry the 5% derate

The constraint arcs carry the 5% derate of the constraints, and the delay arcs do not, so the
chip's timing applies its own derate to the delay arcs as it does to its cells. It need keep
no further margin for the views. The 11.3 ps that release 1.0 gave at ``dac_code[4]`` came
from a flat figure taken with the ``BUFx4`` clock port driver against a view read with an ideal
edge. With the same driver on both sides the view was 0.5 ps later than flat timing (run r49).
