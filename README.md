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

**`txffe` is not signed off.** The tile and the top were laid out again on a new outline to
reach both utilization targets (runs r30 to r32), and the top's full sign-off run on it has
not been made yet. The figures below name the run and commit each comes from.

## Targets and results

Figures come from the runs named, recorded in `runs/index.rst`. The tile's sign-off figures
are from run r32 (the tile of commit 104c858) and the top's from the partial sign-off run r31 on
the layout of commit 607c1a5, where the table says so; the rest of the top's are the layout
flow's own figures of r31. Sign-off is the installed `signoff` command, and only SIGNOFF PASS
counts. Figures that involve the SRAMs rest on their typical-only views and are estimates.

| Target | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Throughput | 32 symbols per lane per cycle | 32 | bench workload, r32 |
| Latency, lane pins to DAC pins | at most 8 cycles | 7 | bench workload, r32 |
| Tile die area | at most 3,400 um2 | 3,362.8 um2 | r32, 104c858 |
| Tile setup and hold slack, routed | at least 0 | +120.3 ps, +13.0 ps | r32, 104c858 |
| Tile DRC, LVS, routing, IR drop | clean, 1.0% | clean, 0.60% | r32, 104c858 |
| Tile power, sustained workload | | 5.73 mW at TT | r32, 104c858 |
| Tile utilization | 58% | 58.2% (flow) | r30, 607c1a5 |
| Tile DAC arrival spread | 40 ps | 11.5 ps at SS (flow) | r30, 607c1a5 |
| Top die area | at most 72,500 um2 | 72,425 um2 | r31, 607c1a5 |
| Top setup slack, routed | at least 0 | +36.0 ps at SS (sign-off) | r31, 607c1a5 |
| Top hold slack, routed | at least 0 | -12.5 ps at FF (sign-off, open) | r31, 607c1a5 |
| Top static IR drop | 1.5% | 1.80% VDD, 1.81% VSS (sign-off, open) | r31, 607c1a5 |
| Top DRC | no class beyond a stock block's | not run on this outline | |
| Top port buffers, electrical | a buffer at every port | passes (sign-off) | r31, 607c1a5 |
| Clock insertion, pin to any tile flop | 595 ps | 491 to 513 ps at SS (flow, no driver or derate) | r31, 607c1a5 |
| Clock skew and port-register spread | 100 ps | sign-off clocks check passes | r31, 607c1a5 |
| DAC arrival spread per tile, top pins | 40 ps | 21.4 ps at SS (flow) | r31, 607c1a5 |
| Top utilization | 52% | 51.9% (flow) | r31, 607c1a5 |
| SLVT share, hold-buffer area | 35%, 8% | tile 0.2%, 1.5%; top 0.2%, 3.7% (flow) | r30, r31 |
| Cells | about 232,000 planned | 107,968 at both levels (synthesis) | r27 |

## What is closed and what is open

Closed:

- Specification, bit-exact reference model, design review table (R1 to R11, S1 to S6, and
  F1 to F3 for the new outline), full-size RTL of both levels at 32 entries, frozen, and a
  self-checking testbench of eleven runs (about 30 s in all in Verilator) with mutants
  caught and full line and branch coverage.
- A formal proof of the accumulator pipeline against one-at-a-time updates (k-induction),
  passing at 4 entries and at the built 32 entries with both register files.
- Both levels synthesized, proved equal to the RTL, and routed to GDS with no router
  violations on the new outline, whose die areas meet both goals.
- The tile `txffe_tile` signs off on the new outline: SIGNOFF PASS in both modes (27
  checks, run r32). The project checks have not run on it yet.
- The V1.S.3 markers of earlier runs were grid cuts on a rail beside V1 cuts drawn inside
  cells. The final stage now keeps the rail cuts clear, and the tile's DRC passes with it
  (run r32); the top has not been through sign-off's DRC since.
- The DAC port-buffer item passes at the top with the strip of buffers.

Open (each listed with its figure in `signoff/pending`):

- `txffe` is not signed off. Its full sign-off and the project checks have not run on the new
  outline. The partial run r31 leaves hold at FF (-12.5 ps on 21 endpoints, the second
  accumulator register file's write data across two branches of the H-tree) and the static
  drop (1.80% against 1.5%, at rows beside the SRAM halos fed from one side). M7 straps 5.4 um
  apart read 1.22% in a probe of the same layout, but made 512 DAC outputs miss hold at FF by
  up to 7.1 ps at global route, so the grid stays at 10.8 um for now.
- The flow's own extraction reads the band's FF clock paths about 15% faster than sign-off's
  (264 ps against 304 ps to one engine register), because sign-off's extraction sets a
  resistance on every cut layer. With sign-off's parasitics loaded the flow's timing equals
  sign-off's to 0.1 ps, but setting the same cut resistances before the router's extraction
  changed none of its figures, so the flow's repairs still aim at the smaller delays.
- The top's `tx_clk` pin stands on the west edge level with the trunk, 41.5 um up, not at the
  southwest corner (design review F2).
- Mutants that survive and that no port can show: the bridge's replay-note clear term
  (`!acknowledge_q`, which the replay window's term covers in every state the specification
  allows), the second register file's read enable stuck at 1 (its data is selected only when
  it was addressed), and two terms of the tiles' product clock-gate enable, which only reload
  the same products.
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
