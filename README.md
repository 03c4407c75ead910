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

**Release 1.1 is commit 954fb82 (tag v1.1).** A `make signoff` of a clean checkout of that
commit, with the release bars, gave SIGNOFF PASS for `txffe_tile` and for `txffe`, built the
hand-off, and passed all 20 project checks (run r52). Its layout is byte-equal to that of
release 1.0 (commit 83672ac, runs r46 to r48). Release 1.1 adds the hand-off that chip
integration can load on its own, the specification corrected to the RTL on resets, and the
power per corner with each tile at its own corner.

## Targets and results

Each figure names its run and commit. Run r52 is the clean-checkout release sign-off of
commit 954fb82 with the project checks in it. Runs are recorded in `runs/index.rst`.
Sign-off is the installed `signoff` command, and only SIGNOFF PASS counts. Figures that
involve the SRAMs rest on their typical-only views and are estimates.

| Target | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Throughput | 32 symbols per lane per cycle | 32 | bench workload in sign-off, r52 (954fb82) |
| Latency, lane pins to DAC pins | at most 8 cycles | 7 | bench workload in sign-off, r52 (954fb82) |
| Tile die area | at most 3,400 um2 | 3,362.8 um2 | sign-off goals, r52 (954fb82) |
| Tile setup and hold slack, routed | at least 0 | +120.2 ps at SS, +13.0 ps at FF | sign-off slack, r52 (954fb82) |
| Tile DRC, LVS, routing, static IR drop | clean, 1.0% | clean, 0.60% | sign-off, r52 (954fb82) |
| Tile utilization | 58% | 58.21% | project check, r52 (954fb82) |
| Tile DAC arrival spread | 40 ps | 10.5 ps at SS, 6.1 ps at FF | project check, r52 (954fb82) |
| Top die area | at most 72,500 um2 | 72,425 um2 | sign-off goals, r52 (954fb82) |
| Top setup and hold slack, routed | at least 0 | +37.4 ps at SS, +6.9 ps at FF | sign-off slack, r52 (954fb82) |
| Flat setup and hold across both levels | at least 0 | +40.8 ps at SS, +3.4 ps at FF | project check, r52 (954fb82) |
| Top static IR drop | 1.5% | 1.25% VDD, 1.28% VSS | sign-off ir, r52 (954fb82) |
| Top DRC, LVS, routing | no class beyond a stock block's | clean | sign-off, r52 (954fb82) |
| Clock insertion, pin to any flop, flat | 595 ps | 565.3 ps at SS, 395.9 ps at FF | project check, r52 (954fb82) |
| Clock skew across tiles and top, flat | 100 ps | 45.8 ps at SS, 33.1 ps at FF | project check, r52 (954fb82) |
| DAC arrival spread per tile, top pins | 40 ps | 10.2 ps at SS, 5.9 ps at FF | project check, r52 (954fb82) |
| Top utilization, channels | 52%, 10 um | 52.04%, 8.376 um | project check, r52 (954fb82) |
| SLVT share, hold-buffer area | 35%, 8% | tile 0.22%, 1.50%; top 0.19%, 3.76% | project check, r52 (954fb82) |
| Power at the sustained workload |  | tile 4.55, 5.73, 7.46 mW; top 107.1, 118.9, 136.1 mW (project) and 116.5, 118.9, 122.3 mW (sign-off) at SS, TT, FF | sign-off power and power-corners, r52 (954fb82) |
| Cells | about 232,000 planned | 107,968 at both levels (synthesis) | sign-off, r52 (954fb82) |

Sign-off's power figure of the top counts each tile at the 5.73 mW of its own TT run. The
project's figure (`make power-corners`) puts each tile at its own power at the same corner,
and is what the chip should budget. Both count each SRAM at its typical view plus the
specification's 3 mW or 2 mW. The hand-off's timing views, constraints and abstracts are
checked against the layout and sign-off by `make check-handoff-tile`, `-top`,
`check-views-tile`, `-top` and in `make handoff` (runs r49 to r52).

