r72: release 2.3.1
==================

Run r72 is ``make signoff SIGNOFF_RECORD=--release`` on a clean checkout of commit 179dd51,
with an empty build folder and an empty home, in one make call, started at 02:32 on a machine
shared with other jobs, and ended after 153 minutes. It rebuilt both levels from revision
2.3's RTL to GDS, ran the sign-off of the tile and the top with the release bars, built the
hand-off of both levels, the power per corner and the project checks.

::

  SIGNOFF PASS txffe_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS txffe: 31 passed; not applicable: frozen, antenna, rebuilt
  PASS  faults       6 of 6 items passed, 2287 s
  PASS  record       20 of 20 items passed, 0 s
  pin agreement of txffe_tile: 0 failed
  pin agreement of txffe: 0 failed
  power corners: 0 failed, build/signoff/power_corners.csv
  project checks: 22 passed, 0 failed

The make call ended with exit 0. The top's flat timing, the check that release 2.3 missed::

  PASS setup func SS: worst slack 36.4 ps, total negative slack 0.0 ps
  PASS hold func SS: worst slack 19.4 ps, total negative slack 0.0 ps
  PASS setup func FF: worst slack 243.9 ps, total negative slack 0.0 ps
  PASS hold func FF: worst slack 4.8 ps, total negative slack 0.0 ps
  PASS setup shift SS: worst slack 282.7 ps, total negative slack 0.0 ps
  PASS hold shift SS: worst slack 19.4 ps, total negative slack 0.0 ps
  PASS setup shift FF: worst slack 652.5 ps, total negative slack 0.0 ps
  PASS hold shift FF: worst slack 4.8 ps, total negative slack 0.0 ps

The worst hold paths at FF now run between the band's registers (a feeder's pattern word into
its lane word, +4.8 ps); the worst ``lane_data`` input reads +7.0 ps (``lane_data[178]`` into
lane 2's feeder) in the same report.

The tile's final DEF and GDS are byte-equal to release 2.3's and release 2.0's. The top's
floorplan, placement, clock tree and routing DEFs are byte-equal to those of b2fdb23's flow,
run on the same machine for this comparison; only the ECO stage and what follows differ. The
final DEF and GDS of both levels are byte-equal to those of the working build from which the
record was written. Commit 179dd51 is tagged ``v2.3.1``. Commits b3ae240 and 6e2c728 after it change only how the
tools file and the ECO stage's code are written (one command line for the layout tool, one
query of each port reference, one port filter); a ``make layout`` after them gave final DEF
and GDS byte-equal to the released ones at both levels.

The miss of release 2.3
-----------------------

Release 2.3 (run r71) missed the project's flat hold at FF by 0.2 ps, in both modes, on two
``lane_data`` inputs of lane 0's feeder (``lane_data[53]`` to ``lane_word_q[53]``, total
-0.4 ps). The flat check refers every port budget to the register nearest the mean clock
arrival over the flops of both levels; sign-off at the top, with the tiles' views, sees the
top's flops alone, and so does the layout flow. The flow's ECO repaired hold at every end to
4 ps beyond the lag of its own reference behind sign-off's, an allowance set when the flat
reference stood 3.6 ps ahead at FF (run r44). On release 2.3's layout the flat reference at
FF is a register of lane 3's tile, ``g_lane[3].u_tile/u_corr_table.g_entry[15].entry_q[0]``,
whose early arrival of 304.53 ps comes 5.23 ps before the flow's reference
(``g_lane[4].u_feeder.lane_word_q[31]``, 309.76 ps).

