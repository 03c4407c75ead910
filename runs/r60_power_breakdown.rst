r60: where the power of release 2.0 goes
========================================

Run r60 splits the signed-off power of release 2.0 (run r59, commit 9626f3f) by hierarchy,
tile stage and class, for the next job's power planning. It ran no tool. ``make
power-breakdown`` read the per-instance tables that the sign-off power runs of r59 left in
its kept build folder (tile and top, at SS, TT and FF), the two hand-off netlists of that
build and the Liberty files that the TT runs read, and wrote the tables below to
``runs/r60_power_breakdown.inc``. Every figure is the TT power of the testbench's sustained
workload (``test=workload,seed=1``, 12,356 ns with ``tx_clk`` at 1 ns and ``ring_clk`` at
10 ns). The activity comes from a run without cell delays, so glitch power is left out. The
SS and FF runs of each level read the same activity file as its TT run (the same hash), on
their own libraries and parasitics, and are used here only for the LVT figures.

::

  make power-breakdown POWER_BUILD=<run r59's build folder> POWER_RUN='run r59 (commit 9626f3f)' \
    POWER_BREAKDOWN=runs/r60_power_breakdown.inc
  txffe_tile: 13521 instances in .../handoff/txffe_tile/txffe_tile.v, 11623 given out by cone, 15 split
  txffe_tile: clock tree 0.759, registers 2.474, combinational 2.519, macros 0.000 mW with leakage, as sign-off's report.json
  txffe: 25773 instances in .../handoff/txffe/txffe.v, 19046 given out by cone, 24 split
  txffe: clock tree 2.306, registers 3.431, combinational 5.374, macros 107.594 mW with leakage, as sign-off's report.json
  tile TT: 5.752 mW, top TT: 118.706 mW
  power breakdown: 0 failed, runs/r60_power_breakdown.inc

The tables add up to sign-off's own totals, 5.752 mW for the tile and 118.7 mW for the top.
The classes, each taken with its own leakage, give sign-off's clock, sequential and
combinational figures to the microwatt: 0.759, 2.474 and 2.519 mW in the tile, and 2.306,
3.431 and 5.374 mW at the top. The generator compares them with each level's
``report.json`` and stops where one is off by a microwatt, so a cell that the split lost or
counted twice would stop it.

The top counts each tile at the 5.752 mW of the tile's own TT run, as sign-off does, and
each SRAM at its typical-only Liberty view (33.6 mW for the ten) plus the specification's
3 mW for a 256x64 macro and 2 mW for a 128x64 register file (28.0 mW). Every SRAM figure is
therefore an estimate, and so are the top's total and its macros class, which include them.

How the groups were found
-------------------------

Registers keep their RTL names through synthesis
(``g_symbol[5].u_symbol.partial_sum_q[3]$_DFF_P_``), and so do clock gates, macros and the
cells that the layout scripts insert. Rules on those names and on the cell masters put each
instance in a group, and the first rule that matches takes it. An instance that no rule
takes, or a group that takes none, stops the generator.

* The tile's stages follow its register names: ``sym_q``, ``window_q`` and ``last_sym_q``
  for T1 and T2, ``partial_sum_q`` and ``partial_carry_q`` for T3, ``fir_code`` for T4 and
  ``dac_code_q`` for T5. Gray decoding has no logic of its own, because the product muxes
  take the Gray codes as selects.
* The lane reset stages (``g_lane[*].feeder_reset_n``, ``tile_reset_n``) count with the
  lane feeders, and the configuration bus stages (``g_cfg[*].u_cfg_pipe``) with the ring
  node and bridge.
* The clock tree class is the tree's buffers, found by name, and every clock gate (``ICG``
  masters), which stay in the group that owns them.
* Tie cells count with fill and taps even where a hierarchy names them, as the
  ``REVISION`` ties and the register files' pin ties are named.
* LVT cells are those whose master ends in ``_L``. SLVT (``_SL``) and RVT (``_R``) cells
  count among the cells and not as LVT, and all three are listed. Cells are each level's
  own standard cells without fill and taps, as the cell-mix check counts them, so macros
  stay out of both the cells and the leakage of that table.

How the logic was given out
---------------------------

