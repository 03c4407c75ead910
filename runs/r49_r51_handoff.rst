r49 to r51: timing views, hand-off constraints and the hand-off build
=====================================================================

These runs read the released layouts of both levels. The working build was laid out again
from commit 171a23e after the flow's own views moved folder, and every final DEF, netlist and
GDS came out byte-equal to the build of release 1.0 (runs r46 to r48).

r49: the timing views against flat routed timing
-------------------------------------------------

Release 1.0 recorded the top's slow view 11.3 ps early at ``dac_code[4]``. We timed both
sides again in one timer, with 5 fF on the pin and the port's edge at time 0, once with an
ideal edge at ``tx_clk`` and once with sign-off's ``BUFx4_ASAP7_75t_R`` driving it:

.. list-table::
   :header-rows: 1

   * - ``tx_clk`` to ``dac_code[4]`` rise, SS, no derate
     - Ideal clock edge
     - ``BUFx4`` at ``tx_clk``
   * - Flat, both levels' netlists and sign-off's SPEF
     - 741.5 ps
     - 752.6 ps
   * - Slow view of the top
     - 742.3 ps
     - 753.1 ps

The view is 0.5 to 0.8 ps later than the layout. The 11.3 ps came from comparing the flat
figure with the driver (752.6 ps) against the view read with an ideal edge (741.3 ps). The
views are written with an ideal drive at the clock ports, so that the driver counts once in
the chip's timing, and the chip adds its own.

A port-by-port comparison then ran at SS and FF on both levels (``checks/view_timing.tcl``
and ``checks/view_agreement.py``). Both sides see the same clocks with an ideal edge, the
sign-off drivers on the data inputs and its loads on the outputs, every budget at 0 and no
derate, so each input's slacks give its setup and hold constraints and each output's its
clock-to-output delays. A view must give a slack no larger than the layout's, for every port.
The views as written failed by a little on early clock-to-output:

.. list-table::
   :header-rows: 1

   * - Largest view slack minus flat slack
     - Tile SS
     - Tile FF
     - Top SS
     - Top FF
   * - Clock to output, early, ``scan_out``
     - 0.00 ps
     - +0.01 ps
     - +0.37 ps
     - +0.22 ps
   * - Clock to output, early, ``dac_code``
     - -0.06 ps
     - -0.04 ps
     - +0.08 ps
     - +0.08 ps
   * - Clock to output, late, all outputs
     - -0.05 ps
     - 0.00 ps
     - -0.36 ps
     - -0.09 ps
   * - Setup and hold, all inputs
     - -5.6 ps
     - -3.1 ps
     - -4.7 ps
     - -2.6 ps

The early arcs come out of table lookups that run a little above the layout's own delay.
The input constraints carry the 5% derate of the constraints, which the delay arcs do not,
so the inputs stand 3 to 34 ps on the safe side. ``make handoff`` now moves every arc of the
hand-off views 1 ps towards pessimism (``flow/handoff/view_guard.py``). With the guard, every
port of both levels passes at SS and FF, by 0.63 ps at least:

