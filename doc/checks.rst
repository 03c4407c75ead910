Project checks
==============

Sign-off judges each level of Acklins-TXFFE on its own, with the tile as a timing view at
the top. A few of the specification's targets cross the levels or lie outside what sign-off
measures, so we check them with short scripts of our own in ``checks/``. ``make signoff``
runs them after the sign-off runs, and ``make project-checks`` runs them alone on what
exists. Every check ends with a line that counts its failures and exits 1 when one is
missed. A missing input, a report that can't be read or a check that stops early is a
failure too.

Checks and limits
-----------------

.. list-table::
   :header-rows: 1

   * - Make target
     - Measures
     - Limit
     - Source
   * - ``check-flat-timing-tile``, ``-top``
     - Worst setup and hold slack of the flat design, both modes, SS and FF
     - at least 0
     - Design plan, Clocks (1.0 GHz and the modes)
   * - ``check-clock-tree-tile``, ``-top``
     - Latest clock arrival from the ``tx_clk`` pin at any flop, and its spread over every
       flop of the tiles and the top, SS and FF
     - 595 ps and 100 ps
     - Design plan, Clocks
   * - ``check-dac-spread-tile``, ``-top``
     - Spread of the arrival at each tile's 256 ``dac_code`` pins, SS and FF
     - 40 ps
     - Design plan, Clocks
   * - ``check-slices-tile``
     - Pin order of ``dac_code`` and the distance of each output and FIR register from its
       pin's column, on the final tile layout
     - 3.0 um
     - Design plan, Floorplan, and Interface specification, DAC pins and order
   * - ``check-utilization-tile``, ``-top``
     - Cells, taps and macros over the core of the routed layout, and at the top the
       channels between neighbouring tiles
     - 58% (tile) and 52% (top) within 1.5 points, channels at most 10 um
     - Design plan, Floorplan, the specification's channel target, and the tolerance of
       Floorplan and placement
   * - ``check-cell-mix-tile``, ``-top``
     - SLVT share of the cells and the share of the cell area that stands for hold, on each
       level's routed layout
     - at most 35%, under 8%
     - Design plan, Implementation, and the specification's hold-buffer target
   * - ``check-clock-slew-tile``, ``-top``
     - Slew at every pin of the clock tree, in each mode at SS, TT and FF, where the
       constraints set a clock-path limit
     - the constraints' own limit
     - Timing constraints, Conditions at every port
   * - ``check-scan-tile``, ``-top``
     - Length and data of every scan chain of the final netlist, flushed at 100 MHz
     - every scan flop on a chain, at most 2,000 a chain
     - Interface specification, Scan
   * - ``check-xprop``
     - Unknown values at the control outputs and the codes of the top RTL after reset
     - none
     - Interface specification, Clocks and resets, Sweep and ready
   * - ``check-handoff-tile``, ``-top``
     - Worst setup and hold slack from the hand-off files alone (logical netlist, SPEF,
       generated constraints, the kit's Liberty and the SRAM and tile views), both modes, SS,
       TT and FF, and the timer's warnings while it reads them
     - equal to sign-off's within 0.05 ps, no helper called, no file sourced, no warning of a
       missing or black-box cell or module
     - Integration notes, Constraints
   * - ``check-handoff-tile``, ``-top``
     - Supply pins of the physical netlist, and the instances of both netlists
     - every supply pin on ``VDD`` or ``VSS``, the same instances, masters and signal
       connections besides the fill, taps and decaps
     - Integration notes, Netlists
   * - ``check-views-tile``, ``-top``
     - Setup and hold slack of every input and clock-to-output slack of every output, from
       the hand-off timing view and from the flat routed layout, SS and FF
     - view slack no larger than flat slack at every port
     - Integration notes, Timing views

   * - ``check-pins-tile``, ``-top``
     - Outline and every pin's direction, use, layer and shapes in the hand-off LEF
     - equal to the table written from release 1.2's LEF (``checks/release_1_2``)
     - Integration notes, Hand-off

The limits of the Tcl checks stand in ``checks/limits.tcl``. The testbenches carry theirs as
parameters.

Inputs
------

* The timing checks read each level's final netlist (``layout/final.v``) and its SPEF for
  the corner (``parasitics/SS.spef`` and so on) from that level's sign-off run in
  ``build/signoff/LEVEL``, with the committed constraints of the mode and
  ``::clock_tree_built`` set. At the top the tile's netlist is linked under every
  ``g_lane[k].u_tile``, and each copy reads the tile's SPEF at its own path.
* The layout checks read the layout flow's final DEF (``build/pnr/LEVEL/final.def``), the
  kit's LEFs and, at the top, the tile's LEF.
* The scan check reads the sign-off runs' final netlists, with cell models made from the
  kit's Liberty and a model of the clock gate cell of our own.
* The four-state check reads the RTL and the SRAM models.

* The hand-off checks read the hand-off folders (``build/handoff/LEVEL``) and the kit's flop
  libraries without the clock gates' condition (``build/handoff/kit``). The constraint check
  compares with the figures in the level's sign-off report, and the view check times its flat
  side on the sign-off run's netlist and SPEF. The netlist check reads both netlists of the
  level with the kit's LEFs and, at the top, the tile's hand-off LEF.

Each check writes its output, log and reports into ``build/checks/LEVEL/``.

How each check measures
-----------------------

Flat timing
~~~~~~~~~~~

Setup and hold are read as worst and total negative slack, with the 20 worst paths of each
written beside the log. Before any figure is taken, every driver that has a load must have
parasitics. The only drivers without them in the tile are seven full-adder outputs that
drive nothing and one tie cell.

Clock tree
~~~~~~~~~~

The insertion of a flop is the late arrival of the rising ``tx_clk`` edge at its clock pin,
counted from the ``tx_clk`` port with the port's driver and the 5% derate. Flops are the DFF
and SDF cells clocked by ``tx_clk``. Clock gates, SRAMs and ``ring_clk`` flops are left out.
The skew is the latest arrival less the earliest, over the tiles' and the top's flops
together, in functional mode, where every gated branch is timed. A report lists the range
and mean for the top and for each tile copy.

DAC arrival spread
~~~~~~~~~~~~~~~~~~

We measure the data arrival at each ``dac_code`` pin, the later of its rising and falling
arrival in late analysis. That holds the output register's clock arrival, its clock to
output and the run to the pin. The spread is the latest of a tile's 256 pins less the
earliest. At the top tile k owns bits 256k to 256k+255.

Slices
~~~~~~

The check finds the registers by connection, as the layout flow does, and not by name. The
output register of a pin drives it through buffers and inverters. Its FIR register is the
one register in its fan-in whose fan-out, scan inputs aside, is that output register alone.
Each pin must lie on the south edge, east of the pin before it, and both registers' centres
must lie within 3.0 um of the pin's centre in x.

Utilization and channels
~~~~~~~~~~~~~~~~~~~~~~~~

Utilization is the area of every instance but fillers over the core, which is the die less
the margins of the level's settings, because a DEF holds no core box. Channels are the gaps
between the tile instances, taken west to east, and the tiles must stand in one row.

Cell mix
~~~~~~~~

Cells are the level's own standard cells, without macros, taps, fillers and decaps. SLVT
cells are those of the ``_SL`` flavour.

The hold share is the area of every cell that stands in the layout for hold, over the area
of all cells. Three kinds are counted:

* Hold-repair buffers, which repair names ``hold`` followed by a number, at their whole
  area whatever their master.
* Delay cells that drive a port, at their area beyond the port buffer. Sign-off asks for a
  buffer at every port, so only the rest of a delay cell there is spent on hold. The top's
  2,048 ``dac_code`` buffers are of this kind.
* Every other delay cell at its whole area, whatever its name.

Delay cells are the masters that match ``DELAY_CELLS`` of the Makefile (the kit's ``HB``
cells), which make passes in. The port buffer is ``port_buffer`` of the top's layout
settings, and its area is read from the kit's LEF. The check fails when either is missing.
The verdict line gives the count and counted area of each kind.

Clock-path slew
~~~~~~~~~~~~~~~

The check reads the limits back from the timer after the constraints, so a limit set in any
sourced file counts. Where no mode sets one, as today, it says so and passes. Where one is
set, every leaf pin that the clock reaches as a clock is held to it, from the port through
the tree cells and clock gates to the register and SRAM clock pins, with the higher of the
rising and falling slew.

Scan shift
~~~~~~~~~~

The testbench holds ``scan_en`` high, runs both clocks at 100 MHz from one source and drives
a random bit into every chain on each falling edge, for 4,100 cycles. Every SDFH stage
passes its bit on through QN, so a chain of n flops returns each bit n cycles later and
inverted when n is odd. A chain's length is the one delay at which every bit after the fill
returns so, searched up to 2,000. Each tile's four chains must then hold all of the tile's
scan flops, and the top's chains 32 to 35 all of the top's. The simulator runs in four
states, so an unknown at a scan output fails as well.

Four-state start-up
~~~~~~~~~~~~~~~~~~~

The top RTL starts with every register unknown and every input known. Both resets are held
for their minimum of 8 cycles, lane data is random, and one ``READ`` of ``ID`` is sent on
the ring after its reset. We hold to this:

* ``dac_code`` is known at the end of the minimum tx reset, when it is 128 per symbol.
* ``ring_out_valid``, ``ring_out_data`` and ``scan_out`` are known in every ``tx_clk`` cycle
  from the end of both resets, for 400 cycles.
* ``dac_code`` is known in every cycle from 328 cycles after the tx reset, the point from
  which the codes follow the model with a zero table. Before that the correction tables
  are still unknown, because only the sweep clears them.
* The ring answers with 8 bytes, so its output path is exercised.

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

The check runs in the timer that sign-off times with, one session a mode and corner, and
reads nothing but the hand-off files, the kit's Liberty and the views of the blocks inside. It
fails on a line that sources a file or calls the sign-off helper, and on a worst setup or hold
slack that differs from sign-off's figure for that mode and corner by 0.05 ps or more.

The timer links a cell that no library defines as an empty black box and only warns, so its
paths are lost without a failure. The check therefore catches every message printed while the
netlist, SPEF and constraints are read, shows them, and fails on a warning or error that names
a black box or something not found, unlinked or unresolved. The timer warns once for each
missing master.

Hand-off netlists
~~~~~~~~~~~~~~~~~

The physical netlist must declare ``VDD`` and ``VSS`` as ports, and every master in it must
have a LEF with supply pins. Each pin that the LEF marks as power must be connected to
``VDD``, and each ground pin to ``VSS``. The logical netlist must hold no instance of a
physical-only master and no supply connection. Its instances must be exactly those of the
physical netlist that are not fill, taps or decaps, each with the same master and the same
connection at every signal pin, and both must have the same ports and assigns.

Timing views
~~~~~~~~~~~~

Both sides run with the same conditions: the clocks with an ideal edge at their pins,
``BUFx2_ASAP7_75t_R`` at every data input, 5 fF at ``dac_code`` and 10 fF at the other
outputs, every input and output delay at 0 against its own clock, ``scan_en`` held low and no
derate. The view side is one instance of the hand-off view in a wrapper with the level's ports.
The top's resets are asynchronous, so their hold is left untimed on both sides, as its
constraints leave it. Each port's slack from the view must be no larger than from the layout,
a port timed on one side must be timed on the other, and the worst and best pin of each group
are written to ``view_agreement.CORNER.csv``.

Results
-------

Figures of release 2.3.1, from the project checks of run r72, the ``make signoff`` of a clean
checkout of commit 179dd51. Each check ran on that run's sign-off netlist and parasitics and on
its hand-off. The tile's layout is release 2.0's.

.. list-table::
   :header-rows: 1

   * - Check
     - Tile
     - Top
   * - Flat timing, func, SS
     - setup +125.2 ps, hold +34.1 ps
     - setup +36.4 ps, hold +19.4 ps
   * - Flat timing, func, FF
     - setup +449.7 ps, hold +11.5 ps
     - setup +243.9 ps, hold +4.8 ps
   * - Flat timing, shift, SS and FF
     - setup +5,413.5 and +5,549.7 ps, hold +34.1 and +11.5 ps
     - setup +282.7 and +652.5 ps, hold +19.4 and +4.8 ps
   * - Insertion, SS and FF
     - 147.5 and 84.8 ps (tile alone)
     - 556.4 and 392.3 ps
   * - Skew, SS and FF
     - 12.4 and 9.9 ps (tile alone)
     - 41.9 and 36.3 ps
   * - DAC arrival spread, SS and FF
     - 10.4 and 6.1 ps
     - 9.9 and 5.7 ps at most in each tile
   * - Slice window
     - 0.72 um, 256 of 256 pairs found, pins in order
     - not a top check
   * - Utilization
     - 58.61%
     - 52.11%
   * - Channels
     -
     - 8.376 um
   * - SLVT, hold cells
     - 0.22%, 1.47% (301 hold-repair buffers, no delay cell)
     - 0.68%, 5.56% (1,554 hold-repair buffers in 131.3 um2, the 2,048 ``dac_code`` delay
       cells at 59.7 um2 beyond their port buffers and 15 other delay cells in 1.0 um2, of
       3,455.2 um2)
   * - Clock-path slew
     - no limit set, pass
     - no limit set, pass
   * - Scan chains
     - 4 chains of 413 flops, 1,652 in all
     - 36 chains, each flushed whole: 32 tile chains of 413 and the top's own of 1,172,
       1,172, 1,173 and 260 flops
   * - Four-state start-up
     - not a tile check
     - pass, codes known from 268 cycles after the tx reset
   * - Hand-off constraints against sign-off
     - equal within 0.01 ps, both modes, SS, TT and FF
     - equal within 0.01 ps, both modes, SS, TT and FF
   * - Timing views against flat timing
     - at least 0.99 ps more pessimistic at every port, SS and FF
     - at least 0.83 ps more pessimistic at every port, SS and FF
   * - Hand-off link warnings
     - none, both modes, SS, TT and FF
     - none, both modes, SS, TT and FF
   * - Hand-off netlists
     - 60,482 instances with 120,964 supply pins, all on ``VDD`` or ``VSS``, and 13,521
       logical instances that agree
     - 967,072 instances with 1,934,144 supply pins, all on ``VDD`` or ``VSS``, and 26,164
       logical instances that agree


The tile's insertion and skew are its own share. The limits hold for the flat design from
the top's ``tx_clk`` pin at the southwest corner. The insertion is counted with the port's
driver and the 5% derate, and the flops behind lanes 4 and 5 come last. At TT the same
layout reads 454.6 ps (run r45).

Flat timing of the tile alone repeats the tile's sign-off timing, and agrees with it to
within 0.5 ps. The top's flat check counts port budgets from the mean over every flop, the
tiles' own included, so its reference register stands a few ps before sign-off's, which
counts the band's registers alone: 5.2 ps at FF on release 2.3.1's layout, a register of lane
3's tile. The top's ECO stage finds that register by flat timing of its own and repairs the
ports' hold from it (constraint notes, Before and after the clock tree).

How each check was seen to fail
-------------------------------

Each check was run once on a bad copy of its input, with the copy given through the make
variables ``CHECK_SIGNOFF_DIR``, ``CHECK_DEF.LEVEL``, ``CHECK_NETLIST.LEVEL``,
``CHECK_CONSTRAINTS``, ``CHECK_HANDOFF_ROOT`` or ``RTL.txffe``.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - Flat timing
     - Tile SPEF with the capacitance of the net into the worst setup endpoint
       (``g_symbol[18].u_symbol.partial_sum_q[8]``) scaled by 800
     - ``FAIL setup func SS: worst slack -399.7 ps``
   * - Clock tree
     - Tile SPEF with the capacitance of the output registers' branch net (``dac_clock``)
       scaled by 12
     - ``FAIL skew SS: 106.2 ps ... against 100 ps``
   * - DAC arrival spread
     - Tile SPEF with the capacitance of the ``dac_code[100]`` net scaled by 60
     - ``FAIL spread tile 0 SS: 43.8 ps (277.6 at dac_code[0] to 321.5 at dac_code[100])``
   * - Slices
     - Tile DEF with the output register of ``dac_code[29]`` moved 5 um east
     - ``FAIL slice window: ... 5.43 um (output) ... 1 over``
   * - Utilization
     - The routed tile itself, and a placed top DEF with tile 7 moved 3 um east
     - ``FAIL utilization: 55.38% ...`` and ``FAIL channels: ... widest channel 11.424 um``
   * - Cell mix
     - Tile DEF with every RVT cell made SLVT, and one with the rebuffer cells renamed as
       hold buffers and every hold buffer made an x24 buffer. Final top DEF of the layout
       built from commit fdcd626 with a ``BUFx2_ASAP7_75t_R`` put between every ``dac_code``
       port and its delay cell, on which the count of hold-repair buffers alone gives 3.45%
     - ``FAIL slvt: 10036 of 10491 cells (95.66%)`` and ``FAIL hold buffers: ... 17.42%``
       (before delay cells were counted), and ``FAIL hold cells: repair buffers 1446 (124.3
       um2), delay cells at ports 0 (0.0 um2 beyond the port buffer), other delay cells 2057
       (209.6 um2), 333.9 of 3603.1 um2 (9.27%) against under 8%``
   * - Clock-path slew
     - Constraints with ``set_max_transition 20 -clock_path`` on ``tx_clk`` in functional
       mode (with 60 it passes, 43.9 ps at SS)
     - ``FAIL clock-path slew tx_clk func SS: 43.9 ps ... against 20.000 ps, 1613 of 1763
       pins over``
   * - Scan shift
     - Tile netlist with one flop's scan input tied low
     - ``FAIL chain 3: no length up to 2000 returns the bits sent`` and
       ``FAIL tile 0 flops: 1155 on its chains``
   * - Four-state start-up
     - RTL with the reset of ``ring_out_valid`` taken out of the ring node
     - ``FAIL ring_out_valid x ...``, 50 failures
   * - Every top variant
     - The missing routed top
     - ``FAIL inputs: missing input build/signoff/txffe/layout/final.v``
   * - Hand-off constraints
     - Copies of the tile's hand-off constraints: func at SS with the setup uncertainty raised
       from 30 to 40 ps, and shift at SS with a line that sources the sign-off helper
     - ``FAIL setup func SS: worst slack 110.24 ps from the hand-off files, 120.25 ps at
       sign-off, difference -10.00 ps`` and ``FAIL shift constraints: ... calls no helper and
       sources no file``
   * - Timing views
     - The tile's views as written, without the guard band
     - ``FAIL scan_out[1] clock to output early: view slack 163.59 ps above flat 163.58 ps``
   * - Hand-off link warnings
     - The tile's hand-off with the layout flow's final netlist, which holds the fill and taps,
       as its logical netlist
     - ``FAIL func link: 7 warnings of a missing or black-box cell or module while reading
       txffe_tile.v, its SPEF and constraints, the first: Warning 198: ... line 14301, module
       FILLER_ASAP7_75t_R not found. Creating black box for FILLER_0_1017.`` in every mode
       and corner, while setup and hold still equalled sign-off's
   * - Hand-off netlists
     - The same copy, and one whose physical netlist leaves the ``VSS`` pin of the tie cell
       ``_22651_`` open and whose logical netlist lacks the clock buffer
       ``clkbuf_0__01653_``
     - ``FAIL physical-only: 47393 instances of TAPCELL* FILLER* DECAP* in the logical
       netlist``, and ``FAIL supply pins: 121640 supply pins, 1 not on VDD or VSS`` with
       ``FAIL instances: 13426 in the logical netlist, 13427 besides the physical-only ones``.
       The missing buffer also failed the link item on the SPEF's ``Warning 1648: ...
       instance clkbuf_0__01653_:A not found.``

The flat read of a tile copy's SPEF at its path was tried on a top made of one tile copy,
with a hand-written SPEF for the wires between its ports and the tile's pins. It gave the
tile's own slack (+123.87 ps at SS) with no net left unjoined.

Not run
-------

* The clock-path slew measurement has run only on the failure copies above, since the
  constraints set no limit.
* The scan check does not tell which clock a chain shifts on, because both clocks come from
  one source. The floorplan check in CI traces that.
* The hand-off's physical netlists have not been compared with the GDS by an LVS run of our
  own, and the hand-off's logical netlists have not been simulated. The scan check still
  reads the sign-off runs' netlists.
