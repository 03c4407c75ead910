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
southwest corner. The RTL is frozen at 32 entries (commit 518d88a).

**Release 1.2 is commit 8b6c614 (tag v1.2).** A `make signoff` of a clean checkout of that
commit, with the release bars, gave SIGNOFF PASS for `txffe_tile`, for the released top
`txffe` and for the top after its functional ECO `txffe_eco`, built the hand-off of the ECO's
top, and passed all 20 project checks on the tile and the ECO's top (run r56). Release 1.2
ships the tile of release 1.1 and the top with one functional ECO of the register ring's
bridge (`doc/eco.rst`): with a slow `tx_clk`, the released bridge could apply a write that a
ring reset had withdrawn after a later tx reset, and lose the next write. The ECO is a
scripted stage on the routed database of release 1.1, which make still rebuilds byte for
byte, and adds 105 cells, removes 46 and moves none. Release 1.2 also gives every reset
outcome of the interface exactly, holds every byte on the ring output in the testbench,
and hands off logical and physical netlists. Release 1.1 is commit 954fb82 (tag v1.1, run
r52), release 1.0 commit 83672ac (tag v1.0).

## Targets and results

Each figure names its run and commit. Run r56 is the clean-checkout release sign-off of
commit 8b6c614 with the project checks in it. The tile is that of release 1.1, and the top's
figures are those of the ECO's top. Runs are recorded in `runs/index.rst`.
Sign-off is the installed `signoff` command, and only SIGNOFF PASS counts. Figures that
involve the SRAMs rest on their typical-only views and are estimates.

| Target | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Throughput | 32 symbols per lane per cycle | 32 | bench workload in sign-off, r56 (8b6c614) |
| Latency, lane pins to DAC pins | at most 8 cycles | 7 | bench workload in sign-off, r56 (8b6c614) |
| Tile die area | at most 3,400 um2 | 3,362.8 um2 | sign-off goals, r56 (8b6c614) |
| Tile setup and hold slack, routed | at least 0 | +120.2 ps at SS, +13.0 ps at FF | sign-off slack, r56 (8b6c614) |
| Tile DRC, LVS, routing, static IR drop | clean, 1.0% | clean, 0.60% | sign-off, r56 (8b6c614) |
| Tile utilization | 58% | 58.21% | project check, r56 (8b6c614) |
| Tile DAC arrival spread | 40 ps | 10.5 ps at SS, 6.1 ps at FF | project check, r56 (8b6c614) |
| Top die area | at most 72,500 um2 | 72,425 um2 | sign-off goals, r56 (8b6c614) |
| Top setup and hold slack, routed | at least 0 | +37.6 ps at SS, +6.5 ps at FF | sign-off slack, r56 (8b6c614) |
| Flat setup and hold across both levels | at least 0 | +39.0 ps at SS, +2.9 ps at FF | project check, r56 (8b6c614) |
| Top static IR drop | 1.5% | 1.28% | sign-off ir, r56 (8b6c614) |
| Top DRC, LVS, routing | no class beyond a stock block's | clean | sign-off, r56 (8b6c614) |
| Clock insertion, pin to any flop, flat | 595 ps | 565.3 ps at SS, 395.9 ps at FF | project check, r56 (8b6c614) |
| Clock skew across tiles and top, flat | 100 ps | 45.7 ps at SS, 33.1 ps at FF | project check, r56 (8b6c614) |
| DAC arrival spread per tile, top pins | 40 ps | 10.2 ps at SS, 5.9 ps at FF | project check, r56 (8b6c614) |
| Top utilization, channels | 52%, 10 um | 52.05%, 8.376 um | project check, r56 (8b6c614) |
| SLVT share, hold-buffer area | 35%, 8% | tile 0.22%, 1.50%; top 0.19%, 3.76% | project check, r56 (8b6c614) |
| Power at the sustained workload |  | tile 4.55, 5.73, 7.46 mW; top 107.1, 118.9, 136.1 mW (project) and 116.6, 118.9, 122.3 mW (sign-off) at SS, TT, FF | sign-off power and power-corners, r56 (8b6c614) |
| Cells | about 232,000 planned | 107,989 at both levels (synthesis) | sign-off, r56 (8b6c614) |
| ECO cells added, removed, moved | goals of the ECO's frozen table: at most 150, 100, 0 | 105, 46, 0 | sign-off frozen and goals, r56 (8b6c614) |

