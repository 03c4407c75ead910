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

**Release 2.1 is commit 4c55672 (tag v2.1).** It is release 2.0's layout with a metal-only
ECO of the top, which fixes two faults of the bridge flush at a slow `tx_clk` (design review
H6 and H7) and sets `REVISION` to `8'h21`. The tile, every cell's master, place and
orientation, the fill, the clock tree and every layer from V5 up are release 2.0's: six spare
cells of the ring cluster and one revision tie cell are wired in on M1 to M5 (doc/eco.rst,
integration notes, Revision 2.1). The released RTL stays frozen, and the fix is a patch in
`eco/` that make applies to a copy. A proof of the bridge with every synchronizer free to
resolve a cycle late shows both faults gone at their settings (run r64), and the bench's
three-reset rounds lose a write on release 2.0 and none on revision 2.1. A `make signoff` of a
clean checkout of 5c7e8a5 with the release bars gave SIGNOFF PASS for `txffe_tile`, for
release 2.0's `txffe` and for the ECO's `txffe_eco`, whose frozen start is release 2.0's final
layout; the top's hand-off and three project checks then needed a make fix (4c55672) and were
run again in the same build (run r66). The flush after a ring reset takes longer: at 1.0 GHz
the bridge is idle from `ring_clk` cycle r + 14 instead of r + 6.

**Release 2.0 is commit 9626f3f (tag v2.0).** It is a new base layout of both levels that
drops into the chip in place of release 1.2, with the same outline, pin shapes, pin positions
and pin order. Its RTL freeze is commit 0a3d84f: the bridge fix of release 1.2's functional ECO
is folded into the RTL, the flush is held for the whole ring reset, so the power-up
restriction on tx-bound frames is gone, and a read-only `REVISION`
register (`8'h20`) sits at ring address `0x0004`. A `make signoff` of a clean checkout of
that commit, with the release bars, gave SIGNOFF PASS for `txffe_tile` and `txffe`, built the
hand-off and passed all 22 project checks (run r59). Its faults H6 and H7 at `tx_clk` of about
13 MHz and below are fixed in revision 2.1; a chip that carries release 2.0 keeps the usage
rules of the integration notes.

| Release | Commit | What it ships |
| --- | --- | --- |
| 2.1 | 4c55672 | the tile of 2.0 and the top after a metal-only ECO of the bridge flush, `REVISION` `8'h21` (run r66) |
| 2.0 | 9626f3f | both levels rebuilt from the revised RTL with spare cells and the `REVISION` register (run r59) |
| 1.2 | 8b6c614 | the tile of 1.1 and the top after a functional ECO of the bridge (run r56) |
| 1.1 | 954fb82 | both levels with the checked hand-off (constraints per mode and corner, guarded timing views) and the corrected reset specification (run r52) |
| 1.0 | 83672ac | first signed-off release (runs r46 to r48) |

Each release is built from its own commit: `git checkout COMMIT && make signoff` rebuilds it
from a clean checkout, release 1.2 with its ECO stage. Main's `make signoff` builds release
2.0's two levels, signs them off, applies release 2.1's ECO to the top and signs that off
too, and hands off the tile and the ECO's top, which is release 2.1. Tags do not travel with every copy of the
repository, so the commits above are the reference.

## Targets and results

Each figure names its run and commit. Run r59 is the clean-checkout release sign-off of
commit 9626f3f with the project checks in it. Release 2.1's run r66 (5c7e8a5 and 4c55672)
rebuilt release 2.0's layout byte-equal, and its ECO changes wires only, so the layout figures
below stand for release 2.1 too; its sign-off slack, drop, area and cells read the same, and
sign-off's
power at TT read 118.97 mW at the top and 5.79 mW for the tile there, within 0.7% of r59's,
because the bench's main runs changed in between. Runs are recorded in `runs/index.rst`, and
`runs/r59_release_2_0.rst` compares release 2.0 with release 1.2 figure by figure. Sign-off is the
installed `signoff` command, and only SIGNOFF PASS counts. Figures that involve the SRAMs
rest on their typical-only views and are estimates.

