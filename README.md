# Acklins-TXFFE

Acklins-TXFFE is the octal DAC transmit equalizer of a PCIe 6.0 retimer, in ASAP7 at
1.0 GHz. Each of its eight lane tiles takes 32 Gray-coded PAM4 symbols a cycle and drives 32
eight-bit DAC codes to the serializer: a four-tap feed-forward equalizer (two precursors,
main, postcursor) plus a correction looked up from the previous and current symbol and the
sign of the next, from a 32-entry table. The top level holds the lane feeders with
precoding and pattern playback from one 256x64 SRAM per lane, the sign-LMS adaptation
engine with two 128x64 two-port accumulator SRAMs, and a byte-wide register ring on its own
100 MHz clock.

![Routed top level](doc/images/txffe_routed.png)

The eight lane tiles (`txffe_tile`, hardened once, 87.1 x 38.6 um) stand in a row along the
south edge of the top (`txffe`, 759.9 x 95.3 um), on a strip of 2,048 DAC port delay cells,
with the feeders, the engine and the SRAMs in the band above them. `tx_clk` enters at the
southwest corner. Both levels carry spare cells for metal-only fixes, and the ring's
`REVISION` register reads a value that a metal-only change can alter.

**Release 2.3.1 is commit 179dd51 (tag v2.3.1).** It is release 2.3's RTL and tile, and
release 2.3's top layout through routing, byte-equal, with the top's last hold repair
counting every port's hold from the register that flat timing of both levels refers the
port budgets to, where that one leads the top's own (ECO stage; 86 more hold buffers).
`REVISION` reads `8'h23`. A `make signoff` of a clean checkout of 179dd51 with the release
bars gave SIGNOFF PASS for `txffe_tile` and `txffe`, built the hand-off of both levels,
whose pins agree with the final DEFs, passed the power per corner and passed all 22 project
checks (run r72).

**Release 2.3 is commit b2fdb23 (tag v2.3).** It is a new layout of the top from revised RTL
beside release 2.0's tile, with the outline, pin shapes, pin positions and pin order of
release 1.2. Its register ring's bridge carries revision 2.1's flush fix (design review H6
and H7) and takes a `CAPTURE` in flight at a tx reset again after the sweep, so
`CAPTURE_DATA` holds the value that its register holds then (H10). A tx-bound frame that
follows a `CAPTURE` is accepted as one that follows a `WRITE`, and an access whose frame ends
while such a capture must still be taken again waits in the bridge and is issued after the
retake (H11). `REVISION` reads `8'h23` (run r71). Its top misses the project's flat hold at
FF by 0.2 ps on two `lane_data` inputs, which release 2.3.1 mends.

**Release 2.2 is commit e67157f (tag v2.2).** It is the same bridge with `STATUS.bridge_busy`
held high through every `CAPTURE`'s replay window, and `REVISION` `8'h22` (run r69).

**Release 2.1 is commit 4c55672 (tag v2.1).** It is release 2.0's layout with a metal-only
ECO of the top that fixes H6 and H7 and sets `REVISION` to `8'h21` (doc/eco.rst). Its scripts,
patches and sign-off configurations stay in `eco/`, outside the build and CI, and run at
4c55672. A chip that carries it still completes a `CAPTURE` in flight at a tx reset with the
value from before the reset (integration notes, Faults of earlier revisions).

**Release 2.0 is commit 9626f3f (tag v2.0).** It is a new base layout of both levels that
drops into the chip in place of release 1.2, with a read-only `REVISION` register (`8'h20`) at
ring address `0x0004` (run r59). A chip that carries it keeps the usage rules of the
integration notes for H6 and H7 at a `tx_clk` of about 13 MHz and below.

| Release | Commit | What it ships |
| --- | --- | --- |
| 2.3.1 | 179dd51 | release 2.3 with the top's port hold repaired against flat timing of both levels, `REVISION` `8'h23` (run r72) |
| 2.3 | b2fdb23 | the tile of 2.0 and a new layout of the top from revision 2.3's RTL, `REVISION` `8'h23` (run r71) |
| 2.2 | e67157f | the tile of 2.0 and a new layout of the top from revision 2.2's RTL, `REVISION` `8'h22` (run r69) |
| 2.1 | 4c55672 | the tile of 2.0 and the top after a metal-only ECO of the bridge flush, `REVISION` `8'h21` (run r66) |
| 2.0 | 9626f3f | both levels rebuilt from the revised RTL with spare cells and the `REVISION` register (run r59) |
| 1.2 | 8b6c614 | the tile of 1.1 and the top after a functional ECO of the bridge (run r56) |
| 1.1 | 954fb82 | both levels with the checked hand-off (constraints per mode and corner, guarded timing views) and the corrected reset specification (run r52) |
| 1.0 | 83672ac | first signed-off release (runs r46 to r48) |

