Integration notes
=================

These notes are for the chip team that places four copies of ``txffe`` in the retimer, one
for each group of eight transmit lanes.

Placement and pins
------------------

* The block is 759.888 x 95.310 um, 8.0 to 1, and sits along the serializer, with its south
  edge toward it. The ``dac_code`` pins lie on M5 on the south edge in the serializer's pin
  order: tile k occupies bits 256k+255 to 256k, symbol 0 of each tile is at the west end,
  and bit 0 of each code is the westernmost pin of its symbol. Within a tile the pins stand
  0.336 um apart, and tile k starts 95.472 k um east of tile 0. Each pin is driven by a
  buffer of its own (BUFx2) in a strip of rows straight above it.
* Lane data and the back channel enter on the north edge, lane k above tile k and the back
  channel at the center.
* The ring enters on the west edge and leaves on the east edge toward the next block, so
  the four blocks chain west to east.
* ``tx_clk`` enters on the west edge 41.5 um above the south edge, level with the clock
  trunk that runs east above the tiles. The requirements place it at the southwest corner,
  and the pin has not been moved there yet.

Clocking
--------

* ``tx_clk`` is 1.0 GHz. The DAC output budget of 350 ps is counted from the mean arrival of
  the clock at the output registers, as sign-off times port budgets. The serializer must
  therefore sample ``dac_code`` on a clock aligned to that mean arrival, not to the ideal
  edge at the ``tx_clk`` pin. The insertion delay from the ``tx_clk`` pin to any flop is at
  most 595 ps.
* Lane-data inputs have 500 ps of input delay and the back channel 450 ps, counted the same
  way from the mean arrival at their input registers.
* ``ring_clk`` is 100 MHz and asynchronous to ``tx_clk``. Ring inputs and outputs have 4 ns
  budgets on ``ring_clk``.

Resets
------

* ``tx_rst_n`` and ``ring_rst_n`` are asynchronous and active low. Each must be held for at
  least 8 cycles of its own clock, with the clock running.
* Either may be asserted alone. The other domain keeps running.
* After ``tx_rst_n`` is released the block clears its adaptation state for 8 x 32 = 256
  cycles. Tx-bound ring frames are refused with Busy during that time.

Scan
----

``scan_en`` selects shift for all 36 chains. Both clocks run at 100 MHz in shift. The chain
map is in the interface specification.

Power
-----

The supply pins are the M9 straps, 1.6 um wide and 24 um apart (VDD and VSS 3.2 um apart),
over the whole height of the block. The chip's grid must feed them along their length, as
the block's own drop analysis assumes. The tile drop budget is 1.0% and the top drop budget
1.5% of the supply, and what the chip's grid drops above M9 comes on top of both.

Hand-off views
--------------

``make handoff-top`` collects the views of the routed block in ``build/pnr/txffe/handoff/``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``txffe.gds``
     - Layout with the eight tiles merged from their own GDS. The kit ships no layout for its
       SRAM views, so those cells are empty and must be filled from the memory compiler's
       own layout.
   * - ``txffe.def``, ``txffe.v``
     - Final placement and routing, and the final netlist with scan stitched, fill and taps
   * - ``txffe.spef``
     - Parasitics of the final database (the kit has one set of extraction rules)
   * - ``txffe.lef``
     - Abstract, with every layer that the block uses closed over its outline
   * - ``txffe_slow.lib``, ``txffe_typical.lib``, ``txffe_fast.lib``
     - Timing views, one written per corner, with an ideal drive at the clock ports
   * - ``*.sdc``
     - The constraints by mode
