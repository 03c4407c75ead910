r53: the power run in sign-off's function checks
================================================

Run r53 is ``signoff run signoff/NAME.toml --only design,bench,coverage,mutants,gatesim`` for
both configurations at commit 1b326ec, on the working build, each in a folder of its own. It
is the first sign-off of the testbench that holds the RTL to the corrected reset text, with the
power run as an extra bench.

::

  txffe       PASS design, coverage, bench (15 of 15), gatesim (22 of 22), mutants (2 of 2)
  txffe_tile  PASS design, coverage, bench (14 of 14), gatesim (22 of 22), mutants (2 of 2)

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Before (run r48)
     - Run r53
   * - 104, top
     - ``u_engine.bank_read_enable[1]`` stuck at 1
     - survived
     - caught by ``txffe_tb.test=power``
   * - 27, tile
     - ``~tx_rst_n`` stuck at 1 in ``u_taps.product_enable``
     - survived
     - caught by ``txffe_tb.test=power``
   * - 103, tile
     - ``u_taps.tap_load_q`` stuck at 1 in ``u_taps.product_enable``
     - survived
     - caught by ``txffe_tb.test=power``
   * - 9, top
     - ``!acknowledge_q`` stuck at 1 in ``u_bridge_tx.recent_q``
     - survived
     - survived

The top catches 96.7% of all mutants and 100% of the control mutants, the tile 100% of both.
The bench figures (32 symbols a cycle, latency 7 cycles, 12,356 workload cycles) equal those
recorded. Gate-level simulation reads the main bench alone, so the power run's monitors never
meet a netlist there. Sign-off leaves extra benches out at a release, which is why the release
runs of r52 list mutants 104, 27 and 103 again.