Each release is built from its own commit: `git checkout COMMIT && make signoff` rebuilds it
from a clean checkout, release 1.2 with its functional ECO stage and release 2.1 with its
metal-only ECO. Main's `make signoff` builds, signs off and hands off release 2.3.1's two
levels. Tags do not travel with every copy of the repository, so the commits above are the
reference.

## Targets and results

Each figure names its run and commit. Run r72 is the clean-checkout release sign-off of
commit 179dd51 with the project checks in it. The tile's layout is release 2.0's, rebuilt
byte-equal, so its layout figures are those of run r59 as well. Runs are recorded in
`runs/index.rst`; the record of run r71 gives the four layouts of the top that led to
release 2.3's, and that of run r72 the change of its last hold repair. Sign-off is the
installed `signoff` command, and only SIGNOFF PASS counts. Figures that involve the SRAMs
rest on their typical-only views and are estimates.

| Target | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Throughput | 32 symbols per lane per cycle | 32 | bench workload in sign-off, r72 (179dd51) |
| Latency, lane pins to DAC pins | at most 8 cycles | 7 | bench workload in sign-off, r72 (179dd51) |
| Tile die area | at most 3,400 um2 | 3,362.8 um2 | sign-off goals, r72 (179dd51) |
| Tile setup and hold slack, routed | at least 0 | +125.2 ps at SS, +11.5 ps at FF | sign-off slack, r72 (179dd51) |
| Tile DRC, LVS, routing, static IR drop | clean, 1.0% | clean, 0.59% | sign-off, r72 (179dd51) |
| Tile utilization, with 126 spare cells | 58% | 58.61% | project check, r72 (179dd51) |
| Tile DAC arrival spread | 40 ps | 10.4 ps at SS, 6.1 ps at FF | project check, r72 (179dd51) |
| Top die area | at most 72,500 um2 | 72,425 um2 | sign-off goals, r72 (179dd51) |
| Top setup and hold slack, routed | at least 0 | +31.4 ps at SS, +4.7 ps at FF | sign-off slack, r72 (179dd51) |
| Flat setup and hold across both levels | at least 0 | +36.4 ps at SS; hold +4.8 ps at FF (+19.4 ps at SS), both modes | project check, r72 (179dd51) |
| Top static IR drop | 1.5% | 1.23% | sign-off ir, r72 (179dd51) |
| Top DRC, LVS, routing | no class beyond a stock block's | clean | sign-off, r72 (179dd51) |
| Clock insertion, pin to any flop, flat | 595 ps | 556.4 ps at SS, 392.3 ps at FF | project check, r72 (179dd51) |
| Clock skew across tiles and top, flat | 100 ps | 41.9 ps at SS, 36.3 ps at FF | project check, r72 (179dd51) |
| DAC arrival spread per tile, top pins | 40 ps | 9.9 ps at SS, 5.7 ps at FF | project check, r72 (179dd51) |
| Top utilization, with 302 spare cells, channels | 52%, 10 um | 52.11%, 8.376 um | project check, r72 (179dd51) |
| SLVT share, hold-cell area | 35%, 8% | tile 0.22%, 1.47%; top 0.68%, 5.56% | project check, r72 (179dd51) |
| Pins against release 1.2 | equal | outline and 375 and 2,674 pins equal | project check, r72 (179dd51) |
| Power at the sustained workload |  | tile 4.59, 5.79, 7.53 mW; top 107.5, 119.3, 136.7 mW (project) and 117.0, 119.3, 122.7 mW (sign-off) at SS, TT, FF | sign-off power and power-corners, r72 (179dd51) |
| Cells | about 232,000 planned | 108,153 at both levels (synthesis); 13,521 a tile and 26,146 at the top placed | sign-off and layout, r72 (179dd51) |

