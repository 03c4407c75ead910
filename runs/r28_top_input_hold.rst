Top with an input hold margin (r28)
===================================

The lane-data inputs missed hold in sign-off at FF by 28.6 to 33.9 ps (runs r26 and r27),
where the flow's own timing of the same layouts passed. The flow now repairs hold on the
top's ``tx_clk`` inputs against a minimum input delay of -35 ps, then reads the real
constraints again (commit 66181dc). A trial at 40 ps on the lane-data and back-channel
inputs alone, judged by ``signoff run --only slack``, cleared those inputs and left the
scan inputs leading at -31.0 ps, so the scan inputs joined the margin.

The layout was then signed off in place with ``signoff run signoff/txffe.toml -j 4 --record``.

.. code-block:: text

   OPEN  slack        setup/func/SS: -0.001665 ns, lane_data[423] to g_lane[6].u_feeder.lane_word_q[39]; 3 of 9019 endpoints miss
                      hold/func/FF: -0.020788 ns, lane_data[255] to g_lane[3].u_feeder.lane_word_q[63]; 95 of 8966 endpoints miss
                      hold/func/TT: -0.006674 ns, the same path; 2 of 8966 endpoints miss
   OPEN  drc          V1.S.3, 11 markers
   OPEN  ir           drop/VDD 2.0133 %, drop/VSS 2.3876 % at (814.9, 88.8)
   FAIL  levels       txffe_tile: no run of its own has judged this GDS

.. list-table::
   :header-rows: 1

   * - Figure
     - r27, no margin
     - r28, 35 ps margin
   * - Hold, FF
     - -28.6 ps, 536 endpoints, 6.53 ns in all
     - -20.8 ps, 95 endpoints, 0.50 ns in all
   * - Hold, TT
     - -15.1 ps, 132 endpoints
     - -6.7 ps, 2 endpoints
   * - Setup, SS
     - +58.6 ps
     - -1.7 ps on three lane-data inputs
   * - Hold buffers (flow)
     - 2.30%
     - 3.58%

The margin takes most of the miss away, and the last 21 ps would cost setup on the same
inputs, which already carry the 500 ps input delay. The levels check failed because the
tile's stages had run again for a setting that only the floorplan check reads, which wrote
the tile's GDS anew after its own sign-off run, so this run counted the tiles at no power
(72.3 mW in all) and its power and IR figures are not the design's. The drop's figures
equal r27's, whose worst point lies outside the tiles. A run of the tile and then the top
on one GDS followed (r29).
