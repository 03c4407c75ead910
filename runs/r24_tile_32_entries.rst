Tile at 32 entries, layout and sign-off (r24)
=============================================

The tile was synthesized and laid out again at 32 correction entries (commit 518d88a for
the RTL, fb3644d for the flow) and signed off with
``signoff run signoff/txffe_tile.toml -j 4 --record``. The index gains the sign of the next
symbol, so the table has twice the entries and the tile 2,445 more cells.

The floorplan now allows 10% of growth from the scan netlist to the routed design, as the
first routed tile measured (10.4%), where 15% had been allowed and the tile routed at 55.4%
against 58%.

.. code-block:: text

   PASS  bench        14 of 14 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed   (29 of 30 caught)
   PASS  slack        30 of 30 items passed
   PASS  ir           2 of 2 items passed   (0.83% VDD, 0.73% VSS, at most 1.0%)
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   SIGNOFF PASS txffe_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The project's own checks on the routed tile (``make`` with each tile check named) all pass:
flat timing in both modes at SS and FF, insertion 148.4 ps and skew 8.9 ps at SS, DAC
arrival spread 24.2 ps at SS and 11.1 ps at FF, slices within 1.35 um of their columns,
utilization 59.13%, SLVT 0.03% and hold buffers 1.18%, the scan flush through all four
chains and the four-state check.

.. list-table::
   :header-rows: 1

   * - Figure
     - r22 (16 entries)
     - r24 (32 entries)
   * - Synthesized cells
     - 9,305
     - 11,750
   * - Die
     - 111.672 x 26.190 um
     - 111.672 x 29.970 um
   * - Routed cell area
     - 1,461.3 um2
     - 1,806.5 um2
   * - Utilization
     - 55.4%
     - 59.1%
   * - Setup, hold (sign-off)
     - +123.8 ps, +11.9 ps
     - +126.7 ps, +13.4 ps
   * - Workload power
     - 5.36 mW
     - 5.73 mW
   * - Static drop
     - 0.79%
     - 0.83%

The run was repeated on the same layout as a dependency of the top's run and gave the same
figures. Two mutants survive, both in the enable of the product registers' clock gate,
``tap_load_q | ~tx_rst_n``: the reset term stuck at 1 (as at 16 entries), and in the control
draw ``tap_load_q`` stuck at 1. Either keeps the products loading every cycle from the tap
registers, which change only on ``tap_load``, so the products hold the same values one
cycle after the taps in both designs and no port shows the difference. They stay listed
as survivors.
