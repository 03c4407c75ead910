Top at 32 entries: grid, tree and hold (r25)
============================================

The top was laid out again at 32 correction entries, with the second register file, and
the misses of its first sign-off run (r23) were taken on: the V6 spacing in the grid's via
arrays, the static drop, and hold at TT. Each layout ran the whole back end (about a minute
at eight threads). The drop was estimated after each run with the static solver on the
routed DEF, fed over the M9 pins, with the layer resistances and the instance powers of the
sign-off run r23 and each tile at 5.36 mW, because sign-off's own analysis takes 35 minutes.
Those estimates stand in for sign-off's ir check until the run of record (r26).

First layout at 32 entries
--------------------------

The first global route stopped with::

   [ERROR DRT-0073] No access point for g_lane\[0\].u_feeder.u_pattern_sram.u_macro/rd_out[0]
   (fakeram_256x64). 1452 pins have none

The tile is 1.08 um shorter at 32 entries, which moved the band, and the SRAMs' M4 pins no
longer fell on M4 tracks. Each SRAM is now raised to the first height at which its pins
meet the tracks (``flow::on_track_y``).

Static drop
-----------

The worst points of the first routed top were a row end beside lane 2's pattern SRAM, at
(240, 51.6), and the register file of lanes 0 to 3 (11.8% on VSS). At the row end sat a
trunk repeater and two H-tree inverters that the legalizer had moved 18 um up out of the
channel, because the configuration stage's region, which keeps other cells out, reached
down to the tree's rows. The register files, 8.4 um wide, are crossed by one or two of the
core's M7 straps.

.. list-table::
   :header-rows: 1

   * - Layout
     - VDD drop
     - VSS drop
     - Setup SS (ps)
     - Insertion (ps)
     - Hold buffers
   * - first at 32 entries, grid as in r23
     - 4.45%
     - 11.87%
     - +73.1
     - 568 to 594
     - 2.45%
   * - M7 at 5.4 um
     - 2.32%
     - 3.32%
     - +87.2
     - 604 to 645
     - 3.76%
   * - M7 at 5.4 um, M8 at 12 um, M9 at 24 um
     - 1.02%
     - 1.05%
     - +48.0
     - 603 to 654
     - 6.24%
   * - M8 at 12 um, M9 at 24 um
     - 4.19%
     - 11.75%
     - +81.0
     - 563 to 587
     - 2.47%
   * - the same, configuration regions above the tree rows
     - 2.04%
     - 11.75%
     - +100.4
     - 530 to 563
     - 2.35%
   * - the same, M7 straps of the SRAM grid at 5.4 um
     - 1.36%
     - 1.95%
     - +74.7
     - 528 to 560
     - 2.12%
   * - the same, register files 24.2 um apart
     - 1.21%
     - 1.42%
     - +61.7
     - 517 to 552
     - 6.12%

Denser M7 straps over the whole core lowered the drop but block M2 to M6 in every row with
their via stacks, which lengthened the band's clock wires and cost 40 to 90 ps of insertion
(over the 595 ps limit), and with the regions fixed they left setup at -39.9 ps at global
route. They were dropped. The kept grid has M7 at 10.8 um, M8 and M9 at twice the straps,
and M7 straps of the SRAM grid's own over each SRAM. The last point above 1.5% was the row
between the two register files, fed from one end only, because the SRAM grid had cut the
core's VSS strap next to the inner halo. At 24.2 um apart the halos stand clear of the
straps of both nets.

Hold
----

The typical corner joined the repairs. With that, the hold-buffer area rose to 6.1%, and
most of the new buffers sat on DAC nets, two to a net, which moved single DAC pins by up to
200 ps at SS (the top's arrival spread over all 2,048 pins grew from 44 to 208 ps). The DAC
nets now keep no repair buffer. Global route then stopped on the miss that the buffers had
covered::

   Endpoint: dac_code[1931] (output port clocked by tx_clk)
      238.5 ^ g_lane[7].u_tile/tx_clk (txffe_tile)
      361.3 v g_lane[7].u_tile/dac_code[139] (txffe_tile)
      373.6 ^ u_engine.a1_address[0]$_DFF_P_/CLK
      -12.2   slack (VIOLATED), corner fast

At FF the DAC outputs changed before the band's mean clock arrival plus the 8 ps hold
uncertainty. One buffer at each tile's clock pin, added once the tree is balanced, sets
the tiles' registers behind the band's. Two buffers passed too (+77.6 ps) but put the
latest tile register at 596 ps, over the insertion limit, so one is kept.

.. list-table::
   :header-rows: 1

   * - Figure
     - r20 (16 entries)
     - r25
   * - Setup SS, flow's report
     - +46.1 ps
     - +18.5 ps
   * - Hold TT, FF
     - not repaired at TT, +0.5 ps
     - +7.9 ps, +0.6 ps
   * - Insertion, top registers
     - 542 to 587 ps
     - 526 to 561 ps
   * - Tile clock pins
     - 418 to 450 ps
     - 418 to 435 ps
   * - Hold buffers
     - 2.0%
     - 1.83%
   * - Static drop, estimate
     - 4.23% VDD (sign-off, tiles at 0 mW)
     - 1.21% VDD, 1.42% VSS
   * - Utilization
     - 37.3%
     - 39.9%

Setup came out between +2 and +100 ps over these runs for small changes, and the last
layout's worst path is the register file's read enable from the engine's address register
(+18.5 ps). The V1.S.3 markers of r23 and the sign-off figures were not checked here.
