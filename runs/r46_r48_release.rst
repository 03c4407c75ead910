r46 to r48: sign-off from a clean checkout and the release runs
===============================================================

Run r46 is ``make signoff`` on a clean checkout of commit 5962d5c, with an empty build folder
and an empty home directory. It synthesized both levels, laid them out to GDS, signed off the
tile and then the top, and ran the project checks. Its layouts are byte-equal to those of
run r45 in the working build (final DEF and GDS of the top, final DEF and GDS of the tile),
and the route, ECO and final scripts that both levels now share in ``flow/lib`` left them
unchanged.

::

  SIGNOFF PASS txffe_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
  FAIL  record       19 of 20 items passed, 0 s
        fail power_mw: 118.89, recorded as 73.431 (within 1.47)
  SIGNOFF FAIL txffe (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, faults
  project checks: 16 passed, 0 failed

Every item of the top passed but the record of its power. Sign-off now counts each tile at
the 5.731 mW of its own run, 45.8 mW in all, which the recorded figure of run r37 left out:

::

  PASS  power        4 of 4 items passed, 912 s
        note: each txffe_tile counts with the 5.731 mW of its own run

The top's own cells (11.5 mW) and the SRAMs (33.6 mW from their views and 28 mW from the
specification's allowance) are as before. The power item was run again on that build with
``--record``, and commit 83672ac holds the new figure. The lock item was not applicable in a
checkout with no lock folder beside it. ``signoff lock`` passed on its own, and the release
runs below compared the lock.

Release runs
------------

Runs r47 and r48 are ``signoff run signoff/NAME.toml --release`` at commit 83672ac, which
adds the recorded figure and documents to 5962d5c, on the build of run r46. Each wrote to a
folder of its own, so that the top's levels item read the tile's passed run of r46.

::

  r47  SIGNOFF PASS txffe_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  r48  SIGNOFF PASS txffe: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
   * - Setup and hold slack
     - +120.2 ps at SS, +13.0 ps at FF
     - +37.4 ps at SS, +6.9 ps at FF
   * - Static drop, VDD and VSS
     - 0.60%, 0.59%
     - 1.25%, 1.28%
   * - Power at the sustained workload, TT
     - 5.73 mW
     - 118.9 mW
   * - Die area
     - 3,362.8 um2
     - 72,425 um2
   * - Cells placed, utilization
     - 13,427, 58.2%
     - 25,316, 52.0%

Mutants that survive and are listed by sign-off: the tiles' product clock-gate enable terms
(``~tx_rst_n`` and ``tap_load_q`` in ``u_taps.product_enable``), the bridge's replay-note clear
term (``!acknowledge_q``) and the second register file's read enable.

Hand-off views
--------------

``make handoff`` ran on the build of run r46 at commit 83672ac and wrote every view of both
levels, the top's three timing views each in a session of its own. The top's slow view was
compared once with the routed timing of the same layout, at the DAC pin ``dac_code[4]`` of
tile 0, with 5 fF on the pin and an ideal edge at ``tx_clk``:

.. list-table::
   :header-rows: 1

   * - ``tx_clk`` to ``dac_code[4]`` at SS
     - Rise
     - Fall
   * - Slow view, later arc
     - 741.3 ps
     - 753.6 ps
   * - Slow view, earlier arc
     - 683.5 ps
     - 697.1 ps
   * - Flat routed timing, sign-off's netlists and SPEF, no derate
     - 752.6 ps
     - 764.9 ps
   * - The same with the 5% derate and the port's BUFx4 driver
     - 790.3 ps
     - 803.1 ps

The view's later arc comes 11.3 ps (1.5%) before the flat timing of the same port. The view
times the tiles by their own timing views, which the flat check replaces by the tiles' routed
netlists, so the chip's timing of the DAC ports should keep that much in hand. The
comparison was made for this one pin; the lane-data, back-channel and ring ports were not
compared.
