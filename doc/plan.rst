Design plan
===========

Acklins-TXFFE is the transmit equalizer for one group of eight lanes of the retimer. Eight
copies of a hardened lane tile (``txffe_tile``) sit in one row along the south edge and drive
their DAC codes straight down to the serializer. A band along the north edge holds each
lane's feeder and pattern SRAM above its tile, the adaptation engine and its accumulator
SRAM at the center, and the register ring node at the west end. A channel between the
tiles and the band carries the clock tree and the write-back and configuration buses.

The ports, registers and behaviour are specified in the interface specification. This
document gives the structure, the floorplan, the clocking and the budgets.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - Levels
     - ``txffe`` (top), ``txffe_tile`` (placed eight times as ``g_lane[k].u_tile``)
   * - Clocks
     - ``tx_clk`` 1.0 GHz, ``ring_clk`` 100 MHz, asynchronous
   * - Resets
     - ``tx_rst_n``, ``ring_rst_n``, active low
   * - Modes
     - ``func``, ``shift`` (both clocks at 100 MHz, ``scan_en`` = 1)
   * - Table size
     - ``CORR_ENTRIES`` in ``txffe_pkg``, 32 (see Size)

Datapath
--------

Every symbol is computed in its own slice. The taps' products (-3c, -c, +c, +3c) are held in
registers, so a symbol only selects one product per tap with a 4:1 mux on its level index.
The four products and the correction are reduced to two vectors by carry-save adders in one
stage, and the final add, rounding and saturation follow in the next.

.. list-table::
   :header-rows: 1

   * - Stage
     - Unit
     - Work
   * - P1
     - feeder
     - Lane input register at the north pins
   * - P2
     - feeder
     - Pattern select, Gray decode, precode (parallel prefix), Gray encode
   * - T1
     - tile
     - ``sym_in`` register at the tile's north edge
   * - T2
     - tile
     - Symbol window across word boundaries
   * - T3
     - tile
     - Product and correction select, carry-save reduction
   * - T4
     - tile
     - Final add, round, saturate (FIR registers)
   * - T5
     - tile
     - Output registers at the DAC pins

The pipeline gives the specification's 7 cycles from the lane-data pins to the DAC pins
against a limit of 8. No stage is added around the FIR and correction sum.

The adaptation engine reads an accumulator in A1, adds the step in A2 and writes in A3. The
SRAM read takes 218 ps at the typical corner, so A2 holds only the forward mux, the 24-bit
add and the saturation. Forwarding from A2 and A3 lets updates to one entry follow each other
in every cycle without a stall. The new correction travels to the tiles on a write-back bus
with two register stages after A2, the same for every lane.

Size
----

The first estimate was about 27,000 cells a tile and 16,000 at the top, 232,000 placed cells
in all. The first synthesis (slow corner, LVT, RVT and SLVT, registers kept) counted far
fewer:

.. list-table::
   :header-rows: 1

   * - Level
     - ``CORR_ENTRIES``
     - Cells
     - Area (um2)
     - Flops
   * - tile
     - 4
     - 6,948
     - 992.2
     - 1,456
   * - tile
     - 16
     - 9,305
     - 1,211.8
     - 1,540
   * - tile
     - 32
     - 11,750
     - 1,473.7
     - 1,652
   * - top, without tiles
     - 16
     - 13,670
     - 1,876.2
     - 3,465

The whole block comes to about 69,000 cells at 4 entries, 88,000 at 16 and 108,000 at 32
(eight tiles and the top), all far below the planned 232,000. The planned size assumed a
tile three times larger than the products-in-registers structure gives, and no logic is
added to reach a size.

Of the three sizes, 32 entries comes nearest the planned cell count, so the design is built
at 32. It adds the sign of the next symbol to the correction index and a second 128x64
register file, which holds lanes 4 to 7, so the top carries ten SRAMs where the plan
counted nine. Placed at 32 entries, a tile holds 12,985 cells and the top 26,140 once
routed (runs r24 and r25).

