r60: where the power of release 2.0 goes
========================================

Run r60 splits the signed-off power of release 2.0 (run r59, commit 9626f3f) by group and
by class, for the next job's power planning. It ran no tool. ``make power-breakdown`` read
the per-instance tables that the sign-off power runs of r59 left in its kept build folder
(tile and top, at SS, TT and FF) and wrote the tables below to
``runs/r60_power_breakdown.inc``. Every figure is the TT power of the testbench's sustained
workload (``test=workload,seed=1``, 12,356 ns with ``tx_clk`` at 1 ns and ``ring_clk`` at
10 ns). The activity comes from a run without cell delays, so glitch power is left out. The
SS and FF runs of each level read the same activity file as its TT run (the same hash), on
their own libraries and parasitics, and are used here only for the LVT figures.

::

  make power-breakdown POWER_BUILD=<run r59's build folder> POWER_RUN='run r59 (commit 9626f3f)' \
    POWER_BREAKDOWN=runs/r60_power_breakdown.inc
  tile TT: 5.752 mW, top TT: 118.706 mW
  power breakdown: 0 failed, runs/r60_power_breakdown.inc

The tables add up to sign-off's own totals, 5.752 mW for the tile and 118.7 mW for the top.
The top counts each tile at the 5.752 mW of the tile's own TT run, as sign-off does, and
each SRAM at its typical-only Liberty view plus the specification's 3 mW for a 256x64 macro
and 2 mW for a 128x64 register file (28.0 mW for the ten), so every SRAM figure is an
estimate. The classes, each taken with its own leakage, give sign-off's clock, sequential
and combinational figures to the microwatt: 0.759, 2.474 and 2.519 mW in the tile, and 2.306,
3.431 and 5.374 mW at the top.

How the groups were found
-------------------------

Groups come from the instance names and cell masters of the tables alone, and the first
rule that matches an instance takes it. An instance that no rule takes, or a group that
takes none, stops the generator. Registers keep their RTL names through synthesis
(``g_symbol[5].u_symbol.partial_sum_q[3]$_DFF_P_``), and so do clock gates, macros and the
cells that the layout scripts insert. Synthesis flattens each level, though, and names
every combinational cell ``_<number>_``, so that logic carries no hierarchy. It forms a
group of its own at each level (9,869 cells and 2.00 mW in the tile, 10,012 cells and 2.10
mW at the top). The tile's stage rows and the top's hierarchy rows therefore hold their
registers and clock gates, and the logic between the registers is in that group.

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

Tables
------

.. include:: r60_power_breakdown.inc

What stands out for the next job
--------------------------------

* The SRAMs and the tiles are 90.6% of the top (61.6 and 46.0 mW). Of the SRAMs' figure,
  28.0 mW is the specification's allowance and 33.6 mW comes from typical-only views. The
  largest figure of the block is therefore an estimate, and a real macro view would move it
  more than any change to the logic.
* With each tile's own classes counted, the clock tree takes 8.4 mW, 7.1% of the block:
  6.1 mW in the eight tiles and 2.3 mW at the top. In the tile the tree is 13.2% of the
  power and costs almost a third of what its 1,676 registers draw (2.47 mW), the 24 spare
  flops among them.
* Registers are 43.0% of the tile. The 640 carry-save registers of T3 (1.17 mW) draw more
  than the FIR and output registers of T4 and T5 together (0.97 mW).
* The tile's flattened logic is 34.8% of its power. A third of it (0.65 mW) is in full
  adders and majority gates, which the RTL needs only in the carry-save rows and final add
  of each slice and in the taps' products.
* At the top, the DAC port strip (2,048 buffers, 1.38 mW) and the repair buffers (1.89 mW,
  with 1,433 hold buffers among them) together draw more than the feeders' 3,008 registers
  (2.70 mW).
* LVT cells are 11.7% of the tile's cells and 6.7% of the top's, and hold 42 to 52% and 34
  to 41% of their standard-cell leakage over the three corners. Every buffer of both clock
  trees is LVT, so the tree holds 79% of the top's LVT leakage and 35% of the tile's, where
  the flattened logic holds another 48% (at TT). Standard-cell leakage is small at every corner
  (25 uW for the whole block at TT, 292 uW at SS, whose libraries are at 100 C), against
  1.29 mW of SRAM leakage at TT from the typical-only views.

No change follows from this record. What was not computed: the combinational power of each
hierarchy and tile stage, which the tables' names do not allow and which would need the
netlist's connectivity; any figure of the breakdown at SS or FF; and glitch power. The
generator was also run on a copy of the six tables in which the tile's TT table had lost two
fields on line 20,000. It stopped with
``FAIL .../txffe_tile/power/instances.tsv:20000: unparsed line`` and wrote nothing. Renaming
one T4 register in all three tile tables stopped it with ``instance
g_symbol[7].u_symbol.fir_sum[3]$_DFF_P_ (SDFHx1_ASAP7_75t_R) is in no group``.
