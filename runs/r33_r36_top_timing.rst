r33 to r36: the top's grid, clock leaves and extraction
=======================================================

These runs worked on the top of the new outline after run r31, which left hold at FF
(-12.5 ps on 21 endpoints) and the static drop (1.80%).

Grid, run r33
-------------

A probe of r31's routed layout with sign-off's instance powers read 1.80% with the M7 straps
10.8 um apart, as sign-off did, and 1.22% at 5.4 um. Built at 5.4 um, the top stopped at
global route:

::

  FLOW FAIL txffe route: timing at global route is too far off to route in detail: ...
    hold_wns_fast_ps -7.1 hold_tns_fast_ps -2211.4
  final |  0 |  23 |  0 | +0.0% |  -7.118 | -2211.391 | dac_code[1730]

The DAC outputs, whose nets are kept from repair, missed hold at FF. The straps went back to
10.8 um, and the drop stays open.

Stale GDS, run r34
------------------

A full sign-off run was started on the top's GDS as streamed before the tile's rail cuts
were trimmed, and it was stopped once LVS failed on it:

::

  FAIL  lvs  fail gds/cells: 1 cells differ between the GDS and the database: txffe_tile is not
             drawn as in its library

The top's GDS is now streamed again before each sign-off run (``make gds-top``).

Clock leaves, run r35
---------------------

The 21 misses of r31 were the second register file's write data. The engine's registers
stood on both sides of the center and were cut into lanes 3 and 4 by x, so the data left
lane 3's branch of the H-tree and met the register file's clock on lane 4's, 88 ps later at
FF in sign-off's timing. Every engine register now hangs on lane 3's leaf with both register
files. Sign-off's slack check then left one endpoint:

::

  fail hold/func/FF: -0.008994 ns, u_engine.u_writeback.g_pair[3].entry_q[2]$_DFFE_PP_/QN to
       g_lane[4].tile_reset_n$_DFF_P_/SI; 1 of 8966 endpoints miss

Extraction, run r36
-------------------

The flow had read that scan hop as met. Run r31 had shown that the whole gap between the
flow's and sign-off's timing lay in the parasitics, and that setting the cut layers'
resistance before the router's own extraction changed nothing. The ECO and final stages now
write the routed DEF and have OpenROAD extract it with the cut resistances that sign-off
sets (17.2 ohms on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 on V8 and V9), then
read that SPEF for their repairs and reports.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow before
     - Flow after
     - Sign-off
   * - Tile setup, SS
     - +113.5 ps
     - +120.2 ps
     - +120.3 ps (r32)
   * - Tile hold, FF
     - +13.6 ps
     - +13.0 ps
     - +13.0 ps (r32)
   * - Top hold, FF
     - +2.4 ps (r35)
     - +0.8 ps
     - -9.0 ps (r35), +3.1 ps (r36)
   * - Top setup, SS
     - +39.3 ps (r35)
     - +41.0 ps
     - +18.7 ps (r35), +33.8 ps (r36)

The partial sign-off run r36 passed slack (42 of 43 items, the 43rd asking that the pending
row be removed), clocks and electrical. The tile's layout did not change (its ECO stage had
nothing to repair), so its sign-off run r32 stands.

Not run in r33 to r36: sign-off's drc, lvs, ir and the rest of the full run at the top, which
the full run r37 on the same layout covers.