.. list-table::
   :header-rows: 1

   * - Group, top, guarded views
     - SS worst pin, flat / view
     - SS best pin, flat / view
     - FF worst pin, flat / view
     - FF best pin, flat / view
   * - ``lane_data`` setup
     - 1,135.0 / 1,096.0
     - 1,229.9 / 1,195.7
     - 1,173.9 / 1,150.0
     - 1,215.4 / 1,191.9
   * - ``lane_data`` hold
     - -321.4 / -354.6
     - -253.2 / -291.2
     - -266.8 / -290.8
     - -231.1 / -255.6
   * - ``bc_*`` setup
     - 1,154.9 / 1,117.3
     - 1,201.2 / 1,166.2
     - 1,184.8 / 1,161.4
     - 1,204.0 / 1,181.6
   * - ``bc_*`` hold
     - -301.8 / -335.2
     - -262.3 / -299.3
     - -258.4 / -280.6
     - -240.5 / -264.6
   * - ``ring_in_*`` setup
     - 9,472.0 / 9,440.3
     - 9,918.7 / 9,909.8
     - 9,750.1 / 9,733.2
     - 9,970.4 / 9,964.6
   * - ``ring_in_*`` hold
     - -10.5 / -16.2
     - 66.2 / 55.8
     - -13.8 / -17.4
     - 21.8 / 15.8
   * - ``scan_in`` setup
     - 1,176.5 / 1,140.7
     - 9,956.8 / 9,949.4
     - 1,186.7 / 1,164.4
     - 9,990.1 / 9,985.5
   * - ``scan_in`` hold
     - -313.9 / -347.8
     - 0.8 / -6.8
     - -266.7 / -289.6
     - -13.0 / -17.7
   * - ``ring_out_*`` late
     - 8,362.5 / 8,360.0
     - 8,911.9 / 8,909.2
     - 9,216.2 / 9,214.2
     - 9,453.4 / 9,451.5
   * - ``ring_out_*`` early
     - 1,058.8 / 1,057.3
     - 1,573.4 / 1,572.2
     - 532.3 / 531.2
     - 763.5 / 762.4
   * - ``scan_out`` late
     - 170.2 / 167.5
     - 9,726.5 / 9,725.1
     - 489.9 / 488.3
     - 9,860.0 / 9,858.9
   * - ``scan_out`` early
     - 252.7 / 251.6
     - 755.8 / 754.1
     - 132.8 / 131.7
     - 467.6 / 466.3
   * - ``dac_code`` late
     - 225.4 / 223.7
     - 261.8 / 260.1
     - 512.9 / 511.1
     - 538.0 / 536.2
   * - ``dac_code`` early
     - 668.6 / 667.6
     - 703.7 / 702.7
     - 418.1 / 417.1
     - 442.2 / 441.2

.. list-table::
   :header-rows: 1

   * - Group, tile, guarded views
     - SS worst pin, flat / view
     - SS best pin, flat / view
     - FF worst pin, flat / view
     - FF best pin, flat / view
   * - ``sym_in`` setup
     - 952.4 / 939.5
     - 995.2 / 983.8
     - 992.1 / 984.8
     - 1,008.4 / 1,001.9
   * - ``sym_in`` hold
     - -32.1 / -43.5
     - 2.4 / -10.4
     - -32.8 / -39.3
     - -18.7 / -25.8
   * - ``tap_*`` setup
     - 928.5 / 921.9
     - 993.1 / 982.5
     - 973.7 / 969.6
     - 1,005.2 / 999.0
   * - ``tap_*`` hold
     - -42.9 / -54.0
     - -28.0 / -39.6
     - -32.7 / -38.9
     - -26.2 / -32.7
   * - ``corr_wr_*`` setup
     - 981.7 / 969.8
     - 992.2 / 980.8
     - 1,002.8 / 996.1
     - 1,006.7 / 1,000.3
   * - ``corr_wr_*`` hold
     - -29.8 / -41.3
     - -19.3 / -31.4
     - -31.4 / -37.9
     - -26.9 / -33.7
   * - ``scan_in`` setup
     - 970.6 / 958.4
     - 991.8 / 980.0
     - 1,001.4 / 994.2
     - 1,008.9 / 1,002.2
   * - ``scan_in`` hold
     - -28.9 / -40.7
     - -9.7 / -22.7
     - -31.7 / -38.5
     - -25.8 / -33.1
   * - ``scan_out`` late
     - 646.6 / 645.4
     - 733.7 / 732.6
     - 824.5 / 823.4
     - 860.9 / 859.8
   * - ``scan_out`` early
     - 252.7 / 251.7
     - 319.6 / 318.6
     - 132.0 / 131.0
     - 163.6 / 162.6
   * - ``dac_code`` late
     - 731.7 / 730.6
     - 741.7 / 740.6
     - 860.5 / 859.5
     - 866.4 / 865.3
   * - ``dac_code`` early
     - 231.1 / 230.0
     - 241.1 / 240.0
     - 125.4 / 124.3
     - 130.7 / 129.6

All figures are slacks in ps with every budget at 0, the worst and best pin of each group by
the flat slack. The resets are in the check too: the tile's synchronous ``tx_rst_n`` passes
by 6.6 ps at least, and the top's asynchronous resets have recovery only, which passes by 5.0
ps at least. ``scan_en`` is held by case analysis and has no arc. The tables come from
``make check-views-tile`` on the release tile run r47 and ``make check-views-top`` on run r51.
The check failed once on the tile's views without the guard, at ``scan_out[1]`` early at FF
(+0.01 ps), as in the first table.

r50: ``make handoff``
----------------------

