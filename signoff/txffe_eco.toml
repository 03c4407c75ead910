# The top after the functional ECO of the bridge: the patched RTL and testbench copy, its
# synthesis netlist, and the released routed database with the changed logic moved in.
include = "signoff/txffe.common.toml"
design = "build/eco/src/design.json"

[files]
synth = "build/eco/synth/txffe/txffe.v"
def = "build/eco/txffe/final.def"
gds = "build/eco/txffe/final.gds"

# The flush handshake after a ring reset: a level each way, each through a two-flop synchronizer.
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge_ring.flush_q", "u_bridge_tx.u_flush_sync.q"]
reason = "the flush after a ring reset and its echo are levels, each through a two-flop synchronizer"

# The released layout is the start. Only the cells of the changed logic are added or removed,
# five new registers join existing clock leaves, and no released cell moves.
[frozen]
start = "build/pnr/txffe/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["eco_*", "u_bridge_ring.flush_q*", "u_bridge_ring.u_flushed_sync.*", "u_bridge_tx.u_flush_sync.*"]
reason = "cells of the functional ECO: the rebuilt logic of the changed endpoints, its new registers and the hold buffers of its repair round"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_removed"
max = 100