Synthesis flattens each level and names every combinational cell ``_<number>_``, so about
10,000 cells a level (2.00 mW in the tile, 2.10 mW at the top) carry no hierarchy in their
names. The repair, port and scan buffers of the layout (1,754 in the tile, 9,034 at the
top) carry none either. We call both kinds cone cells and give them to groups from the
netlist connectivity. The generator reads each level's hand-off netlist (structural Verilog
without fill and taps) and takes pin directions from the Liberty files of the level's TT
power run. Each cone cell is followed forward through other cone cells to the first pins
that belong to no cone cell, and it takes the groups of those pins:

* A data or enable pin of a register or clock gate takes that instance's group.
* An SRAM pin counts with the hierarchy that holds the macro (``g_lane[*].u_feeder`` or
  ``u_engine``), so the SRAM row keeps only the macros' own power and the allowance.
* A tile pin at the top counts with the group whose registers drive it. ``sym_in``, the
  four tap ports, ``tap_load`` and ``tx_rst_n`` count with the lane feeders, and
  ``corr_wr_*`` with the adaptation engine.
* An output port counts with T5 (``dac_code`` of the tile), the DAC port strip
  (``dac_code`` of the top) or the ring node (``ring_out_*``).
* A scan pin (``SE``, ``SI``, the tiles' ``scan_en`` and ``scan_in``, ``scan_out``)
  counts with the scan buffer row, but only where the cell reaches nothing else. A buffer
  that also drives data pins is there for that path, so at the top 565 repair cells
  (0.117 mW) that reach both count with their data groups. In the tile no cell does.

A cell whose cone reaches more than one group gives each of them an equal part of its
power, in every class and at every corner. We split rather than keep a shared row, because
only 15 tile cells (11.5 uW) and 24 top cells (0.1 uW) are split, and a shared row would
hold almost nothing while hiding which groups they serve. In the tile, 7 of them (3
synthesis-named, 4 repair) feed both the window (T1, T2) and T3 and hold all of the 11.5
uW, and 8 repair cells feed T5 and the taps. At the top they are 3 synthesis-named and 21
repair cells among the engine, the ring node, the feeders and the reset synchronizers. The
group tables list them in their own column and count each once in the total.

A cone cell that ends in no group (an output that reaches nothing, or a clock tree buffer,
spare or tie), a netlist line that does not parse, a pin without a Liberty direction, a
net with two drivers, a combinational loop, or an instance of the table missing from the
netlist or the other way round (fill and taps aside) stops the generator. Every one of the
11,623 tile and 19,046 top cone cells ended in a group, and the instances and masters of
both netlists are those of the tables.

The per-hierarchy totals before and after, at TT:

.. list-table:: Tile groups before and after the logic was given out
   :header-rows: 1

   * - Group
     - Registers and clock gates only (mW)
     - With their logic (mW)
     - Share of the tile
   * - Symbol input and window (T1, T2)
     - 0.284
     - 0.394
     - 6.8%
   * - Tap registers and products
     - 0.002
     - 0.002
     - 0.0%
   * - Product select and carry-save sums (T3)
     - 1.169
     - 2.994
     - 52.1%
   * - Final add, rounding and saturation (T4)
     - 0.483
     - 0.818
     - 14.2%
   * - Output registers (T5)
     - 0.488
     - 0.707
     - 12.3%
   * - Correction table
     - 0.031
     - 0.034
     - 0.6%
   * - Scan enable, scan chain and scan port buffers
     - n/a
     - 0.026
     - 0.5%
   * - Repair, port and scan buffers
     - 0.516
     - n/a
     - n/a
   * - Logic with synthesis names
     - 2.002
     - n/a
     - n/a

.. list-table:: Top groups before and after the logic was given out
   :header-rows: 1

   * - Group
     - Registers and clock gates only (mW)
     - With their logic (mW)
     - Share of the top
   * - Lane feeders
     - 2.698
     - 6.315
     - 5.3%
   * - Adaptation engine and write-back
     - 0.456
     - 0.764
     - 0.6%
   * - Ring node, bridge and configuration bus
     - 0.216
     - 0.245
     - 0.2%
   * - Reset synchronizers
     - 0.005
     - 0.005
     - 0.0%
   * - Scan enable, scan chain and scan port buffers
     - n/a
     - 0.036
     - 0.0%
   * - Repair, port and scan buffers
     - 1.893
     - n/a
     - n/a
   * - Logic with synthesis names
     - 2.097
     - n/a
     - n/a

The other rows keep their figures: the tile's spares (0.028 mW) and clock tree (0.748 mW),
and at the top the DAC port strip (1.384 mW), the SRAMs (33.577 mW and the 28.000 mW
allowance, estimates), the tiles (46.017 mW), the clock tree (2.300 mW) and the spares
(0.062 mW).

Tables
------

.. include:: r60_power_breakdown.inc

What stands out for the next job
--------------------------------

* T3 is more than half of the tile (2.99 mW, 52.1%). Its 640 carry-save registers draw
  1.17 mW and the 8,104 synthesis-named and 1,231 repair cells of product select,
  correction select and carry-save reduction draw 1.82 mW. Its 5,600 AND-OR and OR-AND
  gates, which form the select muxes, take 0.54 mW and its 834 full adders 0.43 mW, so any
  saving in the FIR has to come from this stage.
* T4 holds 0.82 mW, of which 0.33 mW is the final add, rounding and saturation ahead of
  its 256 FIR registers, with 0.22 mW in 481 full adders.
* T5 holds 0.71 mW. The output registers are scan flops with only an inverted output, so
  256 inverters sit between them and the DAC pins, and these draw 0.19 mW of it. Over eight
  tiles that is 1.5 mW, which with the top's 1.38 mW DAC port strip comes to 2.9 mW for
  driving the 2,048 DAC pins.
* The tap products (251 cells) and the correction table (0.03 mW) draw almost nothing in
  this workload, because their registers hardly toggle in it (0.002 and 0.020 mW). The
  correction read select counts with T3, since it feeds the carry-save registers.
* The tile's clock tree is still 13.0% (0.75 mW), more than T4's logic.
* At the top, the lane feeders draw 6.3 mW, and their combinational power (3.62 mW) is
  more than their 3,008 registers draw (2.69 mW). Repair buffers are 1.57 mW of it, mostly
  rebuffers (3,872 cells, 1.09 mW) and hold buffers (1,319 cells, 0.27 mW). The feeders
  take 90.7% of the power that the top's cone cells draw.
* In the adaptation engine and write-back, 830 repair buffers draw 0.26 mW and its 638
  logic cells 0.05 mW. The ring node, bridge and configuration bus stay small (0.25 mW).
* The SRAMs and the tiles are still 90.6% of the top (61.6 and 46.0 mW). The SRAM figure
  is an estimate, and a real macro view would move it more than any change to the logic.
* The clock tree holds 35% of the tile's LVT leakage and 79% of the top's, and T3 now
  holds 49% of the tile's. Standard-cell leakage is small at every corner (25 uW for the
  whole block at TT, 292 uW at SS, whose libraries are at 100 C), against 1.29 mW of SRAM
  leakage at TT from the typical-only views.

