Top placement after the bus and bridge changes (r08, r09)
=========================================================

r07 placed the top at -177.7 ps at SS. Its worst paths were fixed in the RTL, not by repair,
so that the long wires end on plain register-to-register hops that the later repair can
buffer cleanly.

Cause
-----

Two groups of paths missed in r07::

   -177.7  19  u_engine.tx_ready$_DFFE_PP_/QN                   u_bridge_tx.cfg_addr[8]$_DFFE_PP_/D
    -82.7  22  u_bridge_ring.request_address[8]$_DFFE_PP_/QN    u_bridge_tx.cfg_addr[8]$_DFFE_PP_/D
    -51.2  15  g_cfg[0].u_cfg_pipe.cfg_wdata_out[24]$_DFF_P_/QN g_lane[0].u_feeder.pattern_data_q[56]$_DFFE_PP_/D

* The bridge's bus registers loaded through an enable mux. The mux sits on the D side, so the
  placer set it on the 450 um held-address crossing, and ``tx_ready``, which gates the load,
  ran out to it and back.
* The feeder decoded the configuration bus straight from the group stage, about 300 um away,
  and the wide ``pattern_data_q`` and tap registers loaded through that decode.

Fix
---

* Each feeder registers the bus first: the lane hit (valid and page compare), the write
  flag, the offset and the data. Every configuration register loads from that stage. The
  stage's hit and offset take the place of the capture register, so a lane still answers 2
  cycles after its inputs and the bridge's return latency stays at 5.
* The bridge's ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` load through a clock gate that
  the issue enables, so the crossing ends on their D pins and ``tx_ready`` stays at the gate.

r08 tried plain landing registers for the held fields in place of the gate, with the issue
held back one edge so that they had a full period to settle. It placed well, but the extra
edge lengthened the handshake, and the unit bench's sweep at a 1.2 ns ``tx_clk`` then found
the bridge busy (round trip up to 7 ring cycles, one frame refused). At 1.0 GHz it stayed at
6 cycles, inside the specification's 7, but the gate costs no edge and was kept.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Cells
     - Cell area (um2)
     - Utilization
   * - r07
     - before
     - -177.7
     - -272.5
     - -3.6
     - 24,115
     - 3,087.8
     - 36.8%
   * - r08
     - feeder bus stage, landing registers in the bridge
     - -11.1
     - -17.5
     - -5.1
     - 23,682
     - 3,139.9
     - 36.9%
   * - r09
     - feeder bus stage, clock-gated bus registers in the bridge
     - -18.2
     - -18.2
     - -4.3
     - 23,694
     - 3,136.6
     - 36.9%

The worst path of r09 is the bounded crossing back to the ring half, one path of 20 cells
from the placer's own buffering::

   -18.2  20  u_bridge_tx.return_data[20]$_DFFE_PP_/QN   u_bridge_ring.capture_data[20]$_DFFE_PP_/D
     0.6  19  g_lane[2].u_feeder.lane_word_q[42]$_DFF_P_/QN  g_lane[2].u_feeder.sym_q[50]$_DFF_P_/D

The configuration bus no longer shows among the 40 worst paths. Synthesis gave 13,978 cells
and 3,715 flops (r07: 13,670 and 3,465), and the top still proves equal to its RTL.

Checks run on the r09 RTL: the unit bench of the top (ring frames, bridge round trip of 6 ring
cycles at 1.0 GHz and at 1.2 ns, resets, precoding, playback, latency of 7 cycles), ``make
lint`` and ``make equivalence-top`` (equivalent). The committed testbench was not run, because it
is not finished.
