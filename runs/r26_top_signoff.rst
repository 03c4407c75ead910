Top sign-off at 32 entries (r26)
================================

The routed top of r25 (flow of commit fb3644d) was signed off with
``make signoff-top SIGNOFF_RECORD=--record``, which ran the tile again first (SIGNOFF PASS,
figures as in r24) and then ``signoff run signoff/txffe.toml -j 4 --record``. The project's
own checks then ran on both levels with ``make project-checks``.

.. code-block:: text

   PASS  bench, coverage, mutants, gatesim, equiv, rtl, crossings, lvs, power, routing,
         grid, placement, macros, clocks, corners, parasitics, sdc, constrained, exceptions
   OPEN  electrical   12 of 13 items passed   (port_buffers, a tool: row)
   OPEN  slack        38 of 42 items passed
         hold/func/FF: -0.03391 ns, lane_data[186] to g_lane[2].u_feeder.lane_word_q[58]; 502 of 8966 endpoints miss
         hold/func/TT: -0.022446 ns, the same path; 253 of 8966 endpoints miss
   OPEN  drc          3 of 4 items passed     (V1.S.3, 9 markers)
   OPEN  ir           0 of 2 items passed
         drop/VDD: 3.3313 %, 23.3 mV at clkbuf_leaf_0_tx_clk_leaf012098 (76.086, 51.03)
         drop/VSS: 3.8074 %, 26.7 mV at rebuffer668 (6.21, 51.3)
   FAIL  levels, record   (their pending rows had nothing left to hold: both passed)
   SIGNOFF FAIL txffe (not signed off): 24 passed; failed: levels, record; open: ir, drc, slack, electrical

Against r23 the V6.S.1-2-3 markers are gone, the levels check finds the tile's passing run,
and the tiles' 5.73 mW each are counted in power (118.4 mW in all). Setup is +22.0 ps at
SS, on the register file's read enable.

Causes:

* The static drop sits in the row under the band. The feeder, engine and ring regions cover
  the whole band, and the legalizer keeps every cell that joins no region out of them, so
  the clock tree's leaf buffers and the SRAMs' clock buffers for the band's registers were
  all pushed into that row. Its VDD rail carried 2.18 mW, 60 times the median row. With the
  run's own instance powers the static solver gives the same 3.33% and 3.81%, so fixes can
  be judged on the layout without a sign-off run. The next layout joins placement's cells
  to their regions, drops the regions before the clock tree and stands each SRAM clock
  buffer back from its halo. On that layout the estimate is 2.55% and 2.62%, still over
  1.5%, with the worst rows now ending at SRAM halos and fed from one side.
* The hold misses are on the lane-data inputs. Their budget counts from the mean arrival,
  which sign-off takes at a register behind a feeder's clock gate (345 ps at FF). The input
  register of lane 2 is clocked at 427 ps, and with the 5% derates on both clock paths, which
  part at the H-tree's top, the input misses by 34 ps. The flow's own timing of the same
  layout counts the reference at 294 ps and the register at 347 ps and passes by 0.6 ps,
  so the two extractions differ by about 30 ps in the band's tree.

The project's checks (13 passed, 3 failed):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, top
     - setup passes; hold at FF -27.8 ps (the lane-data inputs above)
   * - clock tree, top
     - insertion 629.8 ps at SS against 595 ps, counted with the port's driver and the 5%
       derate (the flow's figure, without them, is 583 ps); skew 54.2 ps at SS, 37.2 ps at FF
   * - DAC arrival spread at the top pins
     - 23.9 ps at SS, 11.0 ps at FF in each tile, passing
   * - utilization, top
     - 39.86% against 52%
   * - cell mix, clock-path slew, scan flush, four-state check, both levels
     - passing

Not run here: DRC on all 960 windows (the run drew 192).
