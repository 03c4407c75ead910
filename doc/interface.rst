Interface specification
=======================

Acklins-TXFFE takes eight lanes of Gray-coded PAM4 symbols, 32 symbols per lane per
``tx_clk`` cycle, and drives eight groups of 32 eight-bit DAC codes to the serializer.
Each code is the sum of a four-tap feed-forward equalizer and a correction looked up from
the previous and current symbol and the sign of the next. The corrections are adapted from sign-error updates that
arrive on the back channel. A byte-wide register ring on ``ring_clk`` configures the block.

This document states what is seen at the ports and in the registers. It is the reference
for the model and the testbench.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Description
   * - ``tx_clk``
     - Datapath clock, 1.0 GHz. Every datapath port is sampled and driven on its rising edge.
       The block also works at any lower frequency, for example during bring-up.
   * - ``tx_rst_n``
     - Asynchronous, active low. Resets the tx domain and the eight tiles.
   * - ``ring_clk``
     - Register ring clock, 100 MHz, asynchronous to ``tx_clk``.
   * - ``ring_rst_n``
     - Asynchronous, active low. Resets the ring domain.

``tx_clk`` must keep its frequency, and must not stop, from the assertion of ``ring_rst_n``
until ``STATUS.bridge_busy`` reads 0 after its release, because a ``tx_clk`` that pauses for
several ``ring_clk`` cycles there can let the tx half see the end of the flush before the
fall of the request that the ring reset withdrew, and issue it. Outside a ring reset and its
flush either clock may change its frequency.

Each reset is asserted asynchronously into a two-flop synchronizer and then passes two
more flops before any logic sees it. Inside the block every other register is reset
synchronously, so assertion and release both happen on clock edges.

Minimum reset lengths, with the clock running:

* ``tx_rst_n`` must stay low for at least 8 ``tx_clk`` cycles. This covers the
  synchronizer (2), the two plain flops (2), the reset pipeline to the tiles (2), the
  synchronous clear (1) and one cycle of margin.
* ``ring_rst_n`` must stay low for at least 8 ``ring_clk`` cycles, for the same chain
  (2 + 2 + 1) and the settling of the bridge synchronizers, which have no reset.

The two resets are independent. A reset of one domain leaves the other running. At
power-up both resets must be asserted with both clocks running, in either order, and
``ring_rst_n`` must fall no later than ``tx_rst_n`` rises, because until the ring half has
been reset it can hold a request made of power-up values, which the tx half would apply at the
end of its sweep. From the start of the later of the two resets, every tx-bound frame has the
outcome given in this document for any other frame, whatever state the registers powered up
in.

The logic behind the ports sees each release four edges late (five when the synchronizer
resolves late, see Synchronizer resolution), so a domain stays in reset for the cycle in
which its reset is released and the three cycles after it. Let cycle r be
the ``tx_clk`` cycle whose ending edge is the first to sample ``tx_rst_n`` high. Back-channel
updates sampled on the edges ending cycles r to r + 3 meet an engine still in reset, so
they are neither applied nor counted, like those sampled while ``tx_rst_n`` is low.
``BC_DROP_COUNT`` is 0 when the engine leaves reset, and it counts every update from cycle
r + 4 until the tx domain is ready.

Synchronizer resolution
~~~~~~~~~~~~~~~~~~~~~~~

Every signal that crosses between the clocks, and each reset's release, passes a two-flop
synchronizer. When its input changes close to an edge of the destination clock, the first
flop can take the new value one destination cycle later than the edge that first samples
it. Each synchronizer resolves on its own, so two signals that change on one edge of their
source clock can reach the other domain one cycle apart, in either order. Every outcome in
this document holds for either resolution of every synchronizer on its path:

* A reset's release can be resolved one edge late. Every count from cycle r of that domain,
  wherever this document uses one (the flush after a ring reset under Bridge included), then
  holds from cycle r + 1 instead, all of them together. The assertion is asynchronous and
  is never late.
* A bound in cycles across the bridge already allows one more destination cycle for each
  synchronizer on its path, and is given once for both resolutions.
* Which accesses are applied and how often, the data that a ``CAPTURE`` returns, and the
  answer to a frame where this document states it, do not depend on the resolution.

