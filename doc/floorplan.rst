Floorplan and placement
=======================

The lane tile is a strip as wide as its 256 DAC pins and as tall as its counted area needs.
The top stands eight tiles in one row on a strip of DAC port buffers along its south edge, a
channel above them, and a band of SRAMs and feeders along its north edge. Both levels are sized by the layout scripts from the
synthesized netlist, so the figures below follow the netlist of the 32-entry table and move
with it.

Utilization is counted as sign-off counts it: cells, taps and macros over the core. The
targets (58% for the tile, 52% for the top) hold for the routed design. Each stage is planned
at its share of the routed area, and the floorplan check in CI holds the placed design to that
share within 1.5 points.

Tile
----

Size
~~~~

The width comes from the DAC pins. Each symbol slice has eight pins at 0.336 um (seven M5
tracks), so a slice is 2.688 um wide and 32 slices give a core of 86.016 um. Seven tracks is
the pitch at which the row of eight tiles lets the top reach its 52% (see Top). At nine tracks
the row fixed the top's core at 952.6 um, and the stack above it could not shrink enough.

The height comes from the area:

* The netlist has 11,750 cells and 1,652 flops in 1,473.7 um2.
* The scan swap replaces each DFFHQNx1 (0.2916 um2) by SDFHx1 (0.3645 um2), which adds
  120.4 um2, so the scan netlist is 1,594.1 um2.
* The clock tree, repair and hold buffers are taken as 13% more, 1,801 um2 once routed. The
  seven-track tile grew by 14% from its scan netlist (run r30), the nine-track one by 10%.
* One row (86.016 x 0.27 um) holds 13.47 um2 at 58%, less its taps and end caps. That gives
  135 rows, a core height of 36.45 um.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Core
     - 86.016 x 36.450 um (135 rows)
   * - Margins
     - 1.08 um south and north, 0.54 um west and east
   * - Die
     - 87.096 x 38.610 um, 3,362.8 um2
   * - Utilization
     - 51.3% at the floorplan, 56.6% after placement, 58.2% routed (run r30)

Pins
~~~~

Every pin is on M5 and is found by its port name. Pins go to the nearest free M5 track of
their edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Edge
     - Position
   * - ``dac_code[8n+b]``
     - south
     - x = 0.684 + 0.336 (8n + b) um, symbol 0 at the west end and bit 0 westernmost
   * - ``sym_in[2n+1:2n]``
     - north
     - over the quarter points of slice n
   * - ``tx_clk``
     - north
     - the center, x = 55.836 um
   * - ``tx_rst_n``, ``tap_load``, ``tap_post1``, ``tap_main``, ``tap_pre1``, ``tap_pre2``
     - north
     - westward from ``tx_clk``, four tracks apart
   * - ``corr_wr_valid``, ``corr_wr_entry``, ``corr_wr_data``, ``scan_en``, ``scan_in``,
       ``scan_out``
     - north
     - eastward from ``tx_clk``, four tracks apart

The taps, the correction writes and the scan enable reach all 32 slices, so they enter at
the center. Each symbol reads its own input pair and those of its neighbours, so ``sym_in``
is spread over the slices.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width, pitch
   * - M1
     - cell rails
     - 0.018 um, every row
   * - M5
     - vertical straps, VDD and VSS in neighbouring gaps between pin columns
     - 0.12 um, 5.376 um (two slices)
   * - M6
     - horizontal straps, the block's supply pins
     - 0.288 um, 5.4 um

The rails meet the M5 straps through via stacks, and M5 meets M6 at every crossing. The M5
pitch is two slices, and each strap stands centred between two pin columns, so every pin's own
M5 track is free from the south edge to its registers. Some cells draw V1 cuts of their own
27 nm from the rail, which the router cannot see, so the final stage rebuilds each rail via
from single cuts and leaves out any cut within the deck's 30 nm of such a cell cut.
The top joins the M6 pins from its M7 straps. Taps (``TAPCELL_ASAP7_75t_R``) are placed at the
kit's 25 um distance, and every row ends in one.

Slices
~~~~~~

Each DAC pin's output register is the register that drives the pin through buffers or
inverters. Its FIR register is the one register in its fan-in whose whole fan-out is that
output register. Both are found in the netlist this way, not by name, and 256 pairs must be
found.

Before global placement the 512 registers are fixed in the sixteen rows next to the south
edge. A slice (2.688 um) is narrower than two scan flops (1.35 um each), so a row holds one
register of each slice. The output register of bit b stands in row b and its FIR register in
row 8 + b, each centred on its pin's column. A register that would cover a tap moves to the
nearest free site. After detailed placement the script checks that every one of them is still
fixed and within 3 um of its pin's column. The largest distance is 0.72 um (run r30).

