Timing constraints
==================

The block is timed at two levels and in two modes. The top carries the specification's
port budgets on ``tx_clk`` and ``ring_clk`` and bounds the few signals that cross between
them. The lane tile is hardened once and timed alone, so its port budgets are derived here
from the top's floorplan, and they must add up with the top's own share of every path that
crosses the tile's edge. All figures are in ps and fF.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``constraints/txffe_tile.func.sdc``, ``constraints/txffe_tile.shift.sdc``
     - Tile clock, mode and scan ports for each mode
   * - ``constraints/txffe_tile.ports.sdc``
     - Tile drivers, loads and port budgets, shared by both modes
   * - ``constraints/txffe.func.sdc``, ``constraints/txffe.shift.sdc``
     - Top clocks, mode and scan ports for each mode
   * - ``constraints/txffe.ports.sdc``
     - Top drivers, loads, SRAM derates and port budgets
   * - ``constraints/txffe.crossings.sdc``
     - Bounds on the clock crossings and the asynchronous resets
   * - ``constraints/common.sdc``
     - Units check, on-chip variation, propagated clocks after the tree

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``tx_clk`` period
     - ``ring_clk`` period
     - ``scan_en``
   * - ``func``
     - 1000
     - 10000
     - 0
   * - ``shift``
     - 10000
     - 10000
     - 1

Every clock has a setup uncertainty of 30 ps and a hold uncertainty of 8 ps in both modes.
The two clocks come from separate sources, so no path between them is timed as
synchronous. Each crossing has its own bound instead (see Crossings below). ``scan_en`` is
held by case analysis in both modes and needs no input delay.

Conditions at every port
------------------------

* Cells and nets are derated by 5% early and late. The pattern and accumulator SRAMs
  (``fakeram_256x64``, ``fakeregfile_128x64``) have only a typical view, so they are derated
  by 10% either way. Figures that rest on their timing are estimates.
* Data inputs are driven by an RVT ``BUFx2_ASAP7_75t_R``. At the tile this is the weakest
  register or repeater that the top leaves on a net of this length. At the top it stands for
  the neighbouring block's driver.
* Clock pins are driven by an RVT ``BUFx4_ASAP7_75t_R``, a leaf buffer of the top's tree at
  the tile and the PLL's output stage at the top.
* We set no slew or capacitance limit beyond Liberty's, so no clock-path slew needs a
  measurement of our own.

.. list-table::
   :header-rows: 1

   * - Output
     - Load
     - Reason
   * - Top ``dac_code``
     - 5
     - The serializer's first stage abuts the pins.
   * - Top ``ring_out_*``, ``scan_out``
     - 10
     - The run to the next block's ring input or to the test access wiring.
   * - Tile ``dac_code``
     - 6
     - The serializer input and the top's abutting pin.
   * - Tile ``scan_out``
     - 10
     - The top's run toward its north pins up to the first repeater.

Top port budgets
----------------

These are the specification's budgets. They count from the mean clock arrival at each
port's registers, as sign-off times them, and every minimum is 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (max)
     - Output delay (max)
   * - ``lane_data``
     - ``tx_clk``
     - 500
     -
   * - ``bc_valid``, ``bc_data``
     - ``tx_clk``
     - 450
     -
   * - ``dac_code``
     - ``tx_clk``
     -
     - 350
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 4000
     - 4000

The same budgets stand in shift mode, because they describe the neighbours and not the
period.

Tile budgets
------------

The floorplan in the Design plan places the tiles in one row along the south edge, a
channel of about 20 um above them and the feeder band above that. Every tile input is
launched by a top register in the band or the channel, and every output register drives a
DAC pin straight through the abutting top pin. We take the top's share of a tile input as
the clock skew between the launching register and the tile's port registers, plus the
launching register's clock-to-output and the run to the tile pin. The tile's input delay is
that share rounded up.

