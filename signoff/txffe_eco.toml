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
# six new registers join existing clock leaves, and no released cell moves. The removed cells
# are those that the ECO stage lists in build/eco/txffe/patch.removed.txt, written into the list
# below by eco/frozen_except.py.
[frozen]
start = "build/pnr/txffe/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_bridge_ring.flush_q*", "u_bridge_ring.reset_q*", "u_bridge_ring.u_flushed_sync.*",
  "u_bridge_tx.u_flush_sync.*", "_16347_", "_16350_", "_16351_", "_16352_", "_17052_", "_17435_",
  "_23647_", "_23659_", "_23668_", "_24063_", "_24064_", "_24066_", "_24067_", "_24068_", "_24124_",
  "_24125_", "_24126_", "_24127_", "_24875_", "_24876_", "_24878_", "_24880_", "_24998_", "_24999_",
  "_25003_", "_25004_", "_25005_", "_25015_", "_25016_", "_25020_", "_25034_", "_25036_", "_25037_",
  "_25050_", "_25051_", "_25053_", "rebuffer10156", "rebuffer10593", "rebuffer10594",
  "rebuffer10671", "rebuffer10679", "rebuffer11315", "rebuffer4291", "rebuffer7536", "rebuffer7954",
  "rebuffer8803"
]
reason = "the functional ECO removes the logic that drove the changed endpoints, and its six new registers join the clock tree"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_removed"
max = 100