A tx reset alone clears the taps, the adaptation state and the tx half of the bridge.
``STATUS.tx_ready`` falls two or three ``ring_clk`` edges after the tx domain's flag,
``STATUS.tx_reset_seen`` is set, and tx-bound frames are refused until the sweep has ended.
A ring reset alone clears the ring node and the ring half of the bridge, and flushes the tx
half's note of the last access (see Bridge). The datapath and adaptation go on, and ``STATUS.tx_ready`` reads the tx domain's flag in every access after
the reset, the first one included (see Ring registers).

Datapath
--------

Symbol coding
~~~~~~~~~~~~~

``lane_data`` carries lane k in bits 64k+63 to 64k. Symbol n (0 to 31) of a word lies in
bits 2n+1:2n of its lane, and symbol 0 is the earliest. Lane data, pattern words and the
tile input ``sym_in`` are all Gray coded:

.. list-table::
   :header-rows: 1

   * - Gray code (bit 2n+1, bit 2n)
     - Level index
     - Level L
   * - 00
     - 0
     - -3
   * - 01
     - 1
     - -1
   * - 11
     - 2
     - +1
   * - 10
     - 3
     - +3

The level index is the Gray code decoded to binary (``index[1] = g[1]``,
``index[0] = g[1] ^ g[0]``).

Lane feeder
~~~~~~~~~~~

For every word the feeder of lane k does, in this order:

1. Pattern select. While playback is on, the next pattern word replaces the lane word.
2. Gray decode to level indices.
3. Precoding, when ``precode_en`` is set.
4. Gray encode, and drive the word to the tile.

Precoding is the PCIe 6.0 precoder, a mod-4 recursion on level indices taken across the
32 symbols of a word and across words::

    y[n] = (x[n] - y[n-1]) mod 4

Here x is the index after pattern select and y is the index sent. y[-1] for symbol 0 is the
last index sent in the previous cycle, whether or not precoding was on then. The precoder
state is the index of the last symbol sent, and it resets to 0.

Pattern playback
~~~~~~~~~~~~~~~~

Each lane has a 256-word pattern memory of 64-bit words in the same format as a lane word.
While ``playback_en`` is set the feeder plays words ``PB_START``, ``PB_START+1`` and so on,
one a cycle, and returns to ``PB_START`` after it has played ``PB_END``. Addresses count
modulo 256, so ``PB_END`` below ``PB_START`` plays across address 255.

* When playback is switched on, the first word played is ``PB_START``. The change takes
  place at a word boundary some cycles after the register write. The exact cycle is not
  specified.
* When playback is switched off, lane data replaces the pattern at a word boundary.
* When one ``LANE_CTRL`` write changes both ``precode_en`` and ``playback_en``, precoding
  switches three words before the pattern does.
* A write that leaves ``playback_en`` at 1 does not restart playback.
* ``PB_START`` and ``PB_END`` may be changed only while playback is off. A change while
  playback is on takes effect at an unspecified word.
* The pattern memory is written through ``PAT_WRITE`` only while playback is off. A
  ``PAT_WRITE`` while playback is on is ignored. The memory is not readable from the ring,
  and a reset does not clear it.

Equalizer sum
~~~~~~~~~~~~~

With L[n] the level of symbol n of the words sent to the tile, taken across word
boundaries, the tile computes for every symbol::

    sum[n]  = pre2 * L[n+2] + pre1 * L[n+1] + main * L[n] + post1 * L[n-1] + corr[entry(n)]
    code[n] = sat8((sum[n] + 2) >>> 2) + 128

* ``pre2``, ``pre1``, ``main``, ``post1`` are signed 7-bit taps (-64 to +63).
* ``corr`` is a table of signed 7-bit corrections.
* ``sum`` fits in 11 bits signed. ``>>>`` is an arithmetic shift, so ``(sum + 2) >>> 2``
  rounds half up.
* ``sat8`` clamps to -128 to +127. Adding 128 gives offset binary, 0 to 255.
* entry(n) at 16 entries is ``{index[n-1], index[n]}``, four bits, with index[n-1] in the
  upper two bits. At 4 entries it is ``index[n]``. At 32 entries it is
  ``{index[n-1], index[n], index[n+1][1]}``, where the last bit is set when L[n+1] is
  positive.

The table size is ``CORR_ENTRIES`` in ``txffe_pkg``. This design is built at 32 entries,
where every value of the 5-bit entry field names a real entry, so the rules below for an
entry at or above ``CORR_ENTRIES`` apply only to a build at 4 or 16 entries.

DAC pins and order
~~~~~~~~~~~~~~~~~~