The hold-cell share counts the hold-repair buffers, every delay cell elsewhere, and each
`dac_code` port's delay cell at its area beyond the port buffer that every port needs
(`BUFx2`), since the DAC outputs take their hold margin from those cells (check notes, Cell
mix). Sign-off's power figure of the top counts each tile at the power of its own TT run. The
project's figure (`make power-corners`) puts each tile at its own power at the same corner,
and is what the chip should budget. Both count each SRAM at its typical view plus the
specification's 3 mW or 2 mW, and both include the spare cells. The hand-off's timing views,
constraints, netlists and abstracts are checked against the layout and sign-off by
`make check-handoff-tile`, `-top`, `check-views-tile`, `-top` and `check-pins-tile`, `-top`,
which hold each abstract to release 1.2's pins (run r72).

## What is closed and what is open

Closed:

- Specification, bit-exact reference model, design review table (R1 to R11, S1 to S6, F1 to
  F14, G1 to G9 for revision 2.0, H1 to H9 from late synchronizer resolution and the bridge
  proof, H10 and H11 for the capture retake), full-size RTL of both levels at 32 entries, and
  a self-checking testbench (`doc/testbench.rst`) of twelve main runs, a power run,
  `make bench-capture` and `make bench-sizes`, with mutants caught and full line and branch
  coverage.
- The bound of the correction table. At the built 32 entries every value of the 5-bit entry
  field names an entry, so no output of the built design can show a change that raises the
  bound of the engine's compare of an entry with the table size, such as `<=` for `<`.
  `make bench-sizes` (CI) builds the bench at 4 and 16 entries as well, from copies of both
  packages, and runs `entry_bound`: updates and ring accesses at the last entry and past the
  table, checked at `dac_code`, in `BC_DROP_COUNT` and in the accumulators. It fails at 4 and 16 entries when the engine takes an update to
  entry `CORR_ENTRIES`, and sign-off's faults item plants that fault
  (`update_past_table_accepted`) under `make bench-size-4` (run r73).
- Revision 2.3's bridge: the flush that ends only on an echo seen low since the release (H6,
  H7), the `CAPTURE` taken again after a tx reset (H10), and an access that ends while a
  capture must still be taken again held in registers of its own until the capture's window
  has closed (H11), with `REVISION` `8'h23` from the ring node's tie cells. A frame that
  follows a `CAPTURE` is accepted as after a `WRITE`. The bench's `capture_follow` run sends
  a `WRITE` or `CAPTURE` one to four idle cycles behind a capture at 1.0 GHz, which must be
  accepted, and sweeps a tx reset across the capture and the later frame, with a second tx
  reset during the sweep and a ring reset during the retake; `reset_capture` sweeps a tx
  reset across a lone capture. Sign-off's faults item plants six bridge faults, among them
  revision 2.2's busy window (`later_frame_refused`) and revision 2.3 without the wait
  (`later_access_under_retake`), which `make bench-capture` finds.
- The top laid out anew from revision 2.3's netlist with the floorplan, clock and closure of
  release 2.0, beside release 2.0's tile, with the outline (now held at 345 rows), pin
  shapes, pin positions and pin order of release 1.2 (`check-pins-tile`, `-top`) and every
  locked limit passing at sign-off (runs r71 and r72). The scan-enable tree is kept as built at
  placement, and no logic stands on a band rail end farther than 3.2 um from its strap
  beside an SRAM.
- Flat timing across both levels meets setup and hold at SS and FF in both modes
  (`check-flat-timing-top`, run r72): the top's last hold repair finds, by flat timing of its
  own, the register that the flat check refers the port budgets to (at FF one inside a
  tile), and repairs the ports' hold from it where it leads the top's own reference
  (constraint notes, Before and after the clock tree).
- The hold-cell share counts the DAC port delay cells beyond their port buffer and every
  other delay cell (`check-cell-mix-top`), and stays under 8% at both levels.
- Spare cells in both levels (`flow/lib/spares.tcl`): six clusters of 21 cells in the tile
  (126 cells, 13.7 um2) and fourteen at the top (294 cells) with the eight opposite revision
  tie cells, 302 cells and 32.4 um2 in all, inputs tied, outputs open, held from repair, flops
  clocked from the tree and off the scan chains, and checked at every later stage. Their
  places are in `doc/spare_cells.csv`.
- A formal proof of the accumulator pipeline against one-at-a-time updates (k-induction),
  passing at 4 entries and at the built 32 entries with both register files.