Floorplan
---------

Tile
~~~~

* The 256 DAC pins lie on the south edge on M5 at 0.336 um (seven tracks), 32 symbol slices
  of 2.688 um, so the tile core is 86.0 um wide. Seven tracks is the widest pitch at which
  the row of eight tiles lets the top reach 52% within its die-area goal.
* The north edge holds ``tx_clk`` at its center and every other input.
* Each slice's 8 FIR registers and 8 output registers are placed by script within 3 um of
  their pins' column, one bit a row in the sixteen rows next to the south edge, with the rest
  of the logic placed around them.
* The height follows from the counted area at 58% utilization, with 13% of growth from the
  scan netlist to the routed design. The tile is 87.1 x 38.6 um (3,362.8 um2, against the
  goal of 3,400 um2), with a core of 86.0 x 36.5 um (run r32).
* Routing uses M1 to M6.

Top
~~~

* The tiles stand in one row with 8.4 um channels, on a strip of four rows along the south
  core edge that holds one delay cell for each of the 2,048 DAC ports, straight under its
  tile pin.
* The north band holds each lane's SRAM at the lane's outer end, the two accumulator
  register files facing each other across the center with the engine between them, and
  the ring node at the west end. SRAMs stand upright (R0 or MY) along the north edge with
  their pins toward their logic and a halo on every side.
* Between the tiles and the SRAMs, the tiles' north halo carries the clock trunk and the
  H-tree, and a channel of 17 rows and the band's rows hold the feeders, the write-back and
  configuration stages and the engine.
* The core is 755.6 x 93.2 um, 8.0 to 1, as tall as the counted area needs at 52% (345
  rows). The die is 759.9 x 95.3 um, 72,425 um2, against the goal of 72,500 um2, and the
  routed top stands at 52.0% (run r45).
* Lane data enters on the north edge above each tile, the back channel at the north center,
  the ring on the west edge and leaves on the east, and ``tx_clk`` at the southwest corner.

Clocks
------

``tx_clk`` enters at the southwest corner. A trunk runs north over the west tile to the
channel and east to its midpoint, and an H-tree in the channel feeds the eight tile clock
pins at the tiles' north-edge centers and the band's registers. Every tile sees the same
wire and buffer depth.

.. list-table::
   :header-rows: 1

   * - Budget at SS
     - Value
   * - Top tree to a tile clock pin
     - about 400 ps
   * - Inside a tile
     - about 150 ps
   * - Insertion limit, clock pin to any flop
     - 595 ps
   * - Skew across tiles and top
     - 100 ps
   * - Arrival spread across a tile's 256 DAC pins
     - 40 ps

The top's tree takes each tile's measured insertion as the delay behind its clock pin, so
the band's registers are balanced to the tiles' registers. Inside a tile the 256 output
registers hang on one balanced branch along the south edge, which holds the pin spread.
``ring_clk`` has a small tree at the west end.

Port budgets count from the mean clock arrival at each port's registers. The 350 ps DAC
budget therefore assumes that the serializer samples on a clock aligned to the output
registers' mean arrival (integration notes). Each DAC port's buffer is a delay cell, which
gives the DAC ports their hold at FF against that mean, in the data path, where the budget
leaves over 300 ps of setup at SS.

Power
-----

The tile grid has M1 rails and M5 and M6 straps, with its supply pins on M6. The top adds M7
straps every 10.8 um, with a second pair halfway between from the channel up, and an M8 and
M9 mesh at 12 and 24 um. Its supply pins are the M9
straps, which the chip's bump layer feeds along their whole length, so the block states no
bump positions of its own. The SRAMs connect from their M4 pins through M5, M6 and M7 straps
of their own. The
static IR-drop limit of 2.5% is split as 1.0% in the tile and 1.5% at the top, because the
two levels' drops add. The top's analysis counts 3 mW for each 256x64 SRAM and 2 mW for each
128x64 register file, on top of their Liberty power, and each tile at its own signed-off
power (5.73 mW).