Tile k drives ``dac_code`` bits 256k+255 to 256k. Symbol n of that tile drives bits
256k+8n+7 to 256k+8n, and bit 0 of the code is the least significant. On the die the
pins of symbol 0 are at the west end of the tile, and within a symbol bit 0 is the
westernmost pin. The same order holds for the tile's own ``dac_code[255:0]``.

Latency
~~~~~~~

A word that the testbench drives on ``lane_data`` in cycle t (sampled on the rising edge at
the end of cycle t) appears on ``dac_code`` in cycle t+7, where the serializer samples it
at the end of that cycle. The latency is therefore 7 cycles. The limit is 8.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
   * - e
     - Lane input register (feeder)
   * - e+1
     - Precoded, Gray-encoded word (feeder)
   * - e+2
     - ``sym_in`` register at the tile's north edge
   * - e+3
     - Symbol window: word k with the last symbol of word k-1, while word k+1 is at ``sym_in``
   * - e+4
     - Product and correction select, carry-save partial sums
   * - e+5
     - Final add, rounding and saturation (FIR registers)
   * - e+6
     - Output registers at the DAC pins

Taps
~~~~

The four taps of a lane are written to staging registers in the feeder. A write to
``TAP_LOAD`` applies all four to the tile at once. The tile captures them with
``tap_load`` and forms the products -3c, -c, +c and +3c one cycle later. Every word is
computed wholly with the old taps or wholly with the new ones. The first word with new
taps is not specified to the cycle, and after it every word uses the new taps.

After a tx reset the staged and applied taps are ``pre2 = 0``, ``pre1 = 0``,
``main = 32`` and ``post1 = 0``.

Reset state of the datapath
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``dac_code`` reads 128 (``8'h80``) from cycle a + 5 to cycle r + 6, where a is the
``tx_clk`` cycle whose ending edge first samples ``tx_rst_n`` low. The other
datapath registers have no reset, and the pipeline keeps moving during a reset, so words
driven during the reset come out after it with the default taps. The correction tables are
not reset either. They are cleared by the sweep described under Adaptation, and the codes
equal the model only from the end of the sweep on.

Tile ports
~~~~~~~~~~

The tile is timed and tested inside the top. Its ports, all sampled or driven on
``tx_clk``:

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Rule
   * - ``sym_in``
     - 64
     - Registered at the tile's north edge.
   * - ``tap_pre2``, ``tap_pre1``, ``tap_main``, ``tap_post1``
     - 7 each
     - Captured on an edge where ``tap_load`` is high.
   * - ``tap_load``
     - 1
     - One-cycle strobe.
   * - ``corr_wr_valid``, ``corr_wr_entry``, ``corr_wr_data``
     - 1, 5, 7
     - Registered at the tile's edge. The entry is written on the next edge, and a word
       whose products are selected on the edge after that uses it. An entry at or above
       ``CORR_ENTRIES`` is ignored.
   * - ``tx_rst_n``
     - 1
     - Synchronous reset, already released by the top.
   * - ``dac_code``
     - 256
     - Output registers, reset to 128 per symbol.
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 1, 4, 4
     - Scan shift. Four chains, stitched after placement.

Back channel and adaptation
---------------------------

Back-channel word
~~~~~~~~~~~~~~~~~

``bc_valid`` and ``bc_data`` carry at most one update per ``tx_clk`` cycle. There is no
ready signal.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:13
     - Lane
   * - 12:8
     - Entry
   * - 7
     - Sign. 1 lowers the correction.
   * - 6:0
     - Step magnitude, added to the accumulator's least significant bits

Accumulators
~~~~~~~~~~~~

Each lane and entry has a signed 24-bit accumulator. An update applies::

    acc = sat24(acc - step)   when sign = 1
    acc = sat24(acc + step)   when sign = 0

``sat24`` clamps to -2^23 to 2^23-1. After every change the tile's correction for that lane
and entry becomes ``acc[23:17]``.

An update is dropped and counted in ``BC_DROP_COUNT`` when any of these hold:

* ``ADAPT_CTRL.adapt_en`` is 0.
* The entry is at or above ``CORR_ENTRIES``.
* The block is not ready after a tx reset (the sweep is still running).
* A ring access to an accumulator takes the pipeline in the same cycle.

Ordering
~~~~~~~~

Updates are applied in arrival order and never stall. Two updates to one entry in
consecutive cycles, or with one cycle between them, or any mix of these, give the same
result as applying them one at a time. The back-to-back case must hold for any sequence,
for example entry X, then Y, then X in three consecutive cycles.

Write-back timing
~~~~~~~~~~~~~~~~~

An update sampled at ``bc_valid`` on the edge ending cycle c changes the tile's
correction in time for lane words driven in cycle c+3 and later. Words driven up to
cycle c+2 use the old value. The write-back latency is the same for every lane.

Sweep and ready
~~~~~~~~~~~~~~~

When ``tx_rst_n`` is released the engine writes zero to every accumulator and every tile
table entry, one entry a cycle, 8 x ``CORR_ENTRIES`` cycles in all. The tx domain is
*ready* from the end of the sweep. From the fourth cycle after the release (see Clocks and
resets) until then, back-channel updates are dropped and counted, and the bridge refuses
and does not acknowledge ring requests.

With cycle r as in Clocks and resets, and E = 8 x ``CORR_ENTRIES`` (256 at 32 entries):

.. list-table::
   :header-rows: 1

   * - Update sampled on the edge ending cycle
     - Outcome
   * - up to r + 3
     - Neither applied nor counted
   * - r + 4 to r + 2 + E
     - Dropped and counted in ``BC_DROP_COUNT``
   * - r + 3 + E and later
     - Applied, or dropped for one of the other reasons above

The tx domain's ready flag rises on the edge ending cycle r + 3 + E (r + 259 at 32
entries). Because a tx reset also clears ``ADAPT_CTRL.adapt_en``, an update is applied only
once a later write has set it. A write that was in flight at the tx reset is issued in cycle
r + 4 + E and enables updates sampled from the edge ending cycle r + 6 + E on, the first
that can be applied after a tx reset. Any update applied after the sweep enters the pipeline after the sweep's last write
(lane 7, entry 31), so it finds a zero accumulator. The codes equal
the model with a zero table for every word driven 8 x ``CORR_ENTRIES`` + 72 cycles or more
after the release of ``tx_rst_n`` (328 cycles at 32 entries).

