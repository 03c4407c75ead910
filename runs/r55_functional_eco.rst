r55: functional ECO of the bridge
=================================

Run r55 is the ECO stage (``make gds-functional-eco-top``) on the working build, whose
released database is byte-equal to release 1.1's, and full sign-off runs of
``signoff/txffe_eco.toml`` with ``-j 8``, each from the patch of its commit. The change
itself is described in the ECO notes of ``doc``.

Rounds
------

.. list-table::
   :header-rows: 1

   * - Round
     - Patch
     - ECO stage
     - Sign-off
   * - 1
     - two-phase flush (6c40a41)
     - 73 cells added, 44 removed, 0 moved, 117 nets routed again
     - SIGNOFF FAIL: frozen, clocks, electrical, record
   * - 2
     - same, ECO script mended (008654e)
     - 73 added, 44 removed, 0 moved
     - frozen, clocks and electrical pass (``--only``)
   * - 3
     - acknowledge held to the note (d271242)
     - 77 added, 49 removed, 0 moved, 115 nets
     - SIGNOFF PASS, 30 checks, recorded
   * - 4
     - four-phase flush (899476c)
     - 69 added, 46 removed, 0 moved, 107 nets
     - SIGNOFF PASS, 30 checks, recorded

Round 1 failed on three faults of the ECO script, all mended in its second round:

::

  FAIL  frozen       fail placement: 44 changes: _16347_ (removed), ... and 39 more
  FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: ring_in_valid
  FAIL  clocks       fail slew/func/TT: 98.868 ps (at most 60), u_bridge_ring.u_flushed_sync.meta_q$_DFF_P_/CLK; 4 of 3729 pins over

* The removed cells of the old logic are now listed in the frozen table (by
  ``eco/frozen_except.py`` from the stage's own list).
* A cone reads an input port behind its buffer, as every released cell does.
* A new flop starts on the released register whose clock leaf it shares. At the mean of its
  data pins it sat far from the leaf buffer, and the leaf's slew rose.
* After the repair round had resized one released cell, the legalizer moved it by 54 nm
  (``_17049_``). The released cells are now held from resizing during the repair rounds,
  which then buffered the 450 um flush path instead. Before them the patched layout read
  -593 ps of setup at SS on that path, after them +38.6 ps.

Round 3 mended the second fault that ``test=reset_withdraw`` found (run r54), the
acknowledge of a write loaded during a withdrawn write's wait. Round 4 followed the review
of the patch, which found that two ring resets close together at 105 ns and slower ended
the second flush on the first one's echo (design review F10).

Result of round 4
-----------------

::

  PASS  frozen       7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  bench        16 of 16 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
        note: survivor 9 (all): bridge_tx.sv:161: '!acknowledge_q' stuck at 1, in the logic of u_bridge_tx.recent_q
        note: survivor 107 (control): sync_2ff.sv:13: u_bridge_tx.u_window_sync.q stuck at 1
  PASS  drc          3 of 3 items passed
  SIGNOFF PASS txffe_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (r52)
     - ECO (r55, round 4)
   * - Synthesis cells
     - 14,014
     - 14,035
   * - Setup and hold slack, sign-off
     - +37.4 ps SS, +6.9 ps FF
     - +37.6 ps SS, +6.5 ps FF
   * - Cell area
     - 3,411.8 um2
     - 3,417.3 um2
   * - Power, sign-off, TT
     - 118.9 mW
     - 118.9 mW
   * - Cells added (patch and repair buffers), removed, moved, sign-off
     - start
     - 105, 46, 0

``make equivalence-eco`` proved the final netlist of each round equal to its patched RTL
(EQUIVALENT, exit 0, with ``scan_en`` held low). The bench list of the ECO's copy has a
twelfth run, the short ``test=reset_withdraw`` at 100 ns (230 rounds, 22 s), which the
patched RTL passes and the frozen RTL fails in 32 rounds. Mutant 107, a new draw on the
patched RTL, shows a stuck replay window only in a tx reset long after a completed access,
which no bench run has. Coverage was 100% of lines and branches.