The figures below are read from the kit's SS Liberty (RVT) with the 5% late derate, and the
wire from the platform's RC values for M4 to M6 (about 0.17 fF/um and 12 to 20 ohm/um).

.. list-table::
   :header-rows: 1

   * - Item
     - Delay
   * - Skew between any two registers of the block (the specification's limit)
     - 100
   * - Register clock-to-output into a nearby repeater (``DFFHQNx1``, 2 fF)
     - 89
   * - Repeater driving a 55 um segment (``BUFx4``, 9.5 fF)
     - 70
   * - Distributed wire delay of a 55 um segment
     - 5
   * - Register setup
     - 30

.. list-table::
   :header-rows: 1

   * - Tile port
     - Launched at the top by
     - Run
     - Top share
     - Input delay
     - Left in the tile
   * - ``sym_in``
     - The feeder's P2 register, in the band above the tile
     - 55 um across the channel, one repeater
     - 100 + 89 + 70 + 5 = 264
     - 270
     - 670
   * - ``tap_*``, ``tap_load``
     - The feeder's tap and load registers, anywhere in its part of the band
     - 110 um, two repeaters
     - 100 + 89 + 140 + 10 = 339
     - 340
     - 600
   * - ``corr_wr_*``
     - The write-back bus's second stage, one for each pair of tiles, in the channel over
       the gap between them
     - 110 um to either tile, two repeaters
     - 339
     - 340
     - 600
   * - ``tx_rst_n``
     - The lane's last reset stage at the tile's north edge
     - 20 um, no repeater
     - 100 + 89 + 10 = 199
     - 200
     - 740

The last column is the period less the setup uncertainty, the input delay and the setup
time. ``sym_in``, ``tap_*`` and ``corr_wr_*`` are registered at the tile's north edge, so
they need far less. ``tx_rst_n`` needs the most, because it fans out to the 256 output
registers along the south edge and to the tap logic through a tree about four buffers deep.

``dac_code`` leaves the tile through pins that abut the top's south pins. The tile's output
delay is therefore the top's 350 ps plus 10 ps for the top's short run from the tile edge to
the die edge, 360 ps in all. That leaves 610 ps for the output register, the port buffer and
the pin, which is far more than needed. The tighter rule at these pins is the 40 ps arrival
spread.

Every tile minimum is 0, the same as the top's. The earliest arrival at a tile pin is a
register's clock-to-output at FF (about 36 ps) plus its run, less the skew by which the
launching register's clock leads the tile's. Where that lead is larger, the top pads the
path, and the top's flat hold check covers it.

Scan ports
----------

In shift mode the tester gets 40% of the shift period at each end of a chain, 4000 ps at the
top's pins. While ``scan_en`` is low the tester holds the scan ports still, so in functional
mode they only stay timed, with 100 ps at the top's pins. Chains 0 to 34 are timed on
``tx_clk`` and chain 35 on ``ring_clk``.

At the tile, the top's run between its north pins and the tile's scan pins adds 300 ps, about
four repeated segments or 220 um. This holds only if each tile's scan pins at the top lie on
the north edge within about 200 um of that tile.

.. list-table::
   :header-rows: 1

   * - Ports
     - ``func`` (max)
     - ``shift`` (max)
   * - Top ``scan_in``, ``scan_out``
     - 100
     - 4000
   * - Tile ``scan_in``, ``scan_out``
     - 400
     - 4300

Crossings
---------

The bridge's ring half (``u_bridge_ring``) sits with the ring node at the west end and its tx
half (``u_bridge_tx``) at the center of the band, so every crossing runs about 500 um. With
the segment figures of the tile budgets that is 89 + 9 x 75 = 764 ps at SS. Each crossing is
bounded by ``set_max_delay -ignore_clock_latency`` to one ``tx_clk`` period, counted from the
launching register's clock pin, and its hold check is cut with ``set_false_path -hold``. No
clock groups or false paths for setup are used.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Bound
     - Reason
   * - ``ring_clk``
     - ``u_bridge_tx.u_request_sync`` first flop
     - 1000
     - A level into a two-flop synchronizer. Its delay only lengthens the handshake.
   * - ``u_bridge_ring.request_write``, ``request_address``, ``request_data``
     - ``tx_clk`` registers
     - 1000
     - Held data, qualified by the synchronized request.
   * - ``tx_clk``
     - ``u_bridge_ring.u_acknowledge_sync`` and ``u_tx_ready_sync`` first flops
     - 1000
     - Levels into two-flop synchronizers.
   * - ``u_bridge_tx.return_data``
     - ``ring_clk`` registers
     - 1000
     - Held data, qualified by the synchronized acknowledge.
   * - ``tx_rst_n``
     - ``u_tx_reset_sync`` flops
     - 1000
     - Asynchronous assertion, release synchronized on ``tx_clk``.
   * - ``ring_rst_n``
     - ``u_ring_reset_sync`` flops
     - 1000
     - Asynchronous assertion, release synchronized on ``ring_clk``.

The held fields need the tightest bound. The ring half loads them on the edge that raises
the request, and the tx half takes them on the second ``tx_clk`` edge after the request
reaches its synchronizer, at the earliest. Data that arrives within one period of its launch
is therefore stable for at least one more period, however early the request arrives and
however the first flop resolves. Capture data toward the ring has the same margin in
``ring_clk`` periods, which is ten times larger. The synchronizer inputs carry no such
relation. Their bound is small against the 7 to 10 ``ring_clk`` cycles of a handshake that the
Interface specification (Bridge) states.

The resets reach only their own synchronizer's two flops. The minimum reset is 8 cycles of
its clock (Interface specification, Clocks and resets), so a bound of one ``tx_clk`` period is
short against it, and assertion reaches both flops together. The reset ports have no input
delay, because nothing outside is timed against them.

The exceptions name ports, clocks and the flat register names of the synthesized netlist
(``u_bridge_tx.u_request_sync.meta_q`` and so on), never module pins, because sign-off reads
the layout flat. A rename in the bridge or synchronizer RTL must be followed here.

Before and after the clock tree
-------------------------------

Port budgets are set with ``at_mean_arrival`` from the sign-off helper, after clocks, case
analysis and loads. Before the tree it gives only the clock. The layout flow reads the
constraints again after the tree with ``::clock_tree_built`` set to 1, and then the clocks
are propagated and each budget refers to the register nearest the mean arrival. Each port
gets one input or output delay per side, because an input delay with a reference pin can't
be replaced in the timer.

The tile's timing views are written with ``::abstract_views`` set to 1. The clock pin then
has no driving cell, because an abstract adds the driver's delay to every arc.

In shift mode the timer passes no rising edge through a clock gate whose test enable is held
at 1, so the registers behind the tile's and the feeders' clock gates are untimed there, and
the top shows their loads as unconstrained endpoints. Sign-off times them. The scan hops into
and out of those registers are timed in functional mode, where the scan flops keep their
scan-input checks, on the same clock paths and with the same hold uncertainty. Hold repair in
functional mode therefore covers them, and an unconstrained-endpoint check in the layout
flow belongs to functional mode only.

The top's flow repairs hold on its ``tx_clk`` inputs (lane data, back channel and the
``tx_clk`` scan inputs) against a minimum input delay of -35 ps in place of 0, and then
reads the constraints again. Sign-off's extraction put the band's input registers about
30 ps later against the mean arrival than the flow's did, and those inputs missed hold at
FF by 34 ps (run r26). The margin lives in the flow only, and the committed constraints
keep 0.