Ring access to accumulators
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ring can set an accumulator (``WRITE`` to an ``ACC`` address) and read it (``CAPTURE``).
Both pass through the update pipeline, so they take the order of the updates around them.
A set also writes ``acc[23:17]`` into the tile, so the accumulator and the tile table stay
equal. A set changes the tile's correction with the write-back timing of an update in its
cycle. A ring access is meant for use while ``adapt_en`` is 0. When ``adapt_en`` is 1 it
still takes effect, and an update that arrives in the same cycle is dropped and counted.

Rules where events meet on one edge:

* An update sampled on the same edge as an ``ADAPT_CTRL`` write sees the old ``adapt_en``.
* A write to ``BC_DROP_COUNT`` wins over a drop on the same edge. A capture of the count
  includes a drop on the same edge.
* A ring access to an entry at or above ``CORR_ENTRIES`` does not enter the pipeline, so it
  drops no update, and its capture returns 0.
* A capture in flight when ``tx_rst_n`` is asserted is taken again after the sweep, like
  every other access in flight (see Bridge).

Register ring
-------------

Frames
~~~~~~

The ring is a byte stream with a valid bit (``ring_in_valid``, ``ring_in_data``), sampled on
``ring_clk``. A frame starts on a cycle with valid high after a cycle with valid low, and
lasts while valid stays high. Only its first 8 bytes are parsed. Frames must be separated
by at least one idle cycle. A request longer than 8 bytes is executed on its first 8 bytes
and answered in them, and its further bytes are forwarded unchanged and never parsed, so a
second frame sent with no idle cycle before it is lost.

.. list-table::
   :header-rows: 1

   * - Byte
     - Request
     - Answer
   * - 0
     - ``{0, hop[6:0]}``
     - ``8'h80``
   * - 1
     - Command
     - Status
   * - 2, 3
     - Address, high byte first
     - Address, as received
   * - 4 to 7
     - Data, most significant byte first
     - Read data (``READ``), otherwise the data as received

A node passes every byte to ``ring_out_valid`` and ``ring_out_data`` four ``ring_clk``
cycles after it arrives. For a request frame with hop above zero it decrements the hop
count and forwards the rest unchanged. A request with hop zero is executed here and
replaced by its answer in the same cycles. A frame with bit 7 of byte 0 set is an answer
and is forwarded unchanged. A frame of fewer than 8 bytes is not executed and has no other
effect: it is not counted in ``BUSY_COUNT`` and clears no ``capture_done``. Its answer ends
where the frame ends. The bytes of such a cut answer carry no meaning. An answer with
Error carries the data bytes as received.