Sign-off's power figure of the top counts each tile at the 5.73 mW of its own TT run. The
project's figure (`make power-corners`) puts each tile at its own power at the same corner,
and is what the chip should budget. Both count each SRAM at its typical view plus the
specification's 3 mW or 2 mW. The hand-off's timing views, constraints and abstracts are
checked against the layout and sign-off by `make check-handoff-tile`, `-top`,
`check-views-tile`, `-top` and in `make handoff` (runs r49 to r52, and r56 for the ECO's top).

## What is closed and what is open

Closed:

- Specification, bit-exact reference model, design review table (R1 to R11, S1 to S6, F1 to
  F14), full-size RTL of both levels at 32 entries, frozen, and a self-checking testbench
  (`doc/testbench.rst`) of eleven runs and a power run, with mutants caught and full line
  and branch coverage. The ring checker holds every byte on `ring_out_*` to the cycle and
  frame the bench meant, and every reset case (each reset alone, both, at their minimum
  lengths, in mid-traffic, in each cycle of a transfer between the clocks, and the first
  access after each) stands in a main run, the reset runs from all-ones and seeded random
  start states named in their plusargs (run r54).
- The interface specification gives every reset outcome exactly: the cycles around a ring
  reset, the end of the sweep (drops counted up to r + 258, the first update applied after a
  held `ADAPT_CTRL` write at r + 262), the bridge's flush, when a withdrawn access may still
  be applied and that it never is after a later sweep, when an access is replayed, `STATUS`
  after both resets at a slow `tx_clk`, and power-up.
- The short first ring answer from an all-ones start was a testbench fault: a clock edge at
  time zero made the bench send every byte a cycle early, so the frame's first byte arrived
  in the ring reset's release cycle and the frame was forwarded unparsed, as specified (run
  r54).
- The functional ECO of the top (`doc/eco.rst`, `eco/`, `signoff/txffe_eco.toml`) mends the
  bridge faults F8 to F10, signs off with its own configuration and frozen table, and its
  netlist is proved equal to the patched RTL (`make equivalence-eco`, runs r55 and r56).
- A formal proof of the accumulator pipeline against one-at-a-time updates (k-induction),
  passing at 4 entries and at the built 32 entries with both register files.
- Both levels as released sign off in both modes with every project check passing, and the
  pending list holds no sign-off item, only the project's own row for `make bench-long`,
  whose `reset_withdraw` fails on the frozen RTL of release 1.1 (release runs of r56).
- The top's static drop, clock pin and tree, and port timing as closed in runs r40 to r45.
- The hand-off: `make signoff` builds it from a clean checkout into `build/handoff`, with the
  ECO's top. Constraints per mode and corner as plain SDC, which with the hand-off files and
  the kit's Liberty alone give sign-off's worst setup and hold. Timing views with a 1 ps
  guard band, more pessimistic than flat routed timing at every port. A logical netlist
  without fill and taps that links with no black box, and a physical netlist with every
  supply pin for LVS. Every abstract pin matches its DEF. Integration notes in
  `doc/integration.rst`, with the DAC pin order in `doc/dac_pin_order.csv`.
- The top's power at each corner with every tile at its own corner, as the project's figure
  beside sign-off's (run r56).

Open:

- Mutant 9 survives in both configurations: the bridge's replay-note clear term
  (`!acknowledge_q` stuck at 1). It keeps the note only in the tx cycle after a ring reset
  has dropped the request and the window while the acknowledge is still high. With the ECO
  the flush drops the note in that cycle anyway, and on the frozen RTL `reset_withdraw`
  gives the same outcome in every round with and without it (run r54). The power run, an
  extra bench, catches three more mutants, which sign-off leaves out at a release, so the
  release runs list them as survivors too. The mutant items pass.
- The released top (`signoff/txffe.toml`, release 1.1's layout) keeps the bridge faults:
  `reset_withdraw` is not in its bench list and fails on it, also in `make bench-long`.
- The bench's two-ring-reset case (`+double_reset`) was not seen failing on the earlier
  two-phase flush, so the four-phase fix of F10 rests on the design review's own sweep at 1
  to 200 ns in eight phases, outside the project. The bench does not yet load the second
  write 100 to 800 ns after the second reset, as the failing case needs.
- The ECO's six new flops are off the scan chains, as is usual for a functional ECO.
- After power-up no tx-bound frame may be sent before `STATUS` has read `tx_ready` 0,
  because the bridge's held access and the tx half's replay note have no reset. No bench run
  sends one earlier.
- The hand-off constraints come as one file per mode and corner, not one per mode, because
  the register nearest the mean clock arrival, to which every port budget refers, is a
  different one at each corner, as sign-off picks it.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/`, `models/` | SystemVerilog RTL, one module per file, and simulation models of the SRAM macros |
| `tb/`, `tests/`, `model/` | self-checking testbench, vectors and the Python reference model |
| `formal/` | proof of the accumulator pipeline |
| `constraints/` | SDC by level and mode |
| `flow/` | layout flow: shared Tcl library and setup, floorplan, clock, route and ECO scripts per level |
| `checks/` | the project's own checks beside sign-off |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | plan, interface specification, design review, constraints, floorplan, integration notes |
| `runs/` | table and records of the runs that decided something |
| `eco/` | the functional ECO of the top: the RTL and test patch, its make fragment and its layout stage |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |

## Building and testing

The project needs the installed synthesis, layout, simulation and equivalence tools
(`tools/README.rst` names them, with their versions), the open tools of the machine
(Yosys, OpenROAD, Verilator, KLayout), the ASAP7 kit under `$FLOW_HOME`, and the `signoff`
command, which is the project's sign-off.

- Test command (what CI runs): `make ci`
- Every level to GDS and sign-off, the ECO included: `make signoff`
- Hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC): `make handoff`
- The accumulator proof, outside CI: `make formal`

`build/` holds every product and is never committed.