The reference register is not always the one that sign-off takes. With three corners in
one session, the flow's timer takes one register for every corner, while sign-off takes
the register nearest the mean at each corner on its own extraction. The flow therefore reads
the constraints again after its own extraction, and its ECO repairs hold to the lag of its
reference behind sign-off's plus 4 ps at every end.

The project's flat check counts the mean over every flop, the tiles' own included, and the
tiles' views hide those flops from the top's flow. The ECO stage therefore times the routed
top flat with the tile's final netlist and parasitics, in a session a corner
(``flow/txffe/flat_reference.tcl``), and finds the register that the flat check will refer
each clock's ports to. Where that register's early arrival comes before the flow's own
reference, the ECO lowers the clock's minimum input delays by the difference for its
repair; where its late arrival comes after, it raises the minimum output delays. On the
layout of run r72 the flat ``tx_clk`` reference, a register inside a tile, leads by 7.0,
7.2 and 5.2 ps at SS, TT and FF, so the ``tx_clk`` inputs are repaired 7.2 ps further; the
``ring_clk`` references differ by 0.02 ps at most. As with the -35 ps above, the committed
constraints are unchanged.

Sign-off configuration
----------------------

The tile's limits lock only its clock, so the tile's configuration must carry its budgets
as port entries. The top's locked entries cover functional mode only, so shift mode and the
scan ports need entries too.