## What is closed and what is open

Closed:

- Specification, bit-exact reference model, design review table (R1 to R11, S1 to S6, and
  F1 to F5 for the new outline and the reset cases), full-size RTL of both levels at 32
  entries, frozen, and a self-checking testbench of eleven runs and a power run, with
  mutants caught and full line and branch coverage. Two longer runs outside CI (`make bench-long`) check BUSY_COUNT's saturation at
  65,535 and a tx reset in every tx cycle around a ring access.
- A formal proof of the accumulator pipeline against one-at-a-time updates (k-induction),
  passing at 4 entries and at the built 32 entries with both register files.
- Both levels sign off in both modes with every project check passing, and the pending list
  is empty (release runs of r52).
- The top's static drop: a second strap pair over the band feeds the rail ends at the SRAM
  halos (1.76% to 1.25%). The clock pin at the southwest corner, with the DAC ports' hold
  delay moved from the tiles' clock pins into the port buffers (insertion 595.8 to 565.3 ps).
  The flow times the ports against the reference register that sign-off picks. Records of
  runs r40 to r45.
- The hand-off: `make handoff` builds it from a clean checkout into `build/handoff`. Its
  constraints come per mode and corner as plain SDC and, read with the hand-off files and
  the kit's Liberty alone, give sign-off's worst setup and hold at every corner. Its timing
  views carry a 1 ps guard band and are more pessimistic than flat routed timing at every
  port of both levels, and every pin of each abstract matches its DEF (runs r49 to r51).
  Integration notes for the chip's four copies (`doc/integration.rst`), with the DAC pin
  order in `doc/dac_pin_order.csv`, generated from the final DEF by `flow/lib/pin_order.py`.
- The top's power at each corner with every tile at its own corner, as the project's figure
  beside sign-off's (run r52).
- The interface specification matches the RTL on what each reset alone does: back-channel
  updates in the release cycle and the three after it are neither applied nor counted, and
  `STATUS.tx_ready` reads the tx domain's flag after a ring reset alone. The testbench holds
  the RTL to both, and a power run holds it to the stated power intent of the register files
  and the tiles' product registers.

Open:

- One mutant survives: the bridge's replay-note clear term (`!acknowledge_q` stuck at 1).
  It changes the note only in the tx cycle after a ring reset has dropped the request and
  the replay window while the acknowledge is still high, and a port can show that only if a
  tx reset starts in that very cycle with `tx_clk` slower than about 16 ns. The access is
  then applied again after the sweep or not, and the specification allows both. The power
  run that catches the second register file's read enable and the tiles' product clock-gate
  terms is an extra bench, which sign-off leaves out at a release, so the release runs list
  those three as survivors too. The mutant item passes with them.
- From an all-ones start, the first ring answer after power-up once came back 7 bytes long
  in a bench probe, and the bench's ring checker did not flag it. It is not explained.
- The hand-off constraints come as one file per mode and corner, not one per mode, because
  the register nearest the mean clock arrival, to which every port budget refers, is a
  different one at each corner, as sign-off picks it.
- The specification does not say which back-channel update is the first one taken at the
  end of the sweep, so the bench sends none in the last cycles of the sweep. Nor does it
  say whether an access withdrawn by a ring reset may be applied again after a later tx
  reset's sweep, which the RTL can do with a slow `tx_clk`.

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
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |

## Building and testing

The project needs the installed synthesis, layout, simulation and equivalence tools
(`tools/README.rst` names them, with their versions), the open tools of the machine
(Yosys, OpenROAD, Verilator, KLayout), the ASAP7 kit under `$FLOW_HOME`, and the `signoff`
command, which is the project's sign-off.

- Test command (what CI runs): `make ci`
- Every level to GDS and sign-off: `make signoff`
- Hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC): `make handoff`
- The accumulator proof, outside CI: `make formal`

`build/` holds every product and is never committed.