- The hand-off: `make signoff` builds it from a clean checkout into `build/handoff`.
  Constraints per mode and corner as plain SDC, which with the hand-off files and the kit's
  Liberty alone give sign-off's worst setup and hold. Timing views with a 1 ps guard band,
  more pessimistic than flat routed timing at every port. A logical netlist without fill and
  taps that links with no black box, and a physical netlist with every supply pin for LVS.
  Integration notes in `doc/integration.rst`, with the DAC pin order in
  `doc/dac_pin_order.csv`.
- The top's power at each corner with every tile at its own corner, beside sign-off's, and
  where release 2.0's power goes, by hierarchy, tile stage and class (`make power-breakdown`,
  run r60).
- Late synchronizer resolution in the bench (`tb/late_resolution.sv`, `+late_sync`):
  `make bench-late` runs the main runs with it and runs in CI, and `make bench-long` adds
  delayed sweeps at `tx_clk` periods from 1 ns to 100 ns. Sign-off's faults item catches two
  bridge slips that only a late synchronizer exposes.
- Power-up with the tx reset first, from all ones and random starts, with and without the
  delay, at 1.0 GHz and at slower `tx_clk` periods (main runs and `make bench-long`).
- The bridge proof's fault demonstrations (`make formal-bridge-faults`,
  `formal-bridge-retake-fault`, `formal-bridge-window-fault`): H6 and H7 on a copy taken back
  to revision 2.0's flush, the retake property failing on revision 2.1's bridge, and the
  order of a held access (property 10) failing at step 61 on a copy without the wait (run
  r70). The owner property and the flush length were proved on revision 2.1's fix at every
  fixed ratio from 1 to 13 (runs r64 and r67), and the owner property again at ratio 1 on
  revision 2.3 (run r70).

Open:

- The bridge proof on revision 2.3 (run r70, PDR capped at 6 to 12 minutes) proves nothing
  about the retake. The retake, landing and order properties (8, 9, 10) are undecided at
  every fixed clock setting, and the retake property fails at any steady ratio (step 51)
  where two close tx resets let the ring land a capture before it has seen the later reset;
  the specification allows that landing, since `capture_done` is cleared once the ring sees
  `tx_ready` low, and the harness arms its check on a `tx_ready` low left from the earlier
  reset, which is reasoned, not proved. No search reached an access loaded from the held
  registers, so the wait and its bound (33 `tx_clk` plus 26 `ring_clk` cycles after the last
  sweep) have neither proof nor witness in the proof; the bench exercises the wait. Properties
  1, 3, 5 and 6 are undecided on revision 2.3 after 6 minutes (the owner property at ratio 1
  aside), and the steady and rules tasks of `make formal-bridge` were not run. All stand in
  the pending list, as do clocks that stop or change frequency and `tx_clk` below about 7 MHz.
- `reset_capture` and `capture_follow` are not among sign-off's main runs, which the design
  check caps at twelve: CI runs them (`make bench-capture`) and sign-off's faults item plants
  three bridge faults under them, but sign-off's bench, gate-level and mutant runs do not
  carry them. The short `capture_follow` runs step the tx reset by 5 ns; the 1 ns sweep and
  slower `tx_clk` periods are in `make bench-long`.
- `capture_follow` finds the missing wait only with a later `WRITE` one idle cycle behind the
  capture (9 of 252 rounds without the delay); a later `CAPTURE` ends with the right value
  either way, and `ADAPT_CTRL` and `BC_DROP_COUNT` cannot show a write's order at the ports.
- Design review H9: with `tx_clk` faster than `ring_clk`, a write in flight at a tx reset whose
  sweep ends as a ring reset starts can be applied twice (run r64), against the
  specification's "at most once" for a withdrawn access. Every access is idempotent, so the
  registers should end as after one, which is reasoned, not proved.
- The bench's `reset_capture` accepts either value from 37 ns after the last byte at 1.0 GHz
  (the ports cannot tell whether the handshake ended one edge earlier) and widens that range
  by the handshake's whole late allowance under `+late_sync`.
- The handshake lengths that the interface specification gives for any `tx_clk`, after a
  sweep and for an access that waits behind a retake (Bridge) are counted from the RTL; no
  bench check or proof holds them, except the 1.0 GHz bound of 10 `ring_clk` cycles, which
  the bench checks.