The mend (7f14083, with the tools' session command in ca002e8): the ECO stage writes the
routed top's netlist and times it flat with the tile's final netlist and parasitics, in a
session a corner, as the project's check does, and finds each clock's flat reference. The
flat ``tx_clk`` reference leads the flow's by these amounts (early arrivals, ps):

.. list-table::
   :header-rows: 1

   * - Corner
     - Flat reference
     - Early arrival
     - Flow's reference early arrival
     - Lead
   * - SS
     - ``g_lane[5].u_feeder.sym_q[62]``
     - 439.14
     - 446.15
     - 7.01
   * - TT
     - ``g_lane[3].u_tile/u_corr_table.g_entry[13].entry_q[6]``
     - 351.36
     - 358.53
     - 7.17
   * - FF
     - ``g_lane[3].u_tile/u_corr_table.g_entry[15].entry_q[0]``
     - 304.53
     - 309.76
     - 5.23

The ECO's repair therefore counts the ``tx_clk`` inputs' hold from a minimum input delay of
-7.16 ps in place of 0; the ``ring_clk`` references differ by 0.02 ps at most, and no
output's flat reference arrives later than the flow's by more than 0.01 ps. The allowance of
4 ps at every end stays. The ECO's one round routed 28 nets again (27 on release 2.3) and
left 86 more hold buffers (1,554 against 1,468). The flow's figures of the released layout:

::

  figure setup_wns_slow_ps        31.0
  figure hold_wns_fast_ps         4.8
  figure insertion_ps             516.0 to 556.4, mean 539.3
  figure dac_arrival_spread_ps    36.5
  figure limit_violations         0
  figure router_violations        0
  figure cells                    26146
  figure hold_buffers             1554, 3.80% of cell area

Working runs
------------

On the working build, before the release run: sign-off's parasitics of both levels and the
project's ``check-flat-timing-top`` on them (hold +4.8 ps at FF and +19.4 ps at SS in both
modes, the worst ``lane_data`` input +7.0 ps at FF; setup +36.4 ps at SS), and the top's
size, placement, routing, slack, exceptions and constrained items with ``--record`` (all
passed), which wrote the top's new figures to ``runs/signoff.csv``. The power figure there
stays that of run r71's working runs, since the top's power counts each tile at its own passed
run, which the working build did not hold. The CI rehearsal on a clean clone of 179dd51 with an
empty home passed 15 of 15 steps in 31 minutes.

The flat session stops on a bad input. Run by hand on the working build's ECO inputs, it
exited 1 with ``FLAT REFERENCE FAIL: the layout's reference g_lane[4].u_feeder.no_such_q/CLK
of tx_clk is no register clock pin here`` for a reference that names no register, and with
``FLAT REFERENCE FAIL: build/pnr/txffe/missing.spef is missing`` for a missing parasitics
file. The first ECO run of the working build, started before the make fragment passed the
session command, stopped with ``FLOW FAIL txffe eco: FLOW_TIMING_SESSION names no timing
session command``.

Release 2.3.1 against release 2.3
---------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.3 (r71, b2fdb23)
     - Release 2.3.1 (r72, 179dd51)
   * - Top setup slack at SS, sign-off
     - +31.4 ps
     - +31.4 ps
   * - Top hold slack at FF, sign-off
     - +3.6 ps
     - +4.7 ps
   * - Flat setup at SS, hold at FF
     - +36.4, -0.2 ps (fails)
     - +36.4, +4.8 ps
   * - Clock insertion at SS, FF (flat)
     - 556.4, 392.3 ps
     - 556.4, 392.3 ps
   * - Clock skew at SS, FF (flat)
     - 41.9, 36.3 ps
     - 41.9, 36.3 ps
   * - DAC spread per tile at SS, FF (top pins)
     - 9.9, 5.7 ps
     - 9.9, 5.7 ps
   * - Static drop, top VDD, VSS
     - 1.23%, 1.07%
     - 1.23%, 1.07%
   * - Top utilization
     - 52.10%
     - 52.11%
   * - Top cell area, cells placed
     - 3,449.9 um2, 26,060
     - 3,455.2 um2, 26,146
   * - Hold-cell share, SLVT share, top
     - 5.42%, 0.68%
     - 5.56%, 0.68%
   * - Pins against release 1.2
     - equal
     - equal
   * - Power at SS, TT, FF, project, top
     - 107.5, 119.3, 136.6 mW
     - 107.5, 119.3, 136.7 mW
   * - Hand-off instances, physical and logical, top
     - 967,166 and 26,078
     - 967,072 and 26,164

Not run or open
---------------

* The pending list's two bridge proof rows (runs r64 to r70) stand as they were.
* The flat reference is found on the flow's own extraction, not on sign-off's. At FF on
  this layout they agree: the check of run r71 found a register of lane 3's tile at 304.5 ps,
  and the flow's session finds one of lane 3's tile at 304.53 ps.