| Target | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Throughput | 32 symbols per lane per cycle | 32 | bench workload in sign-off, r59 (9626f3f) |
| Latency, lane pins to DAC pins | at most 8 cycles | 7 | bench workload in sign-off, r59 (9626f3f) |
| Tile die area | at most 3,400 um2 | 3,362.8 um2 | sign-off goals, r59 (9626f3f) |
| Tile setup and hold slack, routed | at least 0 | +125.2 ps at SS, +11.5 ps at FF | sign-off slack, r59 (9626f3f) |
| Tile DRC, LVS, routing, static IR drop | clean, 1.0% | clean, 0.59% | sign-off, r59 (9626f3f) |
| Tile utilization, with 126 spare cells | 58% | 58.61% | project check, r59 (9626f3f) |
| Tile DAC arrival spread | 40 ps | 10.4 ps at SS, 6.1 ps at FF | project check, r59 (9626f3f) |
| Top die area | at most 72,500 um2 | 72,425 um2 | sign-off goals, r59 (9626f3f) |
| Top setup and hold slack, routed | at least 0 | +19.2 ps at SS, +4.6 ps at FF | sign-off slack, r59 (9626f3f) |
| Flat setup and hold across both levels | at least 0 | +20.6 ps at SS, +4.3 ps at FF | project check, r59 (9626f3f) |
| Top static IR drop | 1.5% | 1.25% | sign-off ir, r59 (9626f3f) |
| Top DRC, LVS, routing | no class beyond a stock block's | clean | sign-off, r59 (9626f3f) |
| Clock insertion, pin to any flop, flat | 595 ps | 558.4 ps at SS, 393.8 ps at FF | project check, r59 (9626f3f) |
| Clock skew across tiles and top, flat | 100 ps | 31.5 ps at SS, 26.1 ps at FF | project check, r59 (9626f3f) |
| DAC arrival spread per tile, top pins | 40 ps | 9.9 ps at SS, 5.7 ps at FF | project check, r59 (9626f3f) |
| Top utilization, with 302 spare cells, channels | 52%, 10 um | 52.07%, 8.376 um | project check, r59 (9626f3f) |
| SLVT share, hold-buffer area | 35%, 8% | tile 0.22%, 1.47%; top 0.15%, 3.61% | project check, r59 (9626f3f) |
| Pins against release 1.2 | equal | outline and 375 and 2,674 pins equal | project check, r59 (9626f3f) |
| Power at the sustained workload |  | tile 4.57, 5.75, 7.48 mW; top 106.9, 118.7, 135.8 mW (project) and 116.4, 118.7, 122.0 mW (sign-off) at SS, TT, FF | sign-off power and power-corners, r59 (9626f3f) |
| Cells | about 232,000 planned | 108,027 at both levels (synthesis); 13,521 a tile and 25,755 at the top placed | sign-off and layout, r59 (9626f3f) |

Sign-off's power figure of the top counts each tile at the power of its own TT run. The
project's figure (`make power-corners`) puts each tile at its own power at the same corner,
and is what the chip should budget. Both count each SRAM at its typical view plus the
specification's 3 mW or 2 mW, and both include the spare cells. The hand-off's timing views,
constraints, netlists and abstracts are checked against the layout and sign-off by
`make check-handoff-tile`, `-top`, `check-views-tile`, `-top` and `check-pins-tile`, `-top`,
which hold each abstract to release 1.2's pins (run r59).

## What is closed and what is open

Closed:

- Specification, bit-exact reference model, design review table (R1 to R11, S1 to S6, F1 to
  F14, G1 to G9 for revision 2.0, and H1 to H7 from late synchronizer resolution), full-size RTL of both levels at 32 entries, frozen
  for revision 2.0 at 0a3d84f, and a self-checking testbench (`doc/testbench.rst`) of twelve
  runs and a power run, with mutants caught and full line and branch coverage.
- Revision 2.0's function: the bridge flush in the RTL (F8 to F10), held for the whole ring
  reset so that every ring reset, the power-up one included, drops the tx half's replay note
  with `tx_clk` at about 17 MHz or faster (below that, see H6 and H7 under Open).
  The power-up restriction on tx-bound frames is gone, and the specification asks only that
  the ring reset start before the tx reset ends. The write flag of the held access takes the
  ring reset. Nothing else in the function changed.
- The bench on revision 2.0: the two-ring-reset rounds post the second write 100 to 800 ns
  after the second reset and were seen failing on a copy with the earlier two-phase flush; a
  power-up case opens the four reset runs, from all ones and from seeded random starts, and
  was seen failing on a copy of the frozen RTL whose configuration-bus fields power up as a
  real write; the ring run reads and writes `REVISION`; the flush's new bound is checked.
  Every reset run keeps the start state of release 1.2. `make bench-long` passes, so the
  pending list is empty.