``make handoff`` ran on the working build at commit 171a23e. It laid both levels out again,
because the views folder had moved, and the layouts came out byte-equal. It then ran sign-off's
extraction alone for each level (43 s for the tile, about 4 minutes for the top), wrote the
guarded views and the constraints, and compared the abstracts with the final DEFs. It took
15 minutes in all.

Every pin of both abstracts matches its DEF in name, direction, layer, shape and position,
compared exactly in DEF units (``checks/pin_agreement.py``):

::

  PASS signal pins: 373 of 373 agree, 0 differ, 0 only in LEF, 0 only in DEF
  PASS total: 375 of 375 pins agree, compared exactly in DEF units, table in build/handoff/txffe_tile/txffe_tile.pins.csv
  PASS signal pins: 2672 of 2672 agree, 0 differ, 0 only in LEF, 0 only in DEF
  PASS total: 2674 of 2674 pins agree, compared exactly in DEF units, table in build/handoff/txffe/txffe.pins.csv

The supply pins are one pin a net at each level, 7 M6 straps each on the tile and 32 M9 straps
each on the top, and they match shape for shape. The check failed once on a copy of the
tile's abstract with ``dac_code[0]`` one M5 track east and ``corr_wr_valid`` removed.

The constraints were first resolved in the layout tool, which picked another reference
register than sign-off for the tile's functional constraints at SS, and then in OpenSTA from
the netlists alone, which picked others in 9 of the 12 mode and corner pairs. Without the LEFs
it counts the tiles' clock pins among the top's registers, and in shift mode the kit's clock
gates pass no edge there. In OpenROAD, the timer that sign-off uses, with the layout read from
its DEF and the flop libraries without the gates' condition, every reference register equals
sign-off's in both modes at all three corners. Read back with the
hand-off files alone, the constraints give sign-off's worst slack (``make check-handoff-tile``
against the tile's release run r47, ``-top`` against run r51):

.. list-table::
   :header-rows: 1

   * - Worst slack (ps)
     - Tile, hand-off files
     - Tile, sign-off r47
     - Top, hand-off files
     - Top, sign-off r51
   * - func SS setup / hold
     - 120.24 / 31.32
     - 120.25 / 31.32
     - 37.35 / 25.16
     - 37.35 / 25.16
   * - func TT setup / hold
     - 375.65 / 21.72
     - 375.65 / 21.72
     - 174.48 / 14.98
     - 174.48 / 14.98
   * - func FF setup / hold
     - 460.07 / 12.96
     - 460.07 / 12.96
     - 248.20 / 6.85
     - 248.20 / 6.85
   * - shift SS setup / hold
     - 5,426.32 / 31.32
     - 5,426.33 / 31.32
     - 234.31 / 25.16
     - 234.31 / 25.16
   * - shift TT setup / hold
     - 5,513.04 / 21.72
     - 5,513.04 / 21.72
     - 491.65 / 14.98
     - 491.65 / 14.98
   * - shift FF setup / hold
     - 5,560.07 / 12.96
     - 5,560.07 / 12.96
     - 633.73 / 6.85
     - 633.73 / 6.85

Every difference is under 0.01 ps. The check failed once on a copy of the tile's func SS
constraints with the setup uncertainty raised from 30 to 40 ps (-10.00 ps), and on a copy
of its shift SS constraints that sources the sign-off helper. The generated files are listed
with their sizes in the record of release 1.1.

r51: the top signed off against the tile's hand-off views
----------------------------------------------------------

The top's sign-off now reads the tile's guarded hand-off views. Every item of the layout and
timing groups ran at 171a23e on the working build, with the tile's release run r47 as its
level:

::

  PASS  slack        42 of 42 items passed, 285 s
  PASS  clocks       16 of 16 items passed, 547 s
  PASS  ir           2 of 2 items passed, 476 s
  PASS  record       14 of 14 items passed, 0 s
  SIGNOFF FAIL txffe (not signed off): 21 passed; failed: goals; not applicable: frozen, antenna, rebuilt; not run: lock, design, bench, coverage, mutants, gatesim, drc, lvs, faults

The goals item failed only because the throughput and latency goals read the bench's figures,
and the bench was left out of this run. Worst setup and hold are unchanged by the guard
(+37.35 ps at SS, +6.85 ps at FF), because the top's worst paths start at its own ports. DRC,
LVS and the function checks were not run here; the release run covers them.
