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
south edge of the top (`txffe`, 759.9 x 95.3 um), on a strip of 2,048 DAC port buffers, with
the feeders, the engine and the SRAMs in the band above them. The RTL is frozen at 32
entries (commit 518d88a).

**`txffe` is not signed off.** The tile signs off on the new outline. The top's full
sign-off run r37 leaves the static IR drop open (1.76% against 1.5%), and its clock
insertion misses the 595 ps limit by 0.8 ps in the project's flat check.

## Targets and results

Figures come from the runs named, recorded in `runs/index.rst`. The tile's are from run r32
(its layout of commit 104c858, unchanged since, and signed off again as run r38) and the top's from the full sign-off run r37
and the project checks on it (commit 5dbc813), where the table says so. Sign-off is the
installed `signoff` command, and only SIGNOFF PASS counts. Figures that involve the SRAMs
rest on their typical-only views and are estimates.

| Target | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Throughput | 32 symbols per lane per cycle | 32 | bench workload, r37 (5dbc813) |
| Latency, lane pins to DAC pins | at most 8 cycles | 7 | bench workload, r37 (5dbc813) |
| Tile die area | at most 3,400 um2 | 3,362.8 um2 | r32, 104c858 |
| Tile setup and hold slack, routed | at least 0 | +120.3 ps, +13.0 ps | r32, 104c858 |
| Tile DRC, LVS, routing, IR drop | clean, 1.0% | clean, 0.60% | r32, 104c858 |
| Tile utilization | 58% | 58.21% | project check on r32 (104c858) |
| Tile DAC arrival spread | 40 ps | 10.5 ps at SS, 6.1 ps at FF | project check on r32 (104c858) |
| Top die area | at most 72,500 um2 | 72,425 um2 | r37, 5dbc813 |
| Top setup and hold slack, routed | at least 0 | +33.8 ps at SS, +3.1 ps at FF | r37, 5dbc813 |
| Flat setup and hold across both levels | at least 0 | +18.3 ps at SS, +1.7 ps at FF | project check on r37 (5dbc813) |
| Top static IR drop | 1.5% | 1.76% VDD, 1.78% VSS (open) | r37, 5dbc813 |
| Top DRC, LVS, routing | no class beyond a stock block's | clean | r37, 5dbc813 |
| Top port buffers, electrical | a buffer at every switching port | passes | r37, 5dbc813 |
| Clock insertion, pin to any flop, flat | 595 ps | 595.8 ps at SS with driver and derate (open) | project check on r37 (5dbc813) |
| Clock skew across tiles and top, flat | 100 ps | 71.6 ps at SS, 48.3 ps at FF | project check on r37 (5dbc813) |
| DAC arrival spread per tile, top pins | 40 ps | 10.4 ps at SS, 6.1 ps at FF | project check on r37 (5dbc813) |
| Top utilization, channels | 52%, 10 um | 52.00%, 8.376 um | project check on r37 (5dbc813) |
| SLVT share, hold-buffer area | 35%, 8% | tile 0.22%, 1.50%; top 0.11%, 3.69% | project checks on r32 (104c858), r37 (5dbc813) |
| Power at the sustained workload, TT | | tile 5.73 mW, top 73.4 mW | r32 (104c858), r37 (5dbc813) |
| Cells | about 232,000 planned | 107,968 at both levels (synthesis) | r37 (5dbc813) |

## What is closed and what is open

Closed:

- Specification, bit-exact reference model, design review table (R1 to R11, S1 to S6, and
  F1 to F3 for the new outline), full-size RTL of both levels at 32 entries, frozen, and a
  self-checking testbench of eleven runs (about 30 s in all in Verilator) with mutants
  caught and full line and branch coverage. Two longer runs outside CI (`make bench-long`,
  about 40 s) check BUSY_COUNT's saturation at 65,535 and a tx reset in every tx cycle around
  a ring access.
- A formal proof of the accumulator pipeline against one-at-a-time updates (k-induction),
  passing at 4 entries and at the built 32 entries with both register files.
- The tile `txffe_tile` signs off on the new outline: SIGNOFF PASS in both modes (27 checks,
  run r32), and every project check on it passes.
- At the top, sign-off passes lock, design, bench, coverage, mutants, gate simulation,
  equivalence, LVS, routing, grid, placement, macros, crossings, clocks, electrical (with the
  DAC port buffers), slack, power and goals (run r37). DRC passes once its stale pending row
  is gone. Every project check on the top passes but the clock insertion.
- The flow's timing now equals sign-off's: the routed layout is extracted by OpenROAD with
  sign-off's cut resistances, because the router's own extraction leaves them out.

Open (each listed with its figure in `signoff/pending`):

- `txffe` is not signed off. Its static drop is 1.76% on VDD and 1.78% on VSS against the
  top's 1.5%, at the rows beside the pattern SRAMs' pin sides, fed from one side. M7 straps
  5.4 um apart broke the DAC outputs' hold, and SRAMs aligned to the straps moved the worst
  point elsewhere (runs r33 and r37).
- The top's clock insertion is 595.8 ps against 595 ps, counted flat from the `tx_clk` port
  with its driver and the 5% derate, at lane 2's tile, whose branch of the H-tree is 15 ps
  slower than lanes 0 and 1.
- Run r37's levels item failed because the tile's GDS had been streamed out again after its
  run. The GDS writer now leaves out the timestamps, the tile signed off again on that GDS
  (run r38, SIGNOFF PASS), and the top's levels item then passed on its own (run r39). The
  top's full run has not been repeated since.
- The top's `tx_clk` pin stands on the west edge level with the trunk, 41.5 um up, not at the
  southwest corner (design review F2).
- Mutants that survive and that no port can show: the bridge's replay-note clear term
  (`!acknowledge_q`, reached 29 times by the handshake sweep with no difference at a port),
  the second register file's read enable stuck at 1 (extra reads change only power), and two
  terms of the tiles' product clock-gate enable (a model-checking probe of the two versions
  of `tile_taps` from reset found their outputs equal).
- The route, ECO and final scripts of the two levels still repeat each other in part.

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