Commands:

.. list-table::
   :header-rows: 1

   * - Code
     - Command
     - Action
   * - ``8'h01``
     - ``READ``
     - Return a ring register.
   * - ``8'h02``
     - ``WRITE``
     - Write a ring register, or send a write to the tx domain through the bridge.
   * - ``8'h03``
     - ``CAPTURE``
     - Copy a tx-domain register into ``CAPTURE_DATA`` through the bridge.

A ``READ`` returns the register as it stands in the cycle in which byte 6 arrives.

Status byte of the answer:

.. list-table::
   :header-rows: 1

   * - Bit
     - Meaning
   * - 0
     - Accepted. The access was done, or handed to the bridge.
   * - 1
     - Busy. A tx-bound access was refused because the bridge was busy or the tx domain
       was not ready. It was dropped and counted in ``BUSY_COUNT``.
   * - 2
     - Error. Unknown command, a ``READ`` of a tx address, or a ``CAPTURE`` of a ring
       address. Nothing was done.
   * - 7:3
     - 0

Addresses from ``16'h0000`` to ``16'h00FF`` are ring registers, and from ``16'h1000`` to
``16'h2FFF`` tx registers. Any other address gives Error. An unused address inside either
range reads as zero and ignores writes. A ``WRITE`` to a read-only register is ignored and
answered with Accepted.

Ring registers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Access
   * - ``0x0000``
     - ``ID``
     - 31:0, ``32'h5458_4645``
     - constant
     - read
   * - ``0x0001``
     - ``STATUS``
     - 0 ``tx_ready``, 1 ``bridge_busy``, 2 ``capture_done``, 3 ``tx_reset_seen``
     - none, 0 once the flush after the reset is over, 0, 1
     - read, bits 2 and 3 write 1 to clear
   * - ``0x0002``
     - ``CAPTURE_DATA``
     - 31:0, the last captured value
     - none
     - read
   * - ``0x0003``
     - ``BUSY_COUNT``
     - 15:0, refused tx-bound frames, saturating
     - 0
     - read, any write clears
   * - ``0x0004``
     - ``REVISION``
     - 7:0, major and minor revision in the high and low nibble: ``8'h23`` for revision
       2.3, ``8'h22`` for revision 2.2, ``8'h21`` for revision 2.1, ``8'h20`` for revision 2.0
     - constant
     - read

Bits that the table does not list read 0.

``tx_ready`` is the tx domain's ready flag, synchronized into ``ring_clk``. The
synchronizer has no reset, so the bit has no reset value of its own. After a reset of both
domains it reads 0 from at most 3 ``tx_clk`` cycles and 4 ``ring_clk`` cycles after
``tx_rst_n`` falls until the sweep has ended, and ``bridge_busy`` can read 1 in that time
while the tx half's acknowledge is still in its start state. A tx-bound frame that the ring accepts before
then is an access in flight at the tx reset, and is applied after the sweep. After a ring reset alone it reads the tx
domain's flag in the first access, which is 1 unless the tx domain has been reset as well.
``tx_reset_seen`` is set on every ``ring_clk`` cycle in which the synchronized
``tx_ready`` is low, so it records any tx reset until the ring clears it. It is also set by
a ring reset, because the ring cannot tell what happened in the tx domain meanwhile.

Tx registers
~~~~~~~~~~~~

Written with ``WRITE`` and read with ``CAPTURE``. Lane k's registers start at
``0x1000 + 0x20 * k``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Note
   * - lane + ``0x00``
     - ``TAP_PRE2``
     - 6:0, signed
     - 0
     - staged
   * - lane + ``0x01``
     - ``TAP_PRE1``
     - 6:0, signed
     - 0
     - staged
   * - lane + ``0x02``
     - ``TAP_MAIN``
     - 6:0, signed
     - 32
     - staged
   * - lane + ``0x03``
     - ``TAP_POST1``
     - 6:0, signed
     - 0
     - staged
   * - lane + ``0x04``
     - ``TAP_LOAD``
     - any write
     - none
     - applies the four staged taps, reads as zero
   * - lane + ``0x05``
     - ``LANE_CTRL``
     - 0 ``precode_en``, 1 ``playback_en``
     - 0
     -
   * - lane + ``0x06``
     - ``PB_START``
     - 7:0
     - 0
     -
   * - lane + ``0x07``
     - ``PB_END``
     - 7:0
     - 0
     -
   * - lane + ``0x08``
     - ``PAT_DATA_LO``
     - 31:0, pattern word bits 31:0
     - none
     - write only, reads as zero
   * - lane + ``0x09``
     - ``PAT_DATA_HI``
     - 31:0, pattern word bits 63:32
     - none
     - write only, reads as zero
   * - lane + ``0x0A``
     - ``PAT_WRITE``
     - 7:0, address
     - none
     - writes ``{PAT_DATA_HI, PAT_DATA_LO}`` there, reads as zero
   * - ``0x1F00``
     - ``ADAPT_CTRL``
     - 0 ``adapt_en``
     - 0
     -
   * - ``0x1F01``
     - ``BC_DROP_COUNT``
     - 15:0, saturating
     - 0
     - any write clears
   * - ``0x2000 + 0x20 * k + e``
     - ``ACC``
     - 23:0, signed accumulator of lane k, entry e
     - cleared by the sweep
     - write sets it, capture reads it

