r40 to r45: the top's drop, clock pin, insertion and port references
====================================================================

These runs closed what run r37 left open at the top: the static drop (1.76% VDD, 1.78% VSS
against 1.5%), the clock insertion (595.8 ps against 595 ps) and the ``tx_clk`` pin, which
stood 41.5 um up the west edge instead of at the southwest corner. The tile's layout did not
change in any of them (its final DEF kept the same hash), so its sign-off run r38 stands.

Static drop
-----------

Sign-off's voltage map of r37 showed the drop confined to short rail ends. Along the row at
y = 92.07 um the VDD drop was below 0.5 mV up to the pattern SRAM of lane 2, then rose from
1.6 mV to 12.3 mV over the 10 um between the last M7 strap (x = 221.9 um) and the SRAM's
halo, where the repair buffers of the feeder and an SRAM clock buffer (BUFx12f) stand. With
one strap of each net every 10.8 um, such a row end is fed from one side through an M1 rail.

A probe of r37's routed database with sign-off's instance powers and resistances read the
same 1.76% and 1.78% as sign-off. With a second strap pair copied halfway between the core
grid's straps over the band only, it read 1.26% on both nets. The flow now adds those straps
(``flow::interleave_straps``) from the channel up, with the grid builder's own via stacks,
stopping at the SRAM halos. The grid over the tiles and the DAC strip, and so the tree's
channel below the band, is unchanged. In r40 the copies started at the SRAMs' halos and the
worst point moved to the leaf clock buffers in the channel (1.77% VDD at (237.3, 43.5)); from
r41 on they start at the channel.

.. list-table::
   :header-rows: 1

   * - Run
     - VDD drop
     - VSS drop
     - Worst point
   * - r37
     - 1.76%
     - 1.78%
     - row ends at the pattern SRAMs' halos
   * - r40 (partial)
     - 1.77%
     - 1.55%
     - leaf clock buffers in the channel
   * - r43 (partial)
     - 1.39%
     - 1.21%
     - engine register at the band's bottom row
   * - r44 (partial)
     - 1.25%
     - 1.28%
     - ``tx_clk_root`` and a leaf buffer

Clock pin and insertion
-----------------------

The routed tree of r37 gave 453.1 ps at lane 2's tile clock pin and 421.9 ps at lane 7's.
Below the leaf, each tile pin stood behind two levels of the tree builder's buffers and a
BUFx2 that delayed every tile flop by 27 ps at SS. That buffer had been added so that the
DAC outputs met hold at FF against the reference register of the port budgets.

The hold of the DAC outputs now comes from the data path: the port buffers in the DAC strip
are delay cells (HB4xp67), and the tile clock delay is gone. The output budget of 350 ps
leaves over 300 ps at SS for that. With the tile delay gone and the pin at the southwest
corner (the trunk rises on M7 over the west tile), run r41 stopped at global route with
DAC hold at -31.3 ps in the flow, because the DAC port buffers were still BUFx2. In r42 the
slower buffers let timing-driven placement rebuffer the DAC nets into the channel (DAC
arrival spread 224.7 ps over the block). From r43 on the buffers and their nets are kept from
repair from the floorplan on.

The delay cells added 60 um2 to the routed estimate, and rounding the core's height up gave
r42 and r43 a 346th row (die 759.888 x 95.580 um, 72,630 um2 against the 72,500 um2 goal).
From r44 the height is rounded to the nearest row: 345 rows, 95.310 um, 52.04% routed.

.. list-table::
   :header-rows: 1

   * - Figure (project checks)
     - r37
     - r43
     - r44
   * - Insertion at SS
     - 595.8 ps
     - 558.7 ps
     - 565.3 ps
   * - Skew at SS
     - 71.6 ps
     - 48.3 ps
     - 45.7 ps
   * - DAC spread per tile at SS
     - 10.4 ps
     - 10.2 ps
     - 10.2 ps (10.2 ps in r45)

Port references
---------------

The constraints time every port against one register near the mean clock arrival. Sign-off
picks it for each corner on extracted arrivals. The flow, with three corners in one
session, takes one register for all of them, and its ECO and final stages had read the
constraints before extraction.

::

  r40  sign-off hold/func/FF: -0.6 ps, lane_data[260] to g_lane[4].u_feeder.lane_word_q[4]
       reference at 309.6 ps in sign-off, 311.7 ps in the flow, which read +1.4 ps
  r43  sign-off hold/func/FF: -0.3 ps, lane_data[180] to g_lane[2].u_feeder.lane_word_q[52]
       reference at 310.2 ps in sign-off, 311.9 ps in the flow, which read +1.3 ps
  r44  flat check hold func FF: -0.2 ps, lane_data[267] to g_lane[4].u_feeder.lane_word_q[11]
       reference at 306.9 ps in the flat check, 310.5 ps in the flow, which read +3.3 ps

Both stages now read the constraints again after extraction, and the ECO repairs hold to the
lag of its reference behind the register that sign-off would pick at each corner, taken on
the early arrival for inputs and the late one for outputs (2.11 ps in r44, where sign-off's
slack then passed). The flat check counts from the mean over every flop, the tiles' own
included, which stood 3.6 ps earlier still at FF, so the ECO keeps 4 ps more hold at the
ports (run r45).

.. list-table::
   :header-rows: 1

   * - Hold at FF
     - r44
     - r45
   * - Flow, final stage
     - +2.8 ps
     - +7.0 ps
   * - Sign-off slack item
     - +2.8 ps
     - +6.9 ps
   * - Flat check
     - -0.2 ps
     - +3.4 ps

Setup at SS stayed at +37.4 ps in sign-off and +40.8 ps in the flat check, and the ECO added
48 hold buffers (1,492 in all, 3.76% of the cell area).

Per-corner figures on r45's layout
----------------------------------

Sign-off takes power at TT alone, and the project's clock check runs at SS and FF. On r45's
layout, which run r46 later rebuilt byte for byte, the power item ran under the per-corner
configurations of commit 57455fb (``signoff/NAME.power_SS.toml`` and ``power_FF.toml``, with
``--only power``), and the clock check once at TT:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Tile power
     - 4.55 mW
     - 5.73 mW (r46)
     - 7.46 mW
   * - Top power, tiles at their TT run
     - 116.6 mW
     - 118.9 mW (r46)
     - 122.3 mW
   * - Top insertion, flat
     - 565.3 ps (r46)
     - 454.6 ps
     - 395.9 ps (r46)

Not run
-------

Runs r40, r43 and r44 ran sign-off's grid, electrical, parasitics, slack, ir and clocks only,
and r45 its parasitics and slack. The full run on the final layout is the release run, from
a clean checkout.
