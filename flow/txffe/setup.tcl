namespace eval level {
  proc from_env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
      return $::env($name)
    }
    return $default
  }

  # NETLIST AND CONSTRAINTS
  variable design txffe
  variable netlist [from_env FLOW_NETLIST build/synth/txffe/txffe.v]
  variable sdc [from_env FLOW_SDC constraints/txffe.func.sdc]
  variable tile txffe_tile
  variable tile_views [from_env FLOW_TILE_VIEWS build/pnr/txffe_tile]
  variable final_views [from_env FLOW_TILE_FINAL_VIEWS build/pnr/txffe_tile/views]
  variable tile_final_netlist [from_env FLOW_TILE_FINAL_NETLIST build/pnr/txffe_tile/final.v]
  variable tile_final_spef [from_env FLOW_TILE_FINAL_SPEF build/pnr/txffe_tile/final.spef]
  variable macro_lefs {fakeram_256x64 fakeregfile_128x64}

  # The kit's register file abstract starts its M4 rails 24 nm from its column of pins, closer
  # than the router can reach a pin past a rail's end. The layout reads a copy whose rails start
  # at the edge of its own M4 obstruction, which the make fragment writes.
  variable abstract_dir [from_env FLOW_ABSTRACT_DIR build/pnr/txffe/abstracts]
  variable trimmed_abstracts {fakeregfile_128x64}

  proc macro_lef {name} {
    variable abstract_dir
    variable trimmed_abstracts
    if {$name in $trimmed_abstracts} {
      return [file join $abstract_dir $name.lef]
    }
    return [flow::macro_lef $name]
  }

  # FLOORPLAN
  # The core is as wide as the row of tiles and as tall as the counted area needs at the target,
  # but never shorter than the DAC strip, the tiles, the channel and the SRAMs stacked.
  variable utilization 52           ;# percent, cells, taps and macros over the core once routed
  variable routed_growth 1.50
  variable stage_share {floorplan 0.974 place 0.993}
  variable utilization_tolerance 1.5
  variable tile_pattern {g_lane\[([0-9]+)\]\.u_tile}
  variable pattern_sram_pattern {g_lane\[([0-9]+)\]\.u_feeder\.u_pattern_sram\.u_macro}
  variable accumulator_sram_pattern {u_engine\.g_bank\[([0-9]+)\]\.u_sram\.u_macro}
  variable tile_channel 8.0         ;# least gap between tiles, rounded up to the site and M5 grid
  variable placement_grid 0.432     ;# common step of the sites (0.054) and the M5 tracks (0.048)
  variable least_channel 2.7        ;# rows between the tiles' and the SRAMs' halos
  variable macro_halo 2.16          ;# every side of every SRAM
  # The tiles' south side faces the DAC strip, whose buffers stand up to their pins.
  variable tile_halo {2.16 0.0 2.16 2.16}   ;# west south east north
  variable core_margin {1.08 1.08 2.16 2.16}   ;# bottom top left right
  variable core_rows 345            ;# release 1.2's outline, 759.888 x 95.310 um

  # DAC PORT BUFFERS
  # Every dac_code port is driven by a buffer of its own, in a strip of rows between the tiles
  # and the south edge. Pin i of a tile has its buffer in strip row i mod 4, centered on the
  # pin's column, so that each buffer sits straight between its tile pin and its port.
  # The buffer is a delay cell. The DAC ports' hold at FF is counted from a band register near
  # the mean clock arrival, and the delay that it needs stands in the data path, where the
  # 350 ps budget leaves over 300 ps at SS, rather than at the tiles' clock pins, where it
  # added 27 ps to the insertion.
  variable dac_buffer HB4xp67_ASAP7_75t_R
  variable dac_strip_rows 4
  # One empty row between the strip and the tiles keeps the strip's top rail off the tiles'
  # M1 obstruction, which covers their whole outline.
  variable dac_strip_gap 0.27

  # The ring node and the bridge's ring half sit at the band's west end, beside the ring pins.
  # The bridge's tx half sits with the engine at the band's center, which the configuration
  # bus leaves from, so that only the bounded crossings run the 450 um between them. Each
  # configuration bus stage sits in the channel over the middle of its four lanes.
  variable ring_patterns {u_ring_node.* u_bridge_ring.* u_ring_reset_sync.*}
  variable ring_region_width 40.0
  variable cfg_stage_patterns {{g_cfg\[0\].*} {g_cfg\[1\].*}}
  variable cfg_region_width 40.0
  variable tree_rows 4              ;# channel rows under the configuration regions kept for the tree

  # The engine stays in the band's middle around its SRAMs. The feeders get no region: their
  # precoding gates carry no module name, and with the registers fenced in the band those
  # gates spread into the channel and missed setup by 88 ps at placement (9.6 ps without).
  variable engine_patterns {u_engine.* u_bridge_tx.*}
  variable engine_region_width 100.0
  # The gap between the two accumulator SRAMs at 32 entries holds the engine's read and
  # forward muxes. At 24.2 um the inner halo edges stand clear of the core grid's M7 straps
  # of both nets, which feed the rows between the SRAMs from each end.
  variable accumulator_gap 24.2
  variable pin_layer_vertical M5
  variable pin_layer_horizontal M4
  variable pin_spacing 4
  variable pins_west {tx_clk tx_rst_n ring_clk ring_rst_n ring_in_valid ring_in_data}
  variable pins_east {ring_out_valid ring_out_data}
  variable pins_north_center {bc_valid bc_data scan_en}
  variable pin_sides {
    tx_clk west tx_rst_n west ring_clk west ring_rst_n west ring_in_valid west ring_in_data west
    ring_out_valid east ring_out_data east
    lane_data north bc_valid north bc_data north scan_en north scan_in north scan_out north
    dac_code south
  }

  # ROUTING
  variable signal_layers {M2 M7}
  variable clock_layers {M4 M7}
  variable route_reserve {}
  variable route_setup_margin 10

  # POWER GRID
  variable rail_layer M1
  variable strap_m7 {width 0.544 spacing 0.448 pitch 10.8 offset 3.0}
  # M8 and M9 carry no signals, so their mesh is dense: twice the straps of the first grid,
  # which dropped 4.2% at the top against its share of 1.5%.
  variable strap_m8 {width 1.6 spacing 1.6 pitch 12.0 offset 3.0}
  variable strap_m9 {width 1.6 spacing 1.6 pitch 24.0 offset 6.0}
  variable sram_strap_m5 {width 0.12 spacing 0.072 pitch 2.16 offset 0.5}
  variable sram_strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 1.0}
  variable sram_strap_m7 {width 0.544 spacing 0.448 pitch 5.4 offset 0.5}
  variable supply_pin_layer M9
  variable rail_reach 3.2           ;# longest rail run from its strap to a cell beside an SRAM

  # SCAN
  # The tiles' own chains pass straight through to scan_in and scan_out 0 to 31. The top's
  # chains are stitched here, three on tx_clk and one on ring_clk.
  variable scan_enable scan_en
  variable scan_chains {{scan_in[32] scan_out[32]} {scan_in[33] scan_out[33]} {scan_in[34] scan_out[34]} {scan_in[35] scan_out[35]}}
  variable scan_chain_clocks {tx_clk tx_clk tx_clk ring_clk}
  variable scan_exempt {*reset_sync.* spare_*}
  variable scan_not_last {*_sync.meta_q*}
  variable scan_band 5.4
  variable scan_out_buffer BUFx2_ASAP7_75t_R
  variable scan_chain_limit 2000

  # PLACEMENT
  variable place_density 0.60

  # SPARE CELLS
  # One cluster at each lane's feeder, two at the engine and two at the write-back stages, each
  # pair splitting its region's cells into a west and an east half, one at the bridge's tx half,
  # and one at the ring node and the bridge's ring half, clocked by ring_clk. Each stands at the
  # center of its region's cells. A cluster is {name clock patterns exclusions span part}.
  variable spare_clusters {
    {feeder_0 tx_clk {{g_lane\[0\].u_feeder.*}} {} {0 1} {0 1}}
    {feeder_1 tx_clk {{g_lane\[1\].u_feeder.*}} {} {0 1} {0 1}}
    {feeder_2 tx_clk {{g_lane\[2\].u_feeder.*}} {} {0 1} {0 1}}
    {feeder_3 tx_clk {{g_lane\[3\].u_feeder.*}} {} {0 1} {0 1}}
    {feeder_4 tx_clk {{g_lane\[4\].u_feeder.*}} {} {0 1} {0 1}}
    {feeder_5 tx_clk {{g_lane\[5\].u_feeder.*}} {} {0 1} {0 1}}
    {feeder_6 tx_clk {{g_lane\[6\].u_feeder.*}} {} {0 1} {0 1}}
    {feeder_7 tx_clk {{g_lane\[7\].u_feeder.*}} {} {0 1} {0 1}}
    {engine_0 tx_clk {u_engine.*} {u_engine.u_writeback.*} {0 1} {0 2}}
    {engine_1 tx_clk {u_engine.*} {u_engine.u_writeback.*} {0 1} {1 2}}
    {writeback_0 tx_clk {u_engine.u_writeback.*} {} {0 1} {0 2}}
    {writeback_1 tx_clk {u_engine.u_writeback.*} {} {0 1} {1 2}}
    {bridge_tx_0 tx_clk {u_bridge_tx.*} {} {0 1} {0 1}}
    {ring_0 ring_clk {u_ring_node.* u_bridge_ring.*} {} {0 1} {0 1}}
  }
  # The spare flops of the engine's clusters hang on the engine's leaf with its registers.
  variable engine_spare_patterns {spare_engine_* spare_writeback_* spare_bridge_tx_*}

  # Each bit of the REVISION register is a tie cell of its own, and the opposite tie cell stands
  # beside it.
  variable revision_pattern *revision*
  variable revision_bits 8

  # CLOCK TREE
  # The trunk and the H-tree are built by hand of inverters in the channel on wide M6 and M7,
  # with a repeater at most every 150 um. The tree builder only adds the branches below the
  # eight leaf buffers.
  variable clock_buffer BUFx16f_ASAP7_75t_L
  variable sram_clock_setback 8.0   ;# um from an SRAM's clock pins to its clock buffer
  variable trunk_cell INVx13_ASAP7_75t_L
  variable clock_segment 150.0
  variable trunk_layers M6:M7
  variable trunk_width 0.16
  variable trunk_spacing 0.064
  variable trunk_offset 0.54
  variable clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
  variable clock_max_skew 20
  variable sram_clock_pins {clk rclk wclk}
  variable port_buffer BUFx2_ASAP7_75t_R

  # REPAIR
  # Hold is repaired to a small margin at the ends that miss it, and ends that meet it are not
  # padded further. A margin of 5 ps with padding took 2,500 buffers onto the 2,048 DAC outputs
  # and the 512 lane inputs, whose hold the specification's minimum delay of 0 sets at the mean
  # clock arrival.
  variable setup_margin 20
  variable hold_margin 0.5
  variable input_hold_margin 35     ;# ps, tx_clk inputs, at the tree stage's hold repair
  # The ECO keeps this much more hold at every end than its hold margin, on top of its port
  # reference's lag behind sign-off's. The ports also count from the flat reference of both
  # levels where that leads (eco.tcl).
  variable port_hold_margin 4.0
  variable hold_options {hold_missed_only 1}

  # The delay cells are freed for hold repair alone, which the kit's bar on thin cells leaves
  # to chains of buffers. At the ports the specification's zero minimum delays need 20 to 40 ps
  # of padding against the clock's variation between far branches, and a delay cell gives that
  # in half the area of a buffer chain.
  variable delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
}
