Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the
plan. Each finding below is a failing case worked through the plan, with the fix that the
plan and the interface specification now carry and the test or run that covers it. A second
reading of the plan added cases S1 to S4, and the change of the table size to 32 entries
was read the same way and added S5 and S6. The change of the tile to a seven-track DAC pin
pitch and the new outline of the top, made to reach both utilization targets, was read by a
reviewer with only the requirements, the architecture and the floorplan plan, which added
F1 to F3. F4 to F9 were found by the testbench against the specification. The bridge flush
of the functional ECO was read by a reviewer with only the requirements, the architecture,
the specification, the RTL and the patch, working cases in simulation, which added F10 to
F14. The plan of revision 2.0 (the flush in the RTL and held through the ring reset, the
``REVISION`` register and the spare cells) was read by a reviewer with only the requirements,
the architecture, the plan and the specification, working cases by hand, which added G1 to
G9. H1 to H7 came from letting every synchronizer resolve one destination cycle late, in the
testbench and in a proof of the bridge (run r62), and each bound that this moved was restated
for either resolution. H8 and H9 came from the proof of revision 2.1's fix (run r64).

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Updates to entry X, Y, X in consecutive cycles. The second X reads the SRAM on the
       edge where the first X's write lands and gets the old word, while the A2 register
       already holds Y. The first update is lost.
     - serious
     - An A3 hold register keeps the landing write for one more cycle. The forward mux
       takes A2 first, then A3, then the SRAM, and both matches are computed in A1.
     - Bench run ``test=adapt`` (X X X, X Y X, X idle X, random same-entry streams),
       passing. Proof of the pipeline against one-at-a-time updates by k-induction, passing
       at 4, 16 and 32 entries (``make formal``).
   * - R2
     - A ring set in flight across a minimum-length tx reset lands after release and is
       then wiped by the clearing sweep. It also fights the sweep for the write port.
     - serious
     - ``tx_ready`` is low until the sweep ends. Meanwhile the bridge neither accepts nor
       acknowledges, updates are dropped and counted, and tx-bound frames get Busy. The
       sweep clears the tile tables too.
     - Bench runs ``test=reset_sweep`` (a tx reset in each ring cycle of a transfer) and
       ``test=reset_tx`` (a set during the sweep), then accumulator and tile table compared,
       passing.
   * - R3
     - ASAP7 has no scan flop with a reset, so flops with an asynchronous clear either lose
       it at scan insertion or stay off the chains. A reset during a pattern write clears
       write enable, address and data at different times.
     - serious
     - Only the reset synchronizer flops see the pins. Every other flop resets
       synchronously, and the minimum reset length covers the synchronizer, the reset
       pipeline and one edge.
     - Floorplan and scan check in CI (only the synchronizers are off the chains). Bench
       run ``test=reset_sweep`` with a tx reset during a pattern write, passing.
   * - R4
     - A top tree balanced to the tile clock pins puts the band's flops 110 to 150 ps ahead
       of the tiles' flops, over the 100 ps skew limit, with hold buffers on nearly every
       top-to-tile net at FF.
     - serious
     - The top's tree takes each tile's measured internal insertion as the delay behind its
       clock pin, so every flop lands in one 100 ps window.
     - The project's flat skew and insertion scripts at SS and FF, and the hold-buffer
       area script.
   * - R5
     - Counted from the ideal clock edge, 550 ps of insertion plus clock-to-output exceeds
       the 620 ps that the 350 ps DAC output delay leaves.
     - serious as reported, not adopted
     - Port budgets count from the mean clock arrival at the port registers, as sign-off
       times them, and the integration notes state that the serializer samples on a clock
       aligned to that arrival. Insertion is held by its own 595 ps cap. The output
       registers' branch is kept short and early.
     - Sign-off port budgets and clock checks, and the insertion script.
   * - R6
     - A tx-bound frame right behind another finds the bridge busy and either overwrites the
       held registers or is lost unseen.
     - minor
     - Held registers load only while the bridge is idle. A frame that finds it busy is
       refused with Busy and counted. The specification states the minimum spacing and the
       ``capture_done`` bit.
     - Bench runs ``test=ring`` (frames at and below the minimum spacing) and
       ``test=ring_slow`` (a slow ``tx_clk``), passing.
   * - R7
     - After a tx reset alone the taps return to their defaults while a ring-side copy still
       shows the old value.
     - minor
     - Tx-domain state is read back only by capture from the tx registers. A sticky
       ``tx_reset_seen`` bit records a tx reset until the ring clears it.
     - Bench runs ``test=reset_tx`` and ``test=reset_ring`` read the configuration back
       after each single-domain reset, passing.
   * - R8
     - The latency count depended on the convention, and a spare stage would break the limit.
     - minor
     - Latency is defined as the testbench sees it (driven in cycle t, seen in cycle t+7).
       No stage is added unless a timing report calls for it.
     - Workload run prints ``FIGURE latency_cycles``, held to 8 by the locked goal.
   * - R9
     - A 43 um band around a 42 um SRAM leaves 0.5 um a side for halos.
     - minor
     - The band is at least the SRAM height plus two halos. The core grows to about
       1,000 x 128 um.
     - Floorplan check in CI (keep-outs, macro orientation).
   * - R10
     - The channel's horizontal wiring named M7, which is vertical.
     - minor
     - Horizontal runs in the channel use M2, M4 and M6. M7 only crosses.
     - Floorplan and routing-layer check.
   * - R11
     - The pattern SRAM fed the precoder in one cycle, about 920 ps with its derated read.
     - minor
     - The read data is registered before the pattern select. This adds playback latency
       only.
     - Placed timing at SS.
   * - S1
     - The coding of ``lane_data`` and the order of playback and precoding were open. Read
       as binary indices, Gray 10 (+3) is sent as +1, and a model written from the same
       reading agrees.
     - serious
     - Lane data and pattern words are Gray coded. The feeder does pattern select, Gray
       decode, optional precode and Gray encode, in that order.
     - Hand-worked vectors at the top pins (Gray codes alone, pattern precoded), run by the
       bench in ``test=vectors``, passing.
   * - S2
     - The top's IR check might leave out the tiles' current, which is most of the block's.
     - minor
     - Sign-off loads each hardened block at the top with the power of its own run unless a
       figure is given, so no project setting is needed. The top grid is sized for the
       tiles' current.
     - Top sign-off ir check, once the tiles have a signed-off power figure.
   * - S3
     - The synchronizer output falls asynchronously, so synchronous resets downstream see it
       at any point of the cycle. A reset during a pattern write can write word 0, and flops
       can go metastable.
     - serious
     - The synchronizer output passes two plain flops before any logic uses it, and the
       minimum reset length includes them.
     - Bench run ``test=reset_sweep`` with a tx reset at several points of a pattern write,
       passing. The reset crossing is checked by sign-off's crossings check.
   * - S4
     - A ring reset that ends inside a frame makes the node parse data bytes as a header and
       execute a command that nobody sent.
     - serious
     - The node tracks ``ring_in_valid`` through the reset in a flop without reset and after
       release waits for valid high after a low cycle. A frame that starts in the first
       cycle after release is still parsed.
     - Bench run ``test=reset_ring``, which releases the reset inside a frame whose data
       would decode as a command, passing.
   * - S5
     - At 32 entries the eight lanes hold 256 accumulators, and the one 128-word register
       file of the plan holds half of them. Updates to lanes 4 to 7 would overwrite lanes 0
       to 3.
     - serious
     - A second register file holds lanes 4 to 7, selected by the top bit of the
       {lane, entry} address. The forward mux takes the read data of the bank that A1
       addressed. The top carries ten SRAMs where the plan counted nine.
     - Bench runs ``test=adapt`` and ``test=vectors`` at 32 entries, passing. Proof of the
       pipeline by k-induction at 32 entries, with both register files (``make formal``,
       about 80 minutes), passing.
   * - S6
     - The clearing sweep takes 8 x 32 = 256 cycles at 32 entries, so ``tx_ready`` rises
       128 cycles later than at 16. A check that expects known codes 200 cycles after the
       reset fails, and a ring access retried at the old time is refused.
     - minor
     - The specification gives the sweep as 8 x ``CORR_ENTRIES`` cycles and known codes
       from 328 cycles after the release. The testbench and the four-state check wait that
       long.
     - Bench runs ``test=reset_tx``, ``test=reset_both`` and ``test=ring_slow``, and the
       four-state check, passing at 32 entries.
   * - F1
     - The top's flow reported the tile flops at 491 to 513 ps and the tile clock pins at 390
       to 400 ps, 101 to 113 ps apart, while the tile's own run gives 137 to 149 ps of
       insertion behind its pin. Counted with the tile's figure the flops spread from 448 to
       549 ps, over the 100 ps skew limit, and the FF hold of the band-to-tile paths rests
       on the smaller figure.
     - serious
     - The cause of the 36 ps between the tile's own figure and its view at the top is not
       settled. Sign-off's clocks check, which reads the layout flat at every corner, and
       the flat project check decide.
     - Flat project check on run r45: skew 45.8 ps at SS and 33.1 ps at FF, insertion
       565.3 ps against 595 ps, passing. Sign-off's clocks check passes (run r44).
   * - F2
     - ``tx_clk`` enters the west edge at 41.5 um of 95.3 um, level with the channel above
       the tiles, not at the southwest corner where the requirements place it. The riser
       from the corner, about 40 um, would add about 20 ps of insertion.
     - minor
     - Fixed. The pin stands one row above the core's bottom edge on the west side, with the
       root beside it, and the trunk rises on M7 over the west tile to the channel. The tile
       clock delay buffer went into the DAC data path, which more than paid for the riser.
     - Flat project check on run r45, counted from that pin: insertion 565.3 ps at SS.
   * - F3
     - The plan gave the accumulator register files' gap as 24.2 um, and their coordinates
       give 24.54 um once snapped to the 0.432 um grid.
     - minor
     - The floorplan document gives the placed coordinates.
     - Floorplan of run r31.
   * - F4
     - The specification counted every back-channel update in ``BC_DROP_COUNT`` until the tx
       domain is ready, and the RTL neither applies nor counts those sampled in the release
       cycle of ``tx_rst_n`` and the three cycles after it. The engine and its counter are
       still held by the reset pipeline then, so counting them would mean a port taking a
       transfer while the logic behind it is in reset.
     - minor
     - The RTL is right. The specification now says that the domain stays in reset for the
       release cycle and the three after it, that updates sampled then are neither applied
       nor counted, and that the count starts from the fourth cycle.
     - Bench runs ``test=reset_tx`` and ``test=reset_both``. Updates in every cycle from the
       release to the end of the sweep give exactly 252 drops, with the reset released from
       idle and asserted while updates stream every cycle. The four updates of the release
       window go to entries whose accumulators must capture as 0. Seen to fail with the
       engine's release moved one edge earlier (253 drops).
   * - F5
     - The register table gave 0 as the reset value of ``STATUS.tx_ready``, and after a ring
       reset alone the RTL reads the tx domain's ready flag, which is 1 while the tx domain
       runs. A ring reset alone leaves the tx domain running and ready, so reading 0 would
       report a reset that did not happen.
     - minor
     - The RTL is right. The bit has no reset value of its own, because its synchronizer
       has none. The specification says that it reads the tx flag from the first cycle after
       a ring reset alone, and 0 after a reset of both domains until the sweep ends.
     - Bench run ``test=reset_ring``: the first ``STATUS`` read after a ring reset alone reads
       ``tx_ready`` 1 and ``tx_reset_seen`` 1, with the ring idle, with the reset asserted or
       released inside a frame, and during a bridge transfer. ``test=reset_both``: the first
       read after both resets reads ``tx_ready`` 0. Seen to fail with a ready flag that the
       ring sets only on a rising edge, and with one held high after the ring reset.
   * - F6
     - From an all-ones start the first ring answer after power-up came back 7 bytes long,
       starting at the command byte, and the bench's ring checker passed it. The bench's
       ring process ran on a falling clock edge at time zero and sent every byte one cycle
       early, so the frame's first byte arrived in cycle r, which the node forwards unparsed
       as the rest of a frame still arriving. The specification did not say which cycle
       after a ring reset is the first whose frame is parsed.
     - minor
     - The RTL is right and the bench was wrong: clock edges at time zero no longer start a
       bench cycle. The specification gives the cycles around a ring reset (forwarded up to
       a - 2, ``ring_out_valid`` low from a + 3 to r + 4, a frame from cycle r + 1 on
       parsed) and the ring checker holds every byte on ``ring_out`` to the cycle the bench
       meant, every burst to its frame's length, and no valid byte outside a frame.
     - Every main bench run. The checker was seen failing on the bench without the fix
       (run r54) and on a node whose ``ring_out_valid`` resets to 1.
   * - F7
     - The specification did not say which back-channel update is the first one applied at
       the end of the sweep, so the bench sent none in the last cycles of the sweep.
     - minor
     - The RTL is right. The specification gives each outcome by cycle: neither applied nor
       counted up to r + 3, dropped and counted from r + 4 to r + 258, applied from r + 259
       where ``adapt_en`` allows, and a tx reset clears ``adapt_en``, so with a write held
       through the reset the first applied update is the one of r + 262. It finds a zero
       accumulator even on the entry swept last.
     - Bench run ``test=reset_tx``: an update in every cycle from r to r + 335, from r + 250
       on to lane 7 entries 22 to 31 and lane 0 entries 4 and 5, with an ``ADAPT_CTRL``
       write held through the reset. Drops are counted up to r + 258, the first applied
       update is the one of r + 262, and the first updates to the entries swept last find a
       zero accumulator. Seen failing with the engine's ready flag one cycle early.
   * - F8
     - With ``tx_clk`` at 37.3 ns or slower, a write withdrawn by a ring reset five ring
       cycles after its last byte is applied again after a tx reset that starts while the
       next write is in flight. The tx half's synchronizer never sees the gap in the replay
       window, so it keeps its replay note, and the next write's window enables the replay.
     - serious
     - RTL fault, fixed by the functional ECO of release 1.2: the first cycle of a ring reset
       raises a flush, which the tx half echoes after it has dropped its note and stopped
       issuing, and the ring accepts no tx-bound frame until the echo has risen and fallen.
     - Bench run ``test=reset_withdraw`` in the ECO's bench list, failing on the frozen RTL
       (run r54) and passing on the ECO (run r55); the full sweep of five periods in
       ``make bench-long``.
   * - F9
     - With ``tx_clk`` at 37.3 ns or slower, a write that the ring loads after its reset while
       the withdrawn write is still on the configuration bus is acknowledged with the
       withdrawn write's completion, so it is never applied, with or without a tx reset.
     - serious
     - RTL fault, fixed in the same ECO: the tx half acknowledges an access only while its
       note of that access stands and no flush is seen.
     - As F8.
   * - F10
     - With ``tx_clk`` at 105 ns or slower, two ring resets close together: the second flush
       ends on the first one's echo, which is still high at the ring, before any tx edge has
       sampled it. The tx half then issues the withdrawn write from a stale request, and the
       next write is acknowledged with its completion and lost.
     - serious
     - Fixed in the patch before release: the flush became four-phase, so the ring loads
       nothing while an echo is high, and an echo still high from an earlier flush can end
       a flush only when no access has been loaded since.
     - The reviewer's double-reset sweep at 1 to 200 ns in eight phases passes on the
       patched RTL. The bench run ``test=reset_withdraw`` has no double reset yet (README
       open list).
   * - F11
     - The specification bounded the application of a withdrawn access by 3 ``ring_clk`` and
       8 ``tx_clk`` cycles, and an ACC set reaches its tile entry later than that at 37.3 ns
       and slower.
     - minor
     - The specification now bounds the issue on the configuration bus, 3 ``ring_clk`` and 3
       ``tx_clk`` cycles after ``ring_rst_n`` falls, after which the access takes effect as
       any other.
     - Reviewer's withdraw sweep, issue times.
   * - F12
     - The specification counted an access as in flight for 4 ``ring_clk`` cycles after the
       handshake is idle, and a tx reset inside that time is not replayed when the ring sees
       ``tx_ready`` fall after the window has closed (about 15 ns after idle at 1.0 GHz).
     - minor
     - The specification now states the rule at the ring: the access is replayed if the ring
       sees ``tx_ready`` low before its window closes, at most 3 ``tx_clk`` and 3
       ``ring_clk`` cycles after ``tx_rst_n`` falls. An access whose window has closed is
       complete.
     - The reviewer's replay-edge sweep, outside the project. The bench's
       ``test=reset_handshake`` (a tx reset in every tx cycle around a ring access, in ``make
       bench-long``) runs at 1.0 GHz only.
   * - F13
     - After a reset of both domains at a slow ``tx_clk``, ``STATUS.tx_ready`` read 1 for up
       to 3 ``tx_clk`` and 3 ``ring_clk`` cycles after ``tx_rst_n`` fell, and a tx-bound
       frame sent then was accepted, where the specification said 0 and refused.
     - minor
     - The specification gives that delay, and says that such an access is applied after the
       sweep. At power-up no tx-bound frame may be sent before ``STATUS`` has read
       ``tx_ready`` 0, because the held access and the replay note have no reset.
     - Bench run ``test=reset_both`` holds ``STATUS`` to the stated values outside that time
       and leaves both bits open inside it. No bench run sends a tx-bound frame in it.
   * - F14
     - The specification's flush paragraph gave a refusal threshold of about 16 ns and an
       echo bound that the four-phase flush no longer meets.
     - cosmetic
     - The paragraph now gives the four-phase bound, 6 ``tx_clk`` and 10 ``ring_clk`` cycles
       after ``ring_rst_n`` falls.
     - Reviewer's first-frame sweep at 1.0 GHz.
   * - G1
     - Power-up with the tx reset first and the ring reset only after the tx sweep has ended.
       Until its reset the ring half can hold a request of power-up values, which the tx
       half applies at the end of the sweep, so a later ``CAPTURE`` reads a stale register.
     - serious
     - The specification now requires ``ring_rst_n`` to fall no later than ``tx_rst_n``
       rises. With the resets overlapping, the ring half's request clears and the flush
       reaches the tx half well inside the sweep at any ``tx_clk``.
     - Power-up case of bench run ``test=reset_both``, both orders under the rule.
   * - G2
     - The flush text put the flush register under the reset model of two flops behind the
       synchronizer. Held to that model, the flush falls in cycle r + 4 and the first frame
       after a ring reset at 1.0 GHz (first byte in r + 1, status decided in r + 5) is
       refused, where the specification says it finds the bridge idle.
     - serious
     - The flush register follows the reset synchronizer's output and the busy flag is
       decoded from it and the synchronized echo with no further register, as the RTL does.
       The specification names it as the one exception and gives its interval, cycle a + 1
       to at least r + 2.
     - Bench run ``test=reset_ring`` at 1.0 GHz, first tx-bound frame after each ring reset.
   * - G3
     - The plan gave about 3 ``tx_clk`` cycles of busy after a ring reset at a slow
       ``tx_clk``. At 1 us it is up to 6, with late synchronizer samples.
     - minor
     - Plan corrected. The specification's bound of 6 ``tx_clk`` and 8 ``ring_clk`` cycles
       stands.
     - Bench run ``test=reset_withdraw`` at 100 ns.
   * - G4
     - ``STATUS.bridge_busy`` was given a reset value of 0, but after a ring reset at a slow
       ``tx_clk`` it reads 1 until the flush is over.
     - minor
     - Reset column now says 0 once the flush is over.
     - Bench ring-reset cases at 100 ns, which read ``STATUS`` during the flush.
   * - G5
     - The flush paragraph used cycle r before the ring's cycle r was defined, so it read as
       the tx cycle r.
     - minor
     - The paragraph now names the ``ring_clk`` cycles a and r and where they are defined.
     - Documents only.
   * - G6
     - The plan's cluster area (about 2.1 um2) and the top's pool (288 cells) left out the
       input tie and used short widths. A cluster is 21 cells and 2.29 um2, the top's pool
       302 cells and 32.4 um2.
     - minor
     - Plan corrected. Both levels stay inside the utilization band.
     - Utilization checks of the release runs.
   * - G7
     - Six tile clusters cannot keep every cell within 20 um along the routing directions,
       since the columns between them are 14.3 um off and the height is 36.5 um.
     - minor
     - The plan now states about 26 um along rows and columns, measured on the layout.
     - Spare table of the integration notes.
   * - H10
     - A ``CAPTURE`` that the ring half completes just before it sees ``tx_ready`` low at a tx
       reset. The tx half replays it after the sweep, but a replay returns nothing to the
       ring, so ``CAPTURE_DATA`` keeps the value read before the reset with ``capture_done``
       set, though the register has been cleared (revisions 2.0 and 2.1, at 1.0 GHz and at
       slower ``tx_clk``, for lane and engine registers and accumulators).
     - serious
     - Revision 2.2: the ring half notes a retake when it sees ``tx_ready`` low while a held
       ``CAPTURE``'s replay window is open, clears ``capture_done``, raises the request again
       once it sees ``tx_ready`` high, and lands only a completion seen with ``tx_ready`` high.
     - Bench ``test=reset_capture`` (a main run, and five sweeps in ``make bench-long``), which
       fails on revision 2.1; sign-off's fault ``tests/faults/capture_not_retaken.patch``;
       property 8 of the bridge proof fails on revision 2.1 (run r67) and is undecided on
       revision 2.2.
   * - H11
     - With H10's retake alone, a tx-bound frame accepted after the capture's handshake but
       inside its replay window loads over the held fields. A tx reset that the ring sees
       after that load re-issues the other access, and the capture never lands
       (``capture_done`` 0, ``CAPTURE_DATA`` stale), or lands stale when the other access is a
       ``WRITE`` loaded before the ring saw the reset.
     - serious
     - An access whose frame ends after the ring has seen ``tx_ready`` low in a held
       ``CAPTURE``'s replay window waits in registers of its own until that window has closed
       after the retake, and is then issued, so it follows the capture. Without a tx reset in
       the window it is issued at once, as after a ``WRITE``.
     - Bench ``test=capture_follow`` (``make bench-capture``), which fails on a copy that loads
       the later access at once (sign-off fault ``later_access_under_retake``) and on a copy
       that holds ``bridge_busy`` through the window (fault ``later_frame_refused``);
       property 10 of the bridge proof fails on the first copy (step 61, run r70) and is
       undecided on revision 2.3.
   * - G8
     - Non-scan spare flops off the chains broke the specification's scan rule and the chain
       check, which allowed only the reset synchronizers off the chains.
     - minor
     - Kept off the chains, as the revision asks, and listed as the second exception in the
       specification's Scan section and in the chain check's exemptions.
     - Chain check of the floorplan checks in CI.
   * - G9
     - The plan named V0, below M1, for the revision bit swap. The tie outputs are M1 pins,
       so the swap changes M1, V1 and M2 only.
     - minor
     - Plan corrected.
     - Integration notes, revision bits.
   * - H1
     - A reset's release resolved one edge late by its synchronizer. With the delay on, the
       first ``STATUS`` read after the power-up ring reset, first byte in cycle r + 1
       (``test=reset_withdraw`` at 1 ns), came back cut and unparsed, because for the node
       the frame was still arriving.
     - minor
     - The specification counts every outcome from cycle r or from r + 1, all of them
       together, and the integration notes start frames two cycles after the release cycle.
     - Bench reset runs with ``+late_sync``.
   * - H2
     - At 1.0 GHz the handshake can take 10 ``ring_clk`` cycles, not 7, when the acknowledge
       synchronizer resolves late on both edges and the tx half's return crosses a
       ``ring_clk`` edge. With the delay on, a tx-bound write one idle cycle behind an
       accepted one (``test=ring``, frame from ring cycle 5414) was answered Busy.
     - minor
     - The bound is 10 cycles. A tx-bound frame is certain to be accepted after four idle
       cycles, and with one to three it may be refused.
     - Bench runs ``test=ring`` and ``test=adapt`` with ``+late_sync``.
   * - H3
     - The ring sees ``tx_ready`` low up to one ``ring_clk`` cycle later than the 3
       ``tx_clk`` and 3 ``ring_clk`` cycles stated, when its synchronizer resolves late.
       Found by counting the synchronizers on the path.
     - minor
     - 3 ``tx_clk`` and 4 ``ring_clk`` cycles, in ``STATUS.tx_ready`` and in the replay
       window's rule, where a tx reset in the window's last cycles may have either outcome.
     - Bench reset runs with ``+late_sync``.
   * - H4
     - The flush's echo passes four synchronizers, so late resolutions lengthen its busy time
       by up to 2 ``tx_clk`` and 2 ``ring_clk`` cycles. At 1.0 GHz the echo's ring
       synchronizer alone, resolving late, keeps the bridge busy in cycle r + 5, where the
       first frame after a ring reset (first byte in r + 1) is decided. Found by counting
       the synchronizers on the path.
     - minor
     - 8 ``tx_clk`` and 10 ``ring_clk`` cycles after cycle r + 1. At 1.0 GHz the bridge is
       idle from r + 6, so a frame from r + 2 on is certain to be accepted, and one from
       r + 1 is accepted where that synchronizer resolves on the first edge.
     - Bench runs ``test=reset_ring`` and ``test=reset_withdraw`` with ``+late_sync``.
   * - H5
     - ``tx_clk`` pausing for about eight ``ring_clk`` cycles with the domains out of reset.
       The fall of a withdrawn request resolves late at the ``tx_clk`` edge where the end of
       the flush resolves on time, so the tx half issues the withdrawn access after its flush
       and acknowledges the next one with it (run r62, clocks free, property 2 at step 50).
     - serious
     - The specification now holds ``tx_clk`` at its frequency from the assertion of
       ``ring_rst_n`` until the flush after it is over. Every failing trace of the free-clock
       proof pauses ``tx_clk`` inside that interval.
     - Bridge proof with clocks of fixed frequencies (``make formal-bridge``). Frequency
       changes outside a ring reset are exercised by the bench's period switches only.
   * - H6
     - Three ring resets at the minimum length, close together, with ``tx_clk`` at 7 to 8
       ``ring_clk`` cycles a period. The ring half ends each flush on the first edge that sees
       the echo, and the echo of the previous flush is still high, so the third flush ends
       before any ``tx_clk`` edge has taken it. The tx half keeps its note of the withdrawn
       access X, issues X, and acknowledges the next write W with it. W is never applied, and a
       ``CAPTURE`` as W returns X's data (run r62, ``owner_slow``, step 190). At 7 to 8 cycles
       it needs ``u_flush_sync`` to resolve late; from 9 cycles on (``tx_clk`` below about
       11 MHz) it needs no late resolution.
     - serious
     - Revision 2.1, a metal-only ECO of the top (ECO notes), and the RTL of revision 2.2: a
       flush ends only on an echo that the ring half has seen low since the release, and is
       lowered and raised again while a stale echo is high. Revision 2.0 keeps the integration
       notes' usage rules.
     - ``make formal-bridge-fix`` (owner property proved at every fixed ratio of 1 to 13, runs
       r64 and r67); ``make formal-bridge-faults`` fails on revision 2.0's flush. Bench run
       ``test=reset_withdraw +triple_reset`` in ``make bench-long``, which fails with revision
       2.0's flush with no late resolution at 113.7 and 126.1 ns, and sign-off's fault
       ``tests/faults/flush_on_old_echo.patch``.
   * - H7
     - Power-up with ``tx_clk`` at 11 to 12 ``ring_clk`` cycles a period. The only ``tx_clk``
       edge inside the power-up flush resolves late, and the flush ends on the power-up value
       of the echo, so the tx half never sees it. Before its reset has passed the pipeline the
       tx half issues a request made of power-up values, the tx reset turns the note into a
       replay, and after the first sweep the bridge applies address 0x0000 with data
       0x1000_0000 while the ring waits for its own access (run r62, ``ghost_slow``, step 189).
       From 11 cycles on it needs no late resolution, because the whole ring reset and flush
       can lie between two ``tx_clk`` edges.
     - serious
     - Revisions 2.1 and 2.2, the same fix as H6: the power-up value of the echo ends no flush.
     - ``make formal-bridge-fix`` (property proved at 1, 5, 7, 11 and 13 ``ring_clk`` cycles a
       period and with ``tx_clk`` 9 and 10 times faster, run r64; open at 9 in the make
       target after 40 minutes); ``make formal-bridge-faults`` still fails on revision 2.0's
       flush. The bench does not reproduce it.
   * - H8
     - The fix of H6 and H7 takes one more echo round trip where the echo is still high at the
       release, the usual case at 1.0 GHz. A ``STATUS`` read from cycle r + 1 then shows
       ``bridge_busy`` 1 and a tx-bound frame from r + 1 to r + 9 can be refused, where
       revision 2.0 was idle from r + 6.
     - minor
     - The specification gives the fix's bounds: at most 18 ``ring_clk`` and then 10
       ``tx_clk`` cycles after the end of cycle r + 1, and at 1.0 GHz idle from r + 14 and a
       frame up to r + 6 refused.
     - ``make formal-bridge-fix`` (flush length proved at every fixed ratio and at any steady
       ratio, one cycle less fails, run r64); the bench's flush bounds in
       ``test=reset_ring`` and ``test=reset_withdraw``.
   * - H9
     - A write in flight at a tx reset whose sweep ends as ``ring_rst_n`` falls, with
       ``tx_clk`` faster than ``ring_clk``: the tx half replays it, the replay is not
       acknowledged because of the flush, and the request still held by the ring half for the
       one to three ``ring_clk`` cycles of its reset pipeline is issued again. The withdrawn
       write is applied twice, against the specification's "at most once" (run r64,
       ``fix_withdrawn_fast10`` step 745, ``fix_withdrawn_fast9`` step 283, and release 2.0's
       RTL at step 380).
     - minor
     - None in revision 2.1. Every tx-bound access is idempotent, and the ring loads no other
       access until the flush after the reset is over, so the second application should leave
       the registers as the first did. That is reasoned from the RTL, not proved, and the
       specification's "at most once" for a withdrawn access stays open against both
       revisions.
     - Found by ``make formal-bridge-fix`` (property 3 at ``fast9`` and ``fast10``). No bench
       run reproduces it.