Captured values are zero-extended into ``CAPTURE_DATA``, except ``ACC``, which is sign
extended. An entry at or above ``CORR_ENTRIES`` reads as zero and ignores writes.

Bridge
~~~~~~

One bridge carries every tx-bound access. It holds the command, address and data of one
access and passes it with a four-phase request and acknowledge.

* A tx-bound frame is accepted only when the bridge is idle and ``tx_ready`` is high. The
  access starts when the frame's last byte arrives.
* Otherwise the frame is refused: the answer has Busy set, ``BUSY_COUNT`` counts it, and
  nothing is done.
* ``STATUS.bridge_busy`` is high from acceptance until the handshake has returned to idle,
  while an access waits behind a ``CAPTURE``'s retake (see the tx reset below), and after a
  ring reset until its flush is over.
* A ``CAPTURE`` clears ``capture_done`` when its frame's last byte arrives. When the value has
  been written to ``CAPTURE_DATA``, ``capture_done`` is set.
* A ``WRITE`` has taken effect, in its register and in every word driven from then on, by
  the time its handshake has returned to idle.

Handshake lengths, counted from the edge on which the frame's last byte arrives, and for
either resolution of every synchronizer:

.. list-table::
   :header-rows: 1

   * - Event
     - At most
     - With every synchronizer on its first edge
   * - ``capture_done`` set
     - 9 ``tx_clk`` plus 4 ``ring_clk`` cycles
     - 8 ``tx_clk`` plus 3 ``ring_clk`` cycles
   * - Handshake back to idle
     - 13 ``tx_clk`` plus 7 ``ring_clk`` cycles
     - 11 ``tx_clk`` plus 5 ``ring_clk`` cycles

With ``tx_clk`` at 1.0 GHz a handshake therefore takes at most 10 ``ring_clk`` cycles, so a
tx-bound frame that follows another after at least four idle cycles always finds the bridge
idle. With one to three idle cycles it is accepted or refused with Busy, depending on how the
synchronizers resolve, and it is accepted when every synchronizer resolves on the first edge.
A slower ``tx_clk`` can make a following tx-bound frame find the bridge busy.

Every tx-bound access is idempotent. An access in flight when either domain is reset is
applied whole or not at all, and it may be applied twice:

* tx reset: the access waits for the end of the sweep, is applied, and acknowledged. If it
  had already been applied before the reset, it is applied again after the sweep, so
  its effect survives the sweep. The access counts as in flight from its acceptance until
  its replay window closes, 4 ``ring_clk`` cycles after the handshake has returned to idle.
  If the ring sees ``tx_ready`` low before then, the window stays open until the sweep has
  ended and the access is applied again. The ring sees ``tx_ready`` low at most 3
  ``tx_clk`` cycles and 4 ``ring_clk`` cycles after ``tx_rst_n`` falls, so for a tx reset
  asserted in the last 3 ``tx_clk`` and 4 ``ring_clk`` cycles of the window either outcome
  is correct. An access whose window has closed is complete, and a later tx reset clears its
  register as any other.
* ring reset: the ring withdraws the access. The tx domain may or may not apply it, whole
  and at most once. If it does, the tx half has issued it to the configuration bus within 3
  ``ring_clk`` cycles and 3 ``tx_clk`` cycles of the assertion of ``ring_rst_n``, and it then
  takes effect as any access does. A withdrawn access is never applied after a later tx
  reset's sweep, at any ``tx_clk`` frequency. A withdrawn ``CAPTURE`` can still write
  ``CAPTURE_DATA`` up to the end of cycle a + 2, and ``capture_done`` reads 0 after the
  reset.

