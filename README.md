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

The eight lane tiles (`txffe_tile`, hardened once) stand in a row along the south edge of
the top (`txffe`), with the feeders and SRAMs in the band above them. The RTL is frozen at
32 entries (commit 518d88a).

## Targets and results

Figures come from the runs named, recorded in `runs/index.rst`, on the commit given. The
tile's sign-off figures are from run r24 and the top's from run r27, a `make signoff` of a
clean checkout of commit 1b70de4. Sign-off is the installed `signoff` command, and only SIGNOFF PASS counts. Figures that
involve the SRAMs rest on their typical-only views and are estimates.

| Target | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Throughput | 32 symbols per lane per cycle | 32 | bench workload, r24 (fb3644d) and r27 (1b70de4) |
| Latency, lane pins to DAC pins | at most 8 cycles | 7 | bench workload, r24 (fb3644d) and r27 (1b70de4) |
| Tile setup and hold slack, routed | at least 0 | +126.7 ps, +13.4 ps | r24, fb3644d |
| Tile DRC, LVS, routing, IR drop | clean, 1.0% | clean, 0.83% | r24, fb3644d |
| Tile utilization | 58% | 59.1% | r24, fb3644d |
| Tile DAC arrival spread | 40 ps | 24.2 ps at SS | r24, fb3644d |
| Top setup slack, routed | at least 0 | +58.6 ps at SS | r27, 1b70de4 |
| Top hold slack, routed | at least 0 | -28.6 ps at FF, -15.1 ps at TT (open) | r27, 1b70de4 |
| Top static IR drop | 1.5% | 2.01% VDD, 2.38% VSS (open) | r27, 1b70de4 |
| Top DRC | no class beyond a stock block's | 9 V1.S.3 markers (open) | r27, 1b70de4 |
| Clock insertion, pin to any flop, flat | 595 ps | 634.6 ps with driver and derate (open) | r27, 1b70de4 |
| Clock skew across tiles and top, flat | 100 ps | 49.9 ps at SS, 37.2 ps at FF | r27, 1b70de4 |
| DAC arrival spread per tile, top pins | 40 ps | 23.9 ps at SS | r27, 1b70de4 |
| Top utilization | 52% | 39.8% (open) | r27, 1b70de4 |
| SLVT share, hold-buffer area | 35%, 8% | tile 0.03%, 1.2%; top 0.7%, 2.3% | r24; r27, 1b70de4 |
| Cells | about 232,000 planned | 107,968 at both levels | r27, 1b70de4 |

## What is closed and what is open

Closed:

- The tile `txffe_tile` signs off at 32 entries: SIGNOFF PASS in both modes (26 checks), and
  every project check on it passes (flat timing, insertion and skew, DAC spread, slices,
  utilization, cell mix, clock-path slew, scan flush).
- Specification, bit-exact reference model, design review table (R1 to R11, S1 to S6),
  full-size RTL of both levels at 32 entries, frozen, and a self-checking testbench of eleven
  runs (about 30 s in all in Verilator) with mutants caught and full line and branch coverage.
- A formal proof of the accumulator pipeline against one-at-a-time updates (k-induction),
  passing at 4 entries and at the built 32 entries with both register files.
- Both levels synthesized, proved equal to the RTL, and routed to GDS. At the top, sign-off
  passes bench, gate simulation, coverage, mutants, equivalence, LVS, power, routing,
  crossings, clocks, grid, placement, macros and levels.
- `make signoff` rebuilds both levels from a clean checkout, signs off the tile and then the
  top, and runs the project checks (run r27, about 67 minutes).

Open (each listed with its figure in `signoff/pending`):

- `txffe` is not signed off (SIGNOFF OPEN in run r27). It misses hold on the lane-data
  inputs at FF and TT, where sign-off's extraction counts the band's input registers about
  30 ps later against the mean arrival than the flow's; since commit 66181dc the flow holds
  those inputs to a 35 ps margin, which took the miss to -20.8 ps on 95 endpoints (run r29, SIGNOFF OPEN, recorded in `runs/signoff.csv`)
  at a cost of -1.7 ps of setup on three of them. It also misses the static drop (2.0% and
  2.4% against 1.5%), at row ends beside the pattern SRAMs' pins, and has 9 V1.S.3 markers
  of signal vias beside the grid's cuts.
- The top's insertion, counted flat from the `tx_clk` port with its driver and the 5% derate,
  is 634.6 ps against 595 ps (run r27). The flow's own figure, without driver and derate,
  is about 585 ps.
- The top's 52% utilization cannot be met with the planned stack of tile row, channel and
  SRAM band at the counted area (39.8%).
- One sign-off item stands as a fault of the command (`tool:` row): at the top, the
  port-buffer check meets the tile macro at the 2,048 `dac_code` ports, which abut the tile
  pins, and cannot see the inverter that drives each pin inside the tile. The tile's own run
  passes that check, and it stands in.
- Mutants that survive and that no port can show: the bridge's replay-note clear term
  (`!acknowledge_q`, which the replay window's term covers in every state the specification
  allows), the second register file's read enable stuck at 1 (its data is selected only when
  it was addressed), and two terms of the tiles' product clock-gate enable, which only reload
  the same products.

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