Scan
~~~~

Every flop is swapped for its scan twin after the floorplan. The twin has only QN, so each
stage of a chain inverts. After global placement the flops are cut into four strips of equal
count from west to east, one a chain. A chain runs south down the west half of its strip and
back north up the east half, in bands of eight rows, so that both of its ends are near the
north pins. The last flop drives ``scan_out`` through a buffer of its own.

The scan enable is buffered at its port, and repair builds the tree below that buffer. Both
modes hold ``scan_en`` constant, so the timer gives the tree no slew and later repairs could
merge its branches unseen, as the clock stage's did in the first layout of revision 2.3 (one
``BUFx2`` on 41 enable pins, 0.35 ns at SS against 0.32 ns, run r71). Placement therefore
marks the tree's buffers and nets dont-touch once it is built.

Spare cells
~~~~~~~~~~~

The place stage adds six clusters of 21 spare cells after the chains are stitched and before
repair, so that no spare flop is stitched and the legalizer fits them in with the rest. Each
cluster stands at the center of the cells of its region in one third of the core's width:

* South clusters: the FIR registers (``g_symbol[*].u_symbol.fir_code*``) in rows 8 to 15.
  Centered on all the slice registers, the middle cluster took the row that the DAC branch's
  clock buffer needs above the output registers, the buffer landed two rows lower, and the
  DAC spread rose from 10.5 to 12.4 ps.
* North clusters: the correction table, the tap registers and the symbol window
  (``u_corr_table.*``, ``u_taps.*``, ``window_q*``, ``sym_q*``, ``last_sym_q*``).

The cells of a cluster are stacked in three rows from its point's row northward and
legalized, which leaves every spare within 3.2 um of that point. Once legal, every spare is
fixed, so that the clock tree and the later repairs place their cells around them. Left
free, the south clusters were pushed up to 8.8 um by the clock stage's legalization. No
placed cell of the tile is more than 26.8 um from a cluster, counted along x and y. The pool
adds 13.7 um2, and the placed tile stands at 57.04% against 56.60% without it.

Top
---

Size
~~~~

The width is the row of tiles. A tile pitch of 87.096 + 8 um, rounded up to the common step
of the sites and the M5 tracks (0.432 um), is 95.472 um, which leaves channels of 8.376 um.
Eight tiles then span 755.4 um, and the core is 755.568 um wide. The east tile's far edge is
then about 0.75 mm from the clock pin.

The height comes from the counted area at 52%:

* The top's own netlist has 14,014 cells in 1,956.1 um2, and 2,227 um2 with scan. Routing
  grew the old top's cells by about 60% with taps and 1,400 to 1,500 hold buffers, so 1.50
  times is planned, 3,341 um2.
* The 2,048 DAC port buffers (HB4xp67 delay cells) are 209.0 um2.
* The 18 macros are 33,081.9 um2: eight tiles of 3,362.8 um2, eight SRAMs of 702.2 um2 and two
  accumulator SRAMs of 280.9 um2.
* At 52% these 36,632 um2 need a core 93.24 um tall. The height is taken to the nearest
  row, 345 rows (93.15 um), because a 346th row put the die over its 72,500 um2 goal
  (run r42). The chip's floorplan holds that outline, so the flow fixes the core at 345 rows
  (``core_rows``) and only reports the row count of the utilization target, which revision
  2.3's netlist moved to 346.

The stack from the south edge is the DAC strip (four rows, 1.08 um), one empty row, the tiles
(38.61 um), the tiles' north halo (2.16 um, no rows, where the trunk runs), a channel of 17
rows and the SRAM band along the north edge (2.16 um halo, 42 um SRAMs, 2.16 um halo). That
is 91.14 um stacked, so the area sets the height and the channel takes the difference.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Core
     - 755.568 x 93.150 um (345 rows)
   * - Margins
     - 1.08 um south and north, 2.16 um west and east
   * - Die
     - 759.888 x 95.310 um, 72,425 um2, 8.0 to 1
   * - Utilization
     - 50.6% at the floorplan, 52.0% routed (run r45)

DAC strip
~~~~~~~~~

Every ``dac_code`` port is driven by a delay cell (HB4xp67) of its own. The buffer of tile
pin i stands in strip row i mod 4, centred on that pin's column, and the port stands on M5 at
the south edge straight below. The buffers are fixed at the floorplan and a soft blockage
over the strip keeps the placer's other cells out. The buffers and both of their nets are
kept from repair from the floorplan on, so that no pin of a serializer group gets an extra
stage. Timing-driven placement had rebuffered the nets of the slower cells into the channel
while they were protected only from the clock stage (run r42).