So after a tx reset's sweep every tx register holds its reset value unless the ring is
still waiting for the access that is applied.

After a tx reset the tx half replays its last access in the first cycle after the sweep
(cycle r + 4 + E under Sweep and ready). An access that it had issued before the reset, and
whose handshake the ring had not completed, is then issued again 6 ``tx_clk`` cycles later
(cycles r + 260 and r + 266 at 32 entries), so a ``BC_DROP_COUNT`` clear also clears the
drops counted in between. Its handshake returns to idle at most 16 ``tx_clk`` plus 7
``ring_clk`` cycles after the end of the sweep (15 ``tx_clk`` plus 5 ``ring_clk`` cycles with
every synchronizer on its first edge).

A replay returns nothing to the ring, so a ``CAPTURE`` in flight at a tx reset is taken again
by the ring half. When the ring sees ``tx_ready`` low while the capture's replay window is
open, it clears ``capture_done``. Once it sees ``tx_ready`` high again, it issues the capture
once more, after the replay. ``CAPTURE_DATA`` takes the value read then, and
``capture_done`` is set when it lands, at most 16 ``tx_clk`` plus 11 ``ring_clk`` cycles
after the end of the sweep. ``STATUS.bridge_busy`` stays high until the retake's handshake
has returned to idle.

A tx-bound frame that follows a ``CAPTURE`` can be accepted while the capture's replay window
is still open. Its last byte arrives no earlier than the window's last cycle, because the
frame is decided with the handshake idle and ends three cycles later.

* The access waits in the bridge, with ``STATUS.bridge_busy`` high, if in the cycle in which
  that byte arrives a retake of the capture is noted or under way, or the ring sees
  ``tx_ready`` low while the capture's window is open. It is issued once the capture's window
  has closed after the retake, 4 ``ring_clk`` cycles after the retake's handshake has returned
  to idle, so it is applied after the retake, and its handshake returns to idle at most 33
  ``tx_clk`` plus 26 ``ring_clk`` cycles after the end of the last sweep. A ``CAPTURE`` that
  waits clears ``capture_done`` when its last byte arrives, and ``capture_done`` stays 0 until
  that capture has landed. A ring reset withdraws a waiting access, which is then never
  applied.
* Otherwise the access is issued at once. The capture's window has closed by then, at the
  latest on the edge on which that byte arrives, so a tx reset that the ring sees later falls
  in the last 3 ``tx_clk`` and 4 ``ring_clk`` cycles of the capture's window or after it, and
  the new access is the one in flight.

A capture in flight at a tx reset therefore ends with the value that its register holds after
the sweep, for lane and engine registers and accumulators alike, and an access accepted inside
its window is applied whole, after it.

A ring reset also starts a flush. With the ``ring_clk`` cycles a and r of a ring reset as
defined under Ring reset and frames in flight, the flush register is set in every cycle in
which the reset synchronizer's output is low, so it is high from cycle a + 1 to at least
cycle r + 2. It is the one register of the ring domain that follows the synchronizer's
output and not the two flops behind it. The tx half drops its note of the last access and
issues nothing while it sees the flush, and echoes it. The flush ends only on an echo that
the ring half has seen low since the synchronizer's output rose: the flush register falls on
a high echo, and while the echo has not yet been seen low it rises again on the first edge
that sees the echo low, so an echo left from an earlier flush or from power-up ends no
flush. ``STATUS.bridge_busy`` stays high until the echo that ends the flush has fallen again,
at most 18 ``ring_clk`` cycles and then 10 ``tx_clk`` cycles after the end of ``ring_clk``
cycle r + 1. A tx reset does not lengthen the flush, but after a reset of both domains
``bridge_busy`` can also read 1 until the sweep has ended.

With ``tx_clk`` at 1.0 GHz the echo is always high when the synchronizer's output rises,
because the ring reset lasts at least 8 ``ring_clk`` cycles and the echo follows the flush
within 4. The bridge is then busy up to cycle r + 10 at least and idle from cycle r + 14.
The status byte of a frame is decided in the fourth cycle after its byte 0, so a tx-bound
frame whose first byte arrives in cycle r + 6 or earlier is refused with Busy, one from
cycle r + 10 on is accepted, and one from r + 7 to r + 9 can have either answer. With a
slower ``tx_clk`` a tx-bound frame soon after a ring reset can be refused with Busy for up to
the flush bound above.

