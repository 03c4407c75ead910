# Revision 2.1: release 2.0's top after the metal-only ECO of the bridge flush. The patched RTL
# and testbench copy, its synthesis netlist for the equivalence check, and the released final
# database with the fix wired from spare cells and bit 0 of REVISION moved to its opposite tie.
include = "signoff/txffe.common.toml"
design = "build/eco/src/design.json"

[[extra_bench]]
top = "txffe_tb"
files = ["build/eco/src/tb/txffe_tb_pkg.sv", "build/eco/src/tb/txffe_tb.sv", "tb/txffe_power_monitors.sv"]
plusargs = ["+test=power +seed=1"]
timescale = "1ns/1ps"

[files]
synth = "build/eco/synth/txffe/txffe.v"
def = "build/eco/txffe/final.def"
gds = "build/eco/txffe/final.gds"

# Every released cell keeps its master, place and orientation, fill included, and the clock tree
# keeps its cells and sinks: the ECO reconnects spares and one revision tie pair on M1 to M5,
# and the layers from V5 up keep every wire, via and strap.
[frozen]
start = "build/pnr/txffe/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = "metal-only ECO on release 2.0: spare cells are wired in and nothing below M1 changes"

# The frozen check's netlists count the revision swap as one cell added and one removed: the
# spare tie cell had no connection before the ECO and the released one has none after it.
[[goal]]
figure = "cells_added"
max = 1

[[goal]]
figure = "cells_removed"
max = 1

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# FAULTS
# The patched bridge taken back to release 2.0's flush, in a copy of the patched sources of its
# own: the three close ring resets of design review H6 then lose the next write again.
[[fault]]
name = "eco_unfixed"
build = "make eco-source ECO_DIR=build/eco-fault && patch -d build/eco-fault/src -p4 < tests/faults/eco_unfixed.patch"
command = "make bench-triple-eco ECO_DIR=build/eco-fault"
says = "FAIL"