The delay cell carries the DAC outputs' hold. The ports' hold at FF counts from a band
register near the mean clock arrival, and the tiles' DAC registers sit on the H-tree's
leaves like the band's. The output budget of 350 ps leaves over 300 ps of setup at SS, so
the delay stands in the data path, where a BUFx2 at each tile's clock pin had added 27 ps to
every tile flop's insertion (run r37). The strip's top rail is one empty
row below the tiles, because the tiles' M1 obstruction covers their whole outline.

Macros
~~~~~~

.. list-table::
   :header-rows: 1

   * - Macro
     - Orientation
     - Lower left (um)
   * - tile k, ``g_lane[k].u_tile``
     - R0
     - (2.16 + 95.472 k, 2.43), on the DAC strip
   * - pattern SRAM of lanes 0 to 3
     - MY
     - (the west edge of its tile, 50.064)
   * - pattern SRAM of lanes 4 to 7
     - R0
     - (the east edge of its tile, on the 0.432 um step, 50.064)
   * - accumulator SRAM of lanes 0 to 3, ``u_engine.g_bank[0]``
     - MY
     - (359.424, 50.064), west of the core's center
   * - accumulator SRAM of lanes 4 to 7, ``u_engine.g_bank[1]``
     - R0
     - (392.256, 50.064), east of the core's center

The SRAM pins lie on one side, on M4. Each pattern SRAM stands at the outer end of its lane
with its pins facing into the lane. The two accumulator SRAMs face each other across the
center, 24.47 um apart once snapped to the 0.432 um step, with the engine's read mux and
forward mux between their pin columns. Each SRAM is lowered from 2.16 um under the core's
north edge to the first height at which its M4 pins meet the M4 tracks, or the router finds
no access to them. Every SRAM has a halo of 2.16 um on every side, and each tile one on its
west, east and north sides; rows are cut at the sides. Row pieces under 14 um are
dropped, because they would get no tap. That removes the rows of the channels between
tiles, which carry only wires.

Inclusive regions hold the ring node's and the engine's registers where the plan puts them.
Synthesis flattens the logic, so only registers keep their module's name, and the placer
draws the logic between them. The feeders have no region: with their registers fenced in the
band, their gates spread into the channel and missed setup by 88 ps at placement (run r31).

.. list-table::
   :header-rows: 1

   * - Region
     - Registers
     - Box (um)
   * - ring
     - ring node, the bridge's ring half, ring reset synchronizer
     - x 21.04 to 61.04, the band, east of lane 0's SRAM
   * - engine
     - adaptation engine, the bridge's tx half
     - x 329.94 to 429.94, the band, around the accumulator SRAMs
   * - configuration stage 0 and 1
     - one stage of the configuration bus each
     - 40 um of the channel at a quarter and three quarters of the width, above its four
       lowest rows

The regions do not overlap, because the legalizer cannot place a cell that two regions
claim. The legalizer also keeps every other cell out of a region, so the configuration
regions leave the channel's four lowest rows to the clock trunk and the H-tree, whose quarter
nodes stand right under them. Drawn down to the channel's foot, they had pushed two H-tree
inverters and a trunk repeater 18 um up into the band, which cost about 30 ps of insertion
and dropped 4.2% of VDD at the row end where they landed. For the same reason the regions
hold the logic only through placement: the cells that placement's repair puts inside a
region join it, and the regions are dropped before the clock tree, so that the tree's
buffers and later repairs stand beside their loads in the band. While the regions stayed,
those buffers were all pushed into the row under the band, whose rail carried 2.18 mW, 60
times the median row, and dropped 3.3% of the supply (run r26). The bridge's tx half sits with the engine, where the configuration bus leaves, so
that only the bounded crossings run the 450 um to the ring half.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Edge, layer
     - Position
   * - ``dac_code``
     - south, M5
     - straight below the tile pin that its net reaches
   * - ``lane_data[64k+j]``
     - north, M5
     - over pin ``sym_in[j]`` of tile k
   * - ``scan_in``, ``scan_out`` 0 to 31
     - north, M5
     - over the scan pins of their tile
   * - ``bc_valid``, ``bc_data``, ``scan_en``
     - north, M5
     - eastward from the core's center
   * - ``scan_in`` and ``scan_out`` 32 to 34
     - north, M5
     - over the middle of the west, center and east thirds of the core
   * - ``scan_in[35]``, ``scan_out[35]``
     - north, M5
     - over the ring node
   * - ``tx_clk``
     - west, M4
     - the southwest corner, one row above the core's bottom edge
   * - ``tx_rst_n``
     - west, M4
     - level with the bottom of the channel
   * - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data``
     - west, M4
     - from the bottom of the SRAMs upward, beside the ring node
   * - ``ring_out_valid``, ``ring_out_data``
     - east, M4
     - from the bottom of the SRAMs upward

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width, pitch
   * - M1
     - cell rails
     - 0.018 um, every row
   * - M5, M6, M7
     - straps over each SRAM only
     - 0.12 um at 2.16 um, 0.288 um at 5.4 um, 0.544 um at 5.4 um
   * - M7
     - vertical straps over the rest of the core
     - 0.544 um, 10.8 um over the tiles and the DAC strip, 5.4 um from the channel up
   * - M8
     - horizontal mesh
     - 1.6 um, 12 um
   * - M9
     - vertical mesh, the block's supply pins
     - 1.6 um, 24 um