RTL freeze
----------

The RTL is frozen at 32 correction entries from commit 518d88a on. Later RTL changes need a
reason from a report, a review or a failing test, and coverage runs in CI from here on. The
counted cell area and the outlines that the targets give are:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Cell area with scan (um2)
     - Routed estimate (um2)
     - Core at the target
     - Core as built
   * - ``txffe_tile``
     - 11,750
     - 1,594.1
     - 1,801 (13%)
     - 86.0 x 36.5 um at 58%
     - 86.0 x 36.5 um
   * - ``txffe``
     - 14,014
     - 2,227.3, and 33,081.9 of macros
     - 3,341 (50%), 209.0 of DAC port buffers, and the macros
     - 755.6 x 93.2 um at 52%
     - 755.6 x 93.2 um


Implementation
--------------

* SRAMs, clock gates and synchronizers are behind wrappers (``sram_256x64``,
  ``sram_128x64_2p``, ``clock_gate``, ``reset_sync``, ``sync_2ff``).
* Only the two flops of each reset synchronizer see a reset pin. Their output passes two
  plain flops, and every other flop resets synchronously, because ASAP7 has no scan flop
  with a reset.
* Synthesis is hierarchical: the tile is hardened once and placed eight times.
* Cells are LVT and RVT, with SLVT below 35% of cells.
* Scan is mux-D, swapped in after the floorplan and stitched by location after global
  placement. The reset synchronizer flops stay off the chains.

Revision 2.0
------------

Release 1.2 ships the top with a functional ECO of the bridge that changed base layers, and
neither level has spare cells, so the next fix after tape-out would need a full mask set.
Revision 2.0 is a new base layout of both levels that drops into the chip in place of
release 1.2: the same outline, pin shapes, pin positions and pin order, the same targets,
and the same function except for the changes below.

Changes to the function
~~~~~~~~~~~~~~~~~~~~~~~

* The bridge flush of the ECO is folded into the RTL (review rows F8 to F10). The ring half
  raises a flush on a ring reset, the tx half drops its note of the last access and issues
  nothing while it sees the flush, and echoes it. The ring half stays busy until the echo
  has risen and fallen again, so a withdrawn access is never applied after a later tx reset.
* Power-up. The replay note (``replay_q`` in the tx half) must keep its value through a tx
  reset, so it cannot take that reset. In release 1.2 the flush rises only in the first
  cycle of a ring reset, found by a register without a reset, so a power-up start state can
  miss it and leave a stale note, which a frame accepted before the tx reset reaches the
  ring then replays with the configuration bus's power-up fields. In 2.0 the flush is set
  in every cycle in which the ring reset synchronizer's output is low and is cleared by the
  echo only after that output has risen, two ``ring_clk`` cycles after release. Every ring
  reset, the power-up one included, therefore drops the tx half's note, whatever the start
  state. The held access's write flag takes the ring reset. The specification's power-up
  rule (no tx-bound frame before ``STATUS`` has read ``tx_ready`` 0) goes.
* The flush now ends after the ring reset rather than inside it. The flush register is the
  one ring register that follows the reset synchronizer's output rather than the two flops
  behind it, and the bridge's busy flag is decoded from it and the synchronized echo without
  a further register. With ``tx_clk`` at 1.0 GHz the echo has fallen by ``ring_clk`` cycle
  r + 6 for either resolution of its synchronizers, the cycle in which the status byte of a
  frame whose first byte arrived in cycle r + 2 is decided, so that frame finds the bridge
  idle. A frame from cycle r + 1 finds it idle only when the echo's ring synchronizer resolves
  on the first edge (Interface specification, Synchronizer resolution). At a slower
  ``tx_clk`` the bridge stays busy for up to about 8 ``tx_clk`` cycles after the release, where a ring reset of the minimum length, shorter than one such cycle, gave the
  ECO the same figure after assertion.
* At power-up the ring reset must start no later than the tx reset ends, because a ring half
  that has not been reset can hold a request of power-up values, which the tx half would
  apply at the end of its sweep.
