r30 and r31: seven-track tile and the new outline
=================================================

The top could not reach 52% with the tile row at nine tracks a DAC pin, because the row fixed
the core at 952.6 um and the stack of tile, channel and SRAM band needed 76 um of height where
52% allowed 71.7 um. We narrowed the tile to seven M5 tracks a pin (0.336 um), which makes a
slice 2.688 um wide, too narrow for two scan flops side by side. Each slice's output register
of bit b now stands in row b and its FIR register in row 8 + b, both centred on the pin. The
tile's M5 straps moved into the gaps between pin columns.

The top is now as wide as the shorter row (755.6 um core) and as tall as the counted area
needs at 52% (345 rows), with the tiles on a strip of four rows that holds the 2,048 DAC port
buffers and the SRAMs along the north edge. Both levels were built from commit 607c1a5's
settings.

Tile, run r30
-------------

The flow gave +113.5 ps setup at SS, +13.6 ps hold at FF, a DAC arrival spread of 11.5 ps and
58.24% routed. The slice registers stand at most 0.72 um from their pins. Sign-off failed on
two items:

::

  FAIL  drc  fail rule/V1.S.3: 8 of 'Min. corner-to-corner spacing between two V1 instances—both
             without a 5 nm M2 end-cap : 30nm' at (71.06, 15.10) in txffe_tile ...
  FAIL  record  fail wire_length_um: 81447, recorded as 88076

Reading the GDS at the markers showed each one between a grid cut of the M1-to-M5 via stack
on a rail and a V1 cut drawn inside a neighbouring cell (SDFHx1 at all four read). The cell
abstracts carry no V1, so neither the router nor its keep-out around the grid cuts can see
them. Growing the keep-out from 12 to 30 nm left 7 of the 8 markers. The final stage now
rebuilds each rail via from single cuts and leaves out every cut within 30 nm of a cell's own
cut, from a table of 36 cells written from the kit's cell layouts (62 cuts removed in 45 vias
of 2,176). A DRC-only sign-off run on that tile passed (3 of 3). The record item follows the
new layout's wire length.

Top, run r31
------------

The first placement missed setup by 325 ps. The placer had filled the empty strip rows under
the tiles with feeder logic 40 um from its loads, and a soft blockage over the strip took the
miss to 88 ps. The feeder regions then fenced the feeders' registers into the band while
their gates, which carry no module name after synthesis, spread into the channel. Without the
feeder regions the miss at placement was 9.6 ps, and the routed top met setup by 54.7 ps in
the flow's own timing. The strip's top M1 rail touched the tiles' M1 obstruction (8 router
shorts), so one empty row now stands between the strip and the tiles.

The partial sign-off run passed electrical, clocks and sdc. The port-buffer item, open as a
fault of the command until now, passes with the strip of buffers.

::

  OPEN  slack  fail hold/func/FF: -0.012503 ns, u_engine.a2_value[9]$_DFF_P_/QN to
               u_engine.g_bank[1].u_sram.u_macro/wdata_in[9]; 21 of 8966 endpoints miss
  OPEN  ir     fail drop/VDD: 1.797 % (at most 1.5), 12.6 mV at rebuffer2820 (212.571, 92.07)
               fail drop/VSS: 1.805 % (at most 1.5), 12.6 mV at rebuffer9760 (738.018, 91.8)

The lane-data input hold misses of runs r27 to r29 are gone. The remaining hold miss is the
second register file's write data, launched from registers on lane 3's branch of the H-tree
and captured on lane 4's. Loading sign-off's own SPEF files into the flow's timing session
reproduced sign-off's slack on that path (-12.6 ps against -12.5 ps), so the whole difference
from the flow's +1.2 ps lay in the parasitics. Sign-off's extraction sets a resistance on
every cut layer first (17.2 ohms on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 on V8
and V9), and the flow's did not, so its FF clock paths read about 15% fast (264 ps against
304 ps to the launching register). Setting the same values on the cut layers before the
router's extraction changed none of the flow's figures (the path read +1.2 ps again), so
that setting was taken out and the difference stays open.

A probe of the static drop on r31's routed layout, with sign-off's instance powers, read
1.80% with the M7 straps 10.8 um apart, as sign-off did, and 1.22% at 5.4 um. Built at 5.4 um,
the top stopped at global route with 512 DAC outputs missing hold at FF by up to 7.1 ps, so
the grid went back to 10.8 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - r27 (old outline)
     - r31 (new outline)
   * - Die
     - 956.9 x 98.8 um
     - 759.9 x 95.3 um (72,425 um2)
   * - Utilization, routed
     - 39.8%
     - 51.9% (flow)
   * - Hold at FF, sign-off
     - -28.6 ps
     - -12.5 ps
   * - Setup at SS, sign-off
     - +58.6 ps
     - +36.0 ps
   * - Static drop, sign-off
     - 2.01% VDD, 2.38% VSS
     - 1.80% VDD, 1.81% VSS
   * - Insertion to the tile flops (flow, SS)
     - about 585 ps
     - 491 to 513 ps

Not run on the new outline: sign-off's drc, lvs and the rest of the full run at the top, and
the project checks at both levels.

Tile, run r32
-------------

The tile rebuilt with the trimmed rail cuts and the flow's new extraction signed off:

::

  PASS  drc          3 of 3 items passed, 903 s
  PASS  slack        30 of 30 items passed, 197 s
  PASS  ir           2 of 2 items passed, 654 s
  SIGNOFF PASS txffe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Setup +120.3 ps, hold +13.0 ps, static drop 0.60% on VDD and 0.59% on VSS, 5.73 mW. Its
figures are written to runs/signoff.csv. The project checks were not run on it.
