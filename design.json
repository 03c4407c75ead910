{
 "top": "txffe",
 "files": [
  "rtl/txffe_pkg.sv",
  "rtl/clock_gate.sv",
  "rtl/tile_taps.sv",
  "rtl/tile_corr_table.sv",
  "rtl/tile_symbol.sv",
  "rtl/txffe_tile.sv",
  "rtl/reset_sync.sv",
  "rtl/sync_2ff.sv",
  "rtl/sram_256x64.sv",
  "rtl/sram_128x64_2p.sv",
  "rtl/precoder.sv",
  "rtl/lane_feeder.sv",
  "rtl/adapt_writeback.sv",
  "rtl/adapt_engine.sv",
  "rtl/cfg_pipe.sv",
  "rtl/bridge_tx.sv",
  "rtl/bridge_ring.sv",
  "rtl/revision_tie.sv",
  "rtl/ring_node.sv",
  "rtl/txffe.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "tx_clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "ring_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "tx_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "txffe_tb",
  "files": [
   "tb/txffe_tb_pkg.sv",
   "tb/txffe_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases/*.txt"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload +seed=1",
   "+test=fir +seed=1",
   "+test=vectors +seed=1",
   "+test=feeder +seed=1",
   "+test=adapt +seed=1",
   "+test=ring +seed=1",
   "+test=ring_slow +seed=1",
   "+test=reset_tx +seed=1 +verilator+rand+reset+1",
   "+test=reset_sweep +seed=1 +verilator+rand+reset+2 +verilator+seed+5 +power_tx_first",
   "+test=reset_ring +seed=1 +verilator+rand+reset+2 +verilator+seed+7",
   "+test=reset_both +seed=1 +verilator+rand+reset+1 +power_tx_first +power_ring_lead=0",
   "+test=reset_withdraw +seed=1 +tx_periods=100,10 +ring_stride=5 +tx_stride=4"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/interface.rst",
 "model": "model/txffe_model.py",
 "macros": [
  "fakeram_256x64",
  "fakeregfile_128x64",
  "txffe_tile"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/flow.mk",
  "sdc": [
   "constraints/txffe.func.sdc"
  ]
 },
 "goal": {
  "figure": "power_mw",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