M5 and M7 both run vertically, so the cell rails meet M7 through via stacks, and each SRAM's
M4 rails reach the M8 mesh through its own M5, M6 and M7 straps. The core's M7 straps cross
a register file only once or twice, which left one of them 11.8% of VSS below its supply.
The tiles' M6 pins meet the M7 straps that cross them. Every V6 cut, in the rails' via
stacks as much as at the macros, stands 0.34 by 0.08 um apart, and the V8 cuts 0.114 um,
because the default pitches break the kit's via spacing.

M8 and M9 carry no signals, so they are a dense mesh. With half the straps on each, the
first routed top dropped 4.2% on VDD against its 1.5% share. The band's rows end at the
SRAMs' halos, where the feeders' repair buffers and the SRAM clock buffers gather, and with
one strap of each net every 10.8 um those ends were fed from one side through the M1 rail:
1.76% on VDD and 1.78% on VSS (run r37). From the channel up, a second strap of each net
therefore runs halfway between the core's straps, with the grid builder's own via stacks,
and stops at the SRAM halos (``flow::interleave_straps``). The drop fell to 1.25% and 1.28%
(run r44). Where a halo stops a strap, a rail can still run up to 5.5 um past the last strap
of its net to the halo. The first layout of revision 2.3 put a leaf clock buffer and busy
flops on such an end and dropped 1.56% of VDD (run r71), so the floorplan blocks placement on
every row end beside an SRAM halo that lies more than 3.2 um (``rail_reach``) from the nearest
strap of either net, row by row around the end caps and taps. The final stage removes these
blockages before the fill. The drop fell to 1.25%. Over the tiles and the DAC strip the
straps stay 10.8 um apart: the whole grid at
5.4 um had moved the tree's wires and broken the DAC outputs' hold at FF (run r33). The
platform gives M8 and M9 no resistance, so the flow sets the extraction rules' 8.4e-3 and
8.9e-3.

Scan
~~~~

The tiles' chains pass straight through to ``scan_in`` and ``scan_out`` 0 to 31. The top's
flops are swapped as in the tile, except the four flops of the two reset synchronizers and the
spare flops, which stay plain and off the chains. The flops of each clock are cut into that
clock's chains by location: three on ``tx_clk`` of 1,172 or 1,173 flops, and one on
``ring_clk`` of 260 (run r71). Each
tx_clk chain takes one third of the width, under its own ports. No chain ends on the first
stage of a synchronizer.

Spare cells
~~~~~~~~~~~

The top's place stage adds fourteen clusters in the same way, each at the center of its
region's registers, because synthesis flattens the logic and only registers keep their
module's name:

.. list-table::
   :header-rows: 1

   * - Clusters
     - Region
     - Clock
   * - ``feeder_0`` to ``feeder_7``
     - ``g_lane[k].u_feeder.*``
     - ``tx_clk``
   * - ``engine_0``, ``engine_1``
     - ``u_engine.*`` without the write-back, west and east half by count
     - ``tx_clk``
   * - ``writeback_0``, ``writeback_1``
     - ``u_engine.u_writeback.*``, west and east half by count
     - ``tx_clk``
   * - ``bridge_tx_0``
     - ``u_bridge_tx.*``
     - ``tx_clk``
   * - ``ring_0``
     - ``u_ring_node.*``, ``u_bridge_ring.*``
     - ``ring_clk``