.. list-table::
   :header-rows: 1

   * - Level
     - Ports
     - Modes
     - Entry
   * - Tile
     - ``sym_in*``
     - both
     - ``input_ns = [0.0, 0.27]``
   * - Tile
     - ``tap_*``, ``corr_wr_*``
     - both
     - ``input_ns = [0.0, 0.34]``
   * - Tile
     - ``tx_rst_n``
     - both
     - ``input_ns = [0.0, 0.2]``
   * - Tile
     - ``dac_code*``
     - both
     - ``output_ns = [0.0, 0.36]``, ``load_ff = 6``
   * - Tile
     - ``scan_in*``, ``scan_out*``
     - ``func``
     - ``input_ns``, ``output_ns = [0.0, 0.4]``, ``load_ff = 10``
   * - Tile
     - ``scan_in*``, ``scan_out*``
     - ``shift``
     - ``input_ns``, ``output_ns = [0.0, 4.3]``, ``load_ff = 10``
   * - Both
     - ``tx_clk``, ``ring_clk``
     - both
     - ``driver = "BUFx4_ASAP7_75t_R"``
   * - Both
     - every other input
     - both
     - ``driver = "BUFx2_ASAP7_75t_R"``
   * - Top
     - ``dac_code*``
     - both
     - ``load_ff = 5``
   * - Top
     - ``ring_out_*``, ``scan_out*``
     - both
     - ``load_ff = 10``
   * - Top
     - ``lane_data*``, ``bc_*``, ``dac_code*``, ``ring_*``
     - ``shift``
     - The functional budgets above
   * - Top
     - ``scan_in*``, ``scan_out*``
     - ``func``
     - ``input_ns``, ``output_ns = [0.0, 0.1]``
   * - Top
     - ``scan_in*``, ``scan_out*``
     - ``shift``
     - ``input_ns``, ``output_ns = [0.0, 4.0]``

What was checked
----------------

No layout existed yet, so every check ran on trial netlists of the current RTL with ideal
clocks and no parasitics.

* OpenSTA read each of the four mode files with the SS Liberty, before and after setting
  ``::clock_tree_built``. For the tile, ``check_setup -verbose`` is clean in both modes. For
  the top, it lists only the two reset ports (no input delay, by intent), the 32 tile scan
  outputs that the tile leaves unstitched, and in shift mode the endpoints behind held clock
  gates described above.
* On the top, every path from ``ring_clk`` to ``tx_clk`` and back falls in the path-delay
  group, so each crossing is bounded by an exception and none is timed as synchronous.
* Synthesis read both levels' functional files without a warning.
* An early sign-off run (lock, sdc, constrained, exceptions) passed at both levels with a
  configuration that carried the entries above. The top was timed with the tile as an
  abstract of a trial synthesis. Whether the exceptions still match once the scan chains
  are stitched, and every check that needs slack, clock latency or parasitics, is not yet
  judged.