- `REVISION` at ring address `0x0004` reads `8'h20` from eight kept tie cells at the ring
  node, each with its opposite tie cell beside it, so a change of M1, V1 and M2 alters a bit
  (integration notes, Spare cells).
- Spare cells in both levels (`flow/lib/spares.tcl`): six clusters of 21 cells in the tile
  (126 cells, 13.7 um2) and fourteen at the top (294 cells) with the eight opposite revision
  tie cells, 302 cells and 32.4 um2 in all, each at the center of its region's cells, inputs tied,
  outputs open, held from repair, flops clocked from the tree and off the scan chains, and
  checked at every later stage. Their places are in `doc/spare_cells.csv`.
- Both levels rebuilt from the revised RTL at the same targets, with the outline, pin shapes,
  pin positions and pin order of release 1.2 (`check-pins-tile`, `-top`), the new flops of the
  flush on the scan chains, and every locked limit and project check passing (run r59).
- A formal proof of the accumulator pipeline against one-at-a-time updates (k-induction),
  passing at 4 entries and at the built 32 entries with both register files.
- The hand-off: `make signoff` builds it from a clean checkout into `build/handoff`, and a
  level's hand-off is written again only when what it is made from changes. Constraints per
  mode and corner as plain SDC, which with the hand-off files and the kit's Liberty alone
  give sign-off's worst setup and hold. Timing views with a 1 ps guard band, more pessimistic
  than flat routed timing at every port. A logical netlist without fill and taps that links
  with no black box, and a physical netlist with every supply pin for LVS. Integration notes
  in `doc/integration.rst`, with the DAC pin order in `doc/dac_pin_order.csv`.
- The top's power at each corner with every tile at its own corner, as the project's figure
  beside sign-off's (run r59), and where release 2.0's power goes, by hierarchy, tile stage
  and class, with the LVT share of cells and leakage at each corner (`make power-breakdown`,
  run r60).
- Late synchronizer resolution in the bench (`tb/late_resolution.sv`, `+late_sync`): each
  synchronizer's first flop may take a change one cycle late, from a printed seed.
  `make bench-late` runs the twelve main runs with it and runs in CI, and `make bench-long`
  adds delayed sweeps at `tx_clk` periods from 1 ns to 100 ns. Exact outcomes stay exact
  under it, and sign-off's faults item catches two bridge slips that only a late
  synchronizer exposes (run r61).
- The specification across the bridge for either resolution: counts from a reset's release
  move by one cycle together, and the handshake, frame spacing, `tx_ready`, flush and first
  frame bounds are restated (design review H1 to H5). A clock keeps its frequency during a
  ring reset and its flush.
- Power-up with the tx reset first, from all ones and random starts, with and without the
  delay, at 1.0 GHz and at slower `tx_clk` periods (main runs and `make bench-long`).
- A proof of the bridge with every synchronizer free to resolve late and the clocks at fixed
  frequencies (`make formal-bridge`, runs r62 and r63), which found faults H6 and H7 of
  revision 2.0.
- Revision 2.1's metal-only ECO of the top (`make gds-metal-eco-top`, doc/eco.rst): the fix
  of H6 and H7 in `eco/bridge_flush.patch`, wired from six spare cells of the ring cluster
  with bit 0 of `REVISION` moved to its opposite tie cell, on release 2.0's final database. No
  cell is added, removed, moved or resized, and sign-off's frozen check holds placement, base
  layers, clock tree and every layer from V5 up. `make equivalence-eco` proves the ECO's
  netlist equal to the patched RTL (EQUIVALENT, and NOT-EQUIVALENT on a copy with one input
  of the change inverted). The bench of the patched copy checks `8'h21` and the restated
  flush bounds (`eco/tb_bounds.patch`), and its three-reset rounds reproduce H6 on release
  2.0. `signoff/txffe_eco.toml` passed every check on the working build (run r65) and with the release bars (run r66), with a
  fault that takes the copy's bridge back to release 2.0's flush and fails the bench.
- The fix proved on the bridge's own harness (`make formal-bridge-fix`, run r64): the owner
  property at every fixed ratio from 1 to 13, the power-up property at 1, 5, 7, 11 and 13 and
  with `tx_clk` 9 and 10 times faster, and the flush length at every fixed ratio and any
  steady ratio (18 `ring_clk` and then 10 `tx_clk` cycles after cycle r + 1; idle from
  r + 14 at 1.0 GHz). The specification gives revision 2.1's bounds (design review H8).