Earlier revisions differ in three points. Revisions 2.0 and 2.1 complete a ``CAPTURE`` in
flight at a tx reset with the value read before the reset when the ring has completed its
handshake before it sees ``tx_ready`` low. Revision 2.2 holds ``STATUS.bridge_busy`` high
until a ``CAPTURE``'s replay window has closed, and refuses a tx-bound frame with Busy until
then. Revision 2.0 ends the flush on the first edge that sees the echo high after the
release, at most 8 ``tx_clk`` cycles and 10 ``ring_clk`` cycles after the end of cycle
r + 1, and at 1.0 GHz its bridge is idle from cycle r + 6. With a ``tx_clk`` period of 7 or more
``ring_clk`` cycles that flush can end on an old echo (design review H6 and H7).

Ring reset and frames in flight
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Let a be the ``ring_clk`` cycle whose ending edge is the first to sample ``ring_rst_n`` low,
and r the cycle whose ending edge is the first to sample it high. A byte arrives in cycle c
when it is sampled on the edge ending cycle c.

* Bytes that arrive up to cycle a - 2 leave as usual. ``ring_out_valid`` is low from cycle
  a + 3 to cycle r + 4, so bytes that arrive from cycle a - 1 to cycle r are not forwarded.
* The node keeps track of ``ring_in_valid`` through the reset. Of a frame still arriving
  after cycle r, the bytes from cycle r + 1 on are forwarded unchanged and not parsed, and
  the node waits for a real frame start (valid high after a low cycle).
* A frame whose first byte arrives in cycle r + 1 or later, after a low cycle, is parsed
  normally. A frame whose first byte arrives in cycle r is one that is still arriving, so it
  comes out from its second byte on, unparsed.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - Accumulator entry
     - Updates in consecutive cycles or one cycle apart
     - Applied in arrival order, as if one at a time
   * - Accumulator pipeline
     - Ring access and back-channel update in one cycle
     - The ring access is applied, the update is dropped and counted
   * - Accumulator pipeline
     - Update or ring access during the sweep
     - Update dropped and counted, ring frame refused with Busy
   * - Tile table entry
     - Write-back and a word that reads the entry
     - Words driven up to cycle c+2 see the old value, from c+3 the new one
   * - Taps
     - ``TAP_LOAD`` and the words in flight
     - Each word uses one set of taps. Which word first uses the new set is free
   * - Pattern memory
     - ``PAT_WRITE`` and playback
     - ``PAT_WRITE`` ignored while playback is on
   * - Bridge
     - A tx-bound frame while ``STATUS.bridge_busy`` is high: an access's handshake, an
       access waiting behind a ``CAPTURE``'s retake, before ready, or the flush after a ring
       reset
     - Refused with Busy and counted
   * - Tx registers
     - An access withdrawn by a ring reset, then a tx reset
     - Not applied after the sweep. An access that the ring still waits for is applied
   * - Frames
     - A frame with no idle cycle before it
     - Treated as part of the previous frame, never parsed
   * - ``CAPTURE_DATA``
     - Two captures in turn
     - Holds the later one. ``capture_done`` marks that it has landed

Power intent
------------

Some internal activity changes no port, and is specified because it costs power. The
testbench checks it on the RTL.

.. list-table::
   :header-rows: 1

   * - Unit
     - Activity
   * - Accumulator register files (lanes 0 to 3 in the first, lanes 4 to 7 in the second)
     - A file is read only when an accepted update or an ``ACC`` capture of one of its own
       lanes enters the pipeline, and then only when neither of the two accesses ahead of
       it writes the same entry, because that result is forwarded instead. A set, a sweep
       write and a dropped update read nothing.
   * - Tile product registers
     - Clocked on the edge after each edge that samples ``tap_load`` high, on every edge
       while the tile's ``tx_rst_n`` is low, and in scan shift. No other edge clocks them.

Scan
----

``scan_en`` high selects scan shift. The top has 36 chains: ``scan_in[4k+3:4k]`` and
``scan_out[4k+3:4k]`` are the four chains of tile k, bits 34 to 32 are the top's tx_clk
chains and bit 35 its ring_clk chain. No chain mixes clocks or holds more than 2,000 flops.
The reset synchronizer flops and the spare flops of the layout (``spare_*``, integration
notes), which no function uses, are not on any chain. Both clocks run at 100 MHz in shift.