- H7 is not reproduced in the bench.
- A probe of the bench outside its lists, `test=reset_ring +seed=4 +tx_period_ns=61.7
  +late_sync +late_sync_seed=13`, stopped on the bench's own error "lane 5 plays pattern
  address 0, which was never written" on revisions 2.0 and 2.1. It was not investigated and
  not tried on revisions 2.2 or 2.3.
- The late synchronizer resolution is not in the design description's main runs, because
  sign-off's design check takes no `bind` in the bench's files. Sign-off reaches it only
  through its faults item, and its gate-level and mutant runs, which simulate flattened
  netlists, never carry it.
- At 4 and 16 entries only `entry_bound` runs in CI. Of the twelve main runs, `vectors`,
  `reset_tx`, `reset_sweep` and `reset_both` fail at both sizes and `adapt` at 4 (run r73,
  testbench notes, Other table sizes; rows `bench-corr4` and `bench-corr16` of the pending
  list). Their causes were not investigated beyond the first
  messages, so whether the RTL meets the specification at those sizes beyond the table's bound
  is not known. The design is built and signed off at 32 entries only.
- Mutant 9 survives: the tx half's replay-note clear term (`!acknowledge_q` stuck at 1). It is
  equivalent in the bench with the delay too (run r61, cycle trace). The mutant items pass.
- The spare flops are off the scan chains.
- The bench's main runs take about 60 to 110 s on the RTL on a shared machine, over the 40 s
  that sign-off names as the point where gate-level runs and mutants slow down.
- The hand-off constraints come as one file per mode and corner, not one per mode, because
  the register nearest the mean clock arrival, to which every port budget refers, is a
  different one at each corner, as sign-off picks it.
- `eco/` holds revision 2.1's metal-only ECO, which applies to release 2.0's top and runs at
  commit 4c55672 only: on main its `make eco-source` stops, since `rtl/` already holds the
  patch.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/`, `models/` | SystemVerilog RTL, one module per file, and simulation models of the SRAM macros |
| `tb/`, `tests/`, `model/` | self-checking testbench, vectors and the Python reference model |
| `formal/` | proofs of the accumulator pipeline and of the ring bridge |
| `eco/` | revision 2.1's metal-only ECO of release 2.0's top: RTL and bench patches, the ECO stage, its sign-off configurations and fault, run at 4c55672 |
| `constraints/` | SDC by level and mode |
| `flow/` | layout flow: shared Tcl library and setup, floorplan, spare cells, clock, route and ECO scripts per level |
| `checks/` | the project's own checks beside sign-off, and release 1.2's pin tables |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | plan, interface specification, design review, constraints, floorplan, integration notes, spare cells |
| `runs/` | table and records of the runs that decided something |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |

## Building and testing

The project needs the installed synthesis, layout, simulation and equivalence tools
(`tools/README.rst` names them, with their versions), the open tools of the machine
(Yosys, OpenROAD, Verilator, KLayout), the ASAP7 kit under `$FLOW_HOME`, and the `signoff`
command, which is the project's sign-off.

- Test command (what CI runs): `make ci`
- Every level to GDS and sign-off, with the hand-off, the power per corner and the project
  checks: `make signoff`
- Hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC): `make handoff`
- The spare-cell table from the final layouts: `make spare-table`
- The accumulator proof, outside CI: `make formal`
- The main runs with late synchronizer resolution: `make bench-late`; longer sweeps:
  `make bench-long`
- The bound of the correction table at 4, 16 and the built 32 entries (in CI):
  `make bench-sizes`; one size: `make bench-size-4`, `make bench-size-16`,
  `make bench-size-built`
- The bridge proof, outside CI: `make formal-bridge`; under the usage rules:
  `make formal-bridge-rules`; every property by clock ratio: `make formal-bridge-fix`, of which
  the capture taken again after a tx reset: `make formal-bridge-retake`; the access held
  behind a retake: `make formal-bridge-order`; the flush bounds one cycle short:
  `make formal-bridge-flush-bounds`; the faults on copies taken back to revision 2.0's flush,
  to revision 2.1's capture and to revision 2.3 without the wait: `make formal-bridge-faults`,
  `make formal-bridge-retake-fault` and `make formal-bridge-window-fault`
- The power by hierarchy and class from a sign-off build: `make power-breakdown`

`build/` holds every product and is never committed.