No change follows from this record. What was not computed: any figure of the breakdown at
SS or FF beyond the LVT tables, and glitch power. The equal split is a convention for 39
cells and 11.6 uW, and every SRAM figure rests on typical-only views and the allowance.

Damaged inputs
--------------

We ran the generator on copies of r59's build in ``/tmp``, each with one fault. Every run
stopped with the line below and wrote nothing.

* The tile's TT table lost two fields on line 20,000:
  ``FAIL .../txffe_tile/power/instances.tsv:20000: unparsed line``.
* One T4 register was renamed in all three tile tables: ``instance
  g_symbol[7].u_symbol.fir_sum[3]$_DFF_P_ (SDFHx1_ASAP7_75t_R) is in no group``.
* The tile netlist lost the opening parenthesis of instance ``_14377_`` on line 20,003:
  ``FAIL .../handoff/txffe_tile/txffe_tile.v:20003: unparsed netlist line
  'AOI221xp5_ASAP7_75t_R _14377_ .A1(net607), .A2(net710), .B1('``.
* That instance was renamed in the netlist: ``_14377_ (AOI221xp5_ASAP7_75t_R) is not in
  .../txffe_tile.v``.
* Its output was cut from its loads: ``_14377_ (AOI221xp5_ASAP7_75t_R) ends in no group``.
* The tile's ``report.json`` gave a combinational figure 1 uW higher: ``the combinational
  class adds up to 2.518574 mW, sign-off's combinational_power_mw is 2.519574 mW``.