A cluster whose center falls on a macro or its halo moves to the nearest row outside it
(``feeder_4`` lands 8.4 um west of its center, beside lane 4's SRAM), and the soft blockage
keeps every cluster out of the DAC strip. Clusters inside the ring and engine regions join
them with the other cells that placement leaves there. The bridge's tx half and the west
write-back stages share one spot at the engine's west end, so their two clusters stand side by
side. Beside each of the eight ``REVISION`` tie cells at the ring node stands the opposite tie
cell, placed against its east side before legalization. The pool adds 302 cells and 32.4 um2,
and the placed top stands at 51.68% against 51.64% without it.

Clock tree
~~~~~~~~~~

The ``tx_clk`` tree follows the plan's trunk and H-tree. It is built by the top's clock stage
from the positions of the tiles, and the tree builder adds only the branches below its leaves.

* The root stands beside the pin at the southwest corner, one row above the core's bottom
  edge. The trunk rises on M7 over the west tile to the channel and runs east to its middle, and three levels of the H-tree join pairs of lanes at their midpoints down to one
  leaf buffer (BUFx16f) over each tile's clock pin.
* Above the leaves every stage is an INVx13 inverter, one at most every 150 um, eight from the
  pin to each leaf. An inverter takes about half the delay of a buffer of the same drive on
  these runs.
* The stages stand in the lowest channel rows, and their nets keep to M6 and M7 at 0.16 um.
  Their wires then run in the strip of tile halo below, which has no rows. In the rows, the
  grid's via stacks from the rails to the M7 straps block M2 to M6 at every strap, and a trunk
  routed there jumped to M7 at each of them.
* Each leaf carries its tile's clock pin and the band's registers of its lane. The tree
  builder balances the band's branches to the tile's own insertion, which the tile's final
  view gives as the clock tree path behind its pin (about 120 ps at SS). The branches behind
  the feeders' clock gates are built first, so that each gate is clocked early by its own
  branch.
* Each SRAM's clock pins (25 fF each) get a buffer of their own. A pattern SRAM is clocked from
  its lane's leaf, about 100 ps ahead of its registers, so its inputs need no hold buffer
  against its 50 ps hold time, while its read data still comes 196 ps after its clock at the
  earliest. The register files are clocked with the engine's registers.
* Each SRAM's clock buffer stands 8 um back from its clock pins, toward its logic, because
  the row ends at the halos are fed from one side only.
* The tile clock pins hang on the tree as the builder leaves them. The DAC outputs' hold
  comes from the delay cells in the DAC strip, and the DAC nets themselves keep no repair
  buffer, since one would move a single pin of the serializer's group.

``ring_clk`` gets a small tree of the builder's at the west end. On the routed top of run
r45, counted flat from the ``tx_clk`` port with its driver and the 5% derate, the flops
arrive between 519.6 and 565.3 ps at SS (skew 45.8 ps) and between 362.8 and 395.9 ps at FF,
under the 595 ps limit.

Placement results
-----------------

Both levels are placed timing driven at the slow corner, against the functional constraints
as read, with their 5% derates and 30 ps setup uncertainty, and ideal clocks. Repair fixes
slew, capacitance and fanout, and the layout is then legalized. Hold is shown as it stands
before the clock tree and is not repaired at this stage.

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Cells
     - Cell area (um2)
     - Utilization
   * - ``txffe_tile``
     - floorplan
     -
     -
     -
     - 11,750
     - 1,594.1
     - 52.23%
   * - ``txffe_tile``
     - place
     - 77.6
     - 0
     - -9.0
     - 12,985
     - 1,764.4
     - 57.76%
   * - ``txffe``
     - floorplan
     -
     -
     -
     - 14,014
     - 2,227.3
     - 38.41%
   * - ``txffe``
     - place
     - 2.4
     - 0
     - -3.1
     - 24,192
     - 3,167.2
     - 39.43%

The tile's worst paths run from the symbol window (``window_q``) into the T3 partial sums,
through the product select and three rows of full adders. The top first placed at -177.7 ps,
on the bridge's held address into its tx-side registers and on the configuration bus into the
outer lanes' pattern data registers. The bus is now registered in each feeder before its
decode, and the bridge's tx-side registers load through a clock gate, so both long runs end
on plain register-to-register hops. The worst path left is the bounded crossing of the capture
data back to the ring half. At 16 entries it placed at -18.2 ps (run r09), and at 32 entries
at +2.4 ps (run r25). Setup repair is not part of the placement stage.

The top's scan enable tree has 471 buffers in 23 levels, because it runs the length of the
die to every tile and band register. It is timed only in shift mode, at 100 MHz.

Not checked at this stage: the drop and the DRC of the via stacks, routing congestion, the
clock tree and hold. The top's figures rest on the tile's abstract and timing views, written from
its placed database, and on the SRAMs' typical-only views, so they are estimates.
