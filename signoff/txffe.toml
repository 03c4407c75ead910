include = "signoff/txffe.common.toml"
design = "design.json"

# The power run binds monitors into the register files and clock gates by module name, which the RTL
# and the flattened netlists of the mutant check share. Gate-level simulation does not run it.
[[extra_bench]]
top = "txffe_tb"
files = ["tb/txffe_tb_pkg.sv", "tb/txffe_tb.sv", "tb/txffe_power_monitors.sv"]
plusargs = ["+test=power +seed=1"]
timescale = "1ns/1ps"

[files]
synth = "build/synth/txffe/txffe.v"
def = "build/pnr/txffe/final.def"
gds = "build/pnr/txffe/final.gds"

# FAULTS
# Two copies of the bridge that only a synchronizer resolving one cycle late exposes. The delay is
# bound into the RTL's synchronizers, which sign-off's bench may not do, so make bench-late runs the
# main runs with it, and it reaches no flattened netlist.
[[fault]]
patch = "tests/faults/flush_ended_in_reset.patch"
command = "make bench-late"
says = "FAIL"

[[fault]]
patch = "tests/faults/replay_window_one_cycle.patch"
command = "make bench-late"
says = "FAIL"

# The capture retake of revision 2.2 taken out, which the first run of make bench-capture finds with
# every synchronizer on its first edge.
[[fault]]
patch = "tests/faults/capture_not_retaken.patch"
command = "make bench-capture"
says = "FAIL"

# The flush of revision 2.0 with the retake kept, which the three-reset rounds of design review H6
# find.
[[fault]]
patch = "tests/faults/flush_on_old_echo.patch"
command = "make bench-triple"
says = "FAIL"

# Revision 2.2's bridge, which refuses a frame one to four idle cycles behind a CAPTURE, and
# revision 2.3's without the wait, which loads a later access over a capture that the ring must
# take again. The short capture_follow runs find both.
[[fault]]
patch = "tests/faults/later_frame_refused.patch"
command = "make bench-capture"
says = "FAIL"

[[fault]]
patch = "tests/faults/later_access_under_retake.patch"
command = "make bench-capture"
says = "FAIL"

# The engine taking an update to entry CORR_ENTRIES as inside the table. At the built 32 entries
# no entry field reaches that compare, so the bench's entry_bound run at 4 entries finds it.
[[fault]]
patch = "tests/faults/update_past_table_accepted.patch"
command = "make bench-size-4"
says = "FAIL"