* A read-only ``REVISION`` register at ring address ``0x0004``, beside ``ID``. Its eight bits
  read ``8'h20`` (major 2, minor 0) and each comes from its own tie cell (``revision_tie``),
  which synthesis keeps and does not propagate. Beside each tie cell the layout places the
  opposite tie cell with its output open, so a change of M1, V1 and M2 on one bit swaps the
  driver and changes the value without a base-layer change. The tie cells sit at the ring
  node, and the ring reads them through the node's register read mux, as it reads ``ID``.

Nothing else in the function changes. The bench's reset runs keep their start states.

Spare cells
~~~~~~~~~~~

A metal-only fix must find its cells within short reach of the logic that it changes. The
control part of release 1.2's ECO was four flops and about six gates at the bridge's ring
half (the flush register, its first-cycle register and the echo synchronizer) and two flops
and about eight gates at the tx half (the flush synchronizer and the gating of the issue,
acknowledge and note terms). The pool is therefore made of clusters that each hold such a
share:

.. list-table::
   :header-rows: 1

   * - Cell
     - Per cluster
     - Use
   * - ``DFFHQNx1``
     - 4
     - state, with an inverter for Q
   * - ``NAND2xp5``, ``NOR2xp33``
     - 2 each
     - any function in two levels
   * - ``AOI21xp5``, ``OAI21xp5``
     - 2 each
     - set and clear terms, muxes
   * - ``AND2x2``, ``OR2x2``, ``XOR2xp5``
     - 1 each
     - gating, compares
   * - ``INVx1``
     - 2
     - polarity
   * - ``BUFx2``
     - 1
     - a longer run
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 each, outputs open
     - new constants

That is 20 cells a cluster, and one more ``TIELOx1`` holds every spare input of the cluster
low, 21 cells and 2.29 um2 (8.48 um of row) in all. The input tie drives 33 pins, and
neither the Liberty nor the constraints limit fanout. The clusters are placed by the flow after global placement, each at
the center of the cells of a region that is found by name:

* Tile, six clusters: three in the slice rows along the south edge at a sixth, a half and
  five sixths of the width, and three in the band of the correction table and the tap
  registers above them. Along the rows and columns no cell of the tile is more than about
  26 um from a cluster, which the layout measures.
* Top, fourteen clusters: one at each lane's feeder, two at the engine, two at the
  write-back stages, one at the bridge's tx half and one at the ring node and the ring half.
* Beside each of the eight ``REVISION`` tie cells, the opposite tie cell.

Spare gates and tie cells are held from every later repair (dont_touch). Spare flops are not held,
because the clock tree builder must drive their clock pins. Their clock pins join the
domain of their region (``ring_clk`` at the ring node, ``tx_clk`` elsewhere) before the
tree is built, so the tree balances them as sinks and a metal fix needs no clock wire. Their
D pins are tied low and their outputs left open, and they are not on the scan chains, which
the interface specification and the chain check list as an exception beside the reset
synchronizers. A metal fix that uses a spare flop therefore adds a flop that scan does not
reach, as a functional ECO's new flops are. The pool adds 126 cells and 13.7 um2 to the tile
(0.44 points of utilization) and 302 cells and 32.4 um2 to the top (0.05 point), both inside
the utilization check's band.

Implementation
~~~~~~~~~~~~~~

* Both levels are built again from the revised RTL with the floorplan, pin and power
  scripts of release 1.2, which place the pins by query, so the abstracts' pins are the
  same. A project check compares the pins of each level's LEF with a table written from
  release 1.2's LEF.
* The new flops of the flush are on the scan chains like every other flop but the reset
  synchronizers and the spares.
* The flush and its echo are bounded in the crossing constraints like the other bridge
  crossings.
* ``make signoff`` on the main line builds revision 2.0 only. Release 1.2 is built from its
  own commit.
* The RTL of revision 2.0 is frozen from commit 0a3d84f on, under the same rule as the first
  freeze.
