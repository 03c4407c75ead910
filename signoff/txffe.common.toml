include = "signoff/txffe.limits.toml"

[[mode]]
name = "func"
sdc = ["constraints/txffe.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txffe.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

# The layout reads a copy of the kit's abstract whose M4 rails start at its M4 obstruction.
[[macro]]
name = "fakeregfile_128x64"
lef = "build/pnr/txffe/abstracts/fakeregfile_128x64.lef"
model = ["models/fakeregfile_128x64.sv"]

# The tile comes in as the chip would receive it: its hand-off abstract, GDS and guarded views.
[[macro]]
name = "txffe_tile"
lef = "build/handoff/txffe_tile/txffe_tile.lef"
gds = "build/handoff/txffe_tile/txffe_tile.gds"
lib = { slow = "build/handoff/txffe_tile/txffe_tile_slow.lib", typical = "build/handoff/txffe_tile/txffe_tile_typical.lib", fast = "build/handoff/txffe_tile/txffe_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "mux-D scan flops are swapped in after the floorplan and stitched by location after global placement"

[[timing.port]]
name = "*_clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "dac_code*"
load_ff = 5

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "lane_data*"
modes = ["shift"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "bc_*"
modes = ["shift"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "dac_code*"
modes = ["shift"]
output_ns = [0.0, 0.35]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 4.0]

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "reset"
from = ["tx_rst_n"]
to = ["u_tx_reset_sync.meta_q", "u_tx_reset_sync.rst_n_out"]
modes = ["func"]
reason = "asynchronous reset pin, asserted at once and released through the two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.meta_q", "u_ring_reset_sync.rst_n_out"]
modes = ["func"]
reason = "asynchronous reset pin, asserted at once and released through the two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge_ring.request_q", "u_bridge_ring.window_q", "u_bridge_tx.acknowledge_q", "u_engine.tx_ready"]
reason = "four-phase request and acknowledge, the replay window and the ready flag are levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge_ring.flush_q", "u_bridge_tx.u_flush_sync.q"]
reason = "the flush after a ring reset and its echo are levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_bridge_ring.request_write", "u_bridge_ring.request_address", "u_bridge_ring.request_data"]
reason = "held access fields, loaded only while the bridge is idle and taken by the tx half after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_bridge_tx.return_data"]
reason = "capture data held by the tx half while its acknowledge is high, taken by the ring half after the synchronized acknowledge"