Open:

- Release 2.1's run r66 was not one make call from end to end: the top's hand-off and the
  project checks that read it ran in a second call after the make fix of 4c55672.
- Revision 2.0's RTL keeps H6 and H7 (in the pending list), so `make bench-long` on it fails
  its three-reset run by design and `make formal-bridge-faults` fails. The usage rules of the
  integration notes, for chips that carry revision 2.0, are proved for the owner fault at one
  ratio and are otherwise open.
- The fix's proof leaves open: the power-up property at 9 in the make target (40 minutes; a
  run outside the repository proved it in about 32), properties 1, 4 and 5 at several ratios,
  every property but the owner one at any steady ratio, clocks that stop or change
  frequency, and `tx_clk` below about 7 MHz (more than 13 `ring_clk` cycles a period). No
  property proves that a flush ends other than by its bound. H7 is not reproduced in the
  bench, since a replayed `CAPTURE` changes nothing at the ports.
- Design review H9: with `tx_clk` faster than `ring_clk`, a write in flight at a tx reset whose
  sweep ends as a ring reset starts can be applied twice (run r64, on both revisions),
  against the specification's "at most once" for a withdrawn access. Every access is
  idempotent, so the registers should end as after one, which is reasoned, not proved.
- A probe of the bench outside its lists, `test=reset_ring +seed=4 +tx_period_ns=61.7
  +late_sync +late_sync_seed=13`, stops on the bench's own error "lane 5 plays pattern address
  0, which was never written" on both revisions. It was not investigated.
- The late synchronizer resolution is not in the design description's main runs, because
  sign-off's design check takes no `bind` in the bench's files. Sign-off reaches it only
  through its faults item, and its gate-level and mutant runs, which simulate flattened
  netlists, never carry it.
- Mutant 9 survives: the tx half's replay-note clear term (`!acknowledge_q` stuck at 1). The
  flush rises two `ring_clk` cycles before the ring reset drops the request and the window,
  and even when the flush resolves a cycle late it clears the note in the next cycle before
  anything reads it, so the mutant is equivalent in the bench with the delay too (run r61,
  cycle trace). The register file read enable that only the power run catches is a survivor
  at a release too. The mutant items pass.
- Sign-off's full run was last made on release 2.0's main runs (runs r58 and r59). On the
  current ones its gate-level simulation, coverage and mutants passed at both levels, on
  release 2.0's netlists for the gate-level runs (run r61), and CI runs the top's coverage and
  mutants on every landing.
- The spare flops, and revision 2.1's note flop built from one, are off the scan chains.
- The bench's twelve runs take about 61 s on the RTL on a shared machine (run r61), over the
  40 s that sign-off names as the point where gate-level runs and mutants slow down.
- The hand-off constraints come as one file per mode and corner, not one per mode, because
  the register nearest the mean clock arrival, to which every port budget refers, is a
  different one at each corner, as sign-off picks it.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/`, `models/` | SystemVerilog RTL, one module per file, and simulation models of the SRAM macros |
| `tb/`, `tests/`, `model/` | self-checking testbench, vectors and the Python reference model |
| `formal/` | proofs of the accumulator pipeline and of the ring bridge |
| `eco/` | revision 2.1's metal-only ECO of the top: RTL and bench patches, the ECO stage and its equivalence aids |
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
- The twelve main runs with late synchronizer resolution: `make bench-late`; longer sweeps:
  `make bench-long`
- The bridge proof, outside CI: `make formal-bridge`; under the usage rules:
  `make formal-bridge-rules`; every property by clock ratio: `make formal-bridge-fix`, of which
  the capture taken again after a tx reset: `make formal-bridge-retake`; the flush bounds one
  cycle short: `make formal-bridge-flush-bounds`; the faults on copies taken back to revision
  2.0's flush and to revision 2.1's capture: `make formal-bridge-faults` and
  `make formal-bridge-retake-fault`
- Revision 2.1's ECO: the patched copy `make eco-source`, its bench `make bench-eco`,
  `bench-late-eco`, `bench-long-eco`, the layout `make gds-metal-eco-top`, its equivalence
  proof `make equivalence-eco`, and its spare table `make spare-table-eco`
- The power by hierarchy and class from a sign-off build: `make power-breakdown`

`build/` holds every product and is never committed.
