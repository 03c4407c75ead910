source [file join [file dirname [info script]] .. lib flow.tcl]
source [file join $flow::level_dir setup.tcl]

# NETLIST AND CONSTRAINTS
set macro_lefs [list [file join $level::tile_views $level::tile.lef]]
set macro_libs [list [file join $level::tile_views ${level::tile}_slow.lib]]
foreach macro $level::macro_lefs {
  lappend macro_lefs [level::macro_lef $macro]
  lappend macro_libs [flow::macro_lib $macro]
}
flow::read_kit macro_lefs $macro_lefs macro_libs $macro_libs
read_verilog $level::netlist
link_design $level::design
flow::read_constraints $level::sdc

# CORE SIZE
# The width is the row of tiles. The height is what the counted area needs at the target, and
# at least the DAC strip, the tile, the least channel and the SRAM band stacked.
set db [ord::get_db]
set tiles [flow::numbered_insts $level::tile_pattern]
set pattern_srams [flow::numbered_insts $level::pattern_sram_pattern]
set accumulator_srams [flow::numbered_insts $level::accumulator_sram_pattern]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set tile_master [[lindex $tiles 0] getMaster]
set tile_width [expr {double([$tile_master getWidth]) / $dbu}]
set tile_height [expr {double([$tile_master getHeight]) / $dbu}]
set sram_height 0.0
foreach sram [concat $pattern_srams $accumulator_srams] {
  set sram_height [expr {max($sram_height, double([[$sram getMaster] getHeight]) / $dbu)}]
}

set grid $level::placement_grid
set tile_pitch [expr {ceil(($tile_width + $level::tile_channel) / $grid) * $grid}]
set core_width [expr {([llength $tiles] - 1) * $tile_pitch + $tile_width}]
set core_width [expr {ceil($core_width / $grid) * $grid}]
set strip_height [expr {$level::dac_strip_rows * $flow::row_height}]
set stack_height [expr {$strip_height + $level::dac_strip_gap + $tile_height + [lindex $level::tile_halo 3] + $level::least_channel
                        + 2 * $level::macro_halo + $sram_height}]

set counts [flow::count_area]
set dac_ports [llength [flow::bus_ports dac_code]]
set dac_buffer_area [expr {$dac_ports * [flow::master_area [$db findMaster $level::dac_buffer]]}]
set cell_area [expr {[dict get $counts cell_area] + [dict get $counts scan_growth]}]
set routed_area [expr {$cell_area * $level::routed_growth + $dac_buffer_area + [dict get $counts macro_area]}]
set target_height [expr {$routed_area / ($level::utilization / 100.0) / $core_width}]
# The outline is release 1.2's, which the chip's floorplan holds, so the core keeps its rows.
# The utilization target's row count is only reported beside them.
set target_rows [expr {max(round($target_height / $flow::row_height), ceil($stack_height / $flow::row_height))}]
if {$level::core_rows < ceil($stack_height / $flow::row_height)} {
  flow::fail "$level::core_rows rows cut the stack of [expr {ceil($stack_height / $flow::row_height)}] rows short"
}
set core_height [expr {$level::core_rows * $flow::row_height}]
puts "core: $level::core_rows rows, $target_rows at the utilization target"
puts [format "core: %d cells %.1f um2, %d macros %.1f um2, %d DAC buffers %.1f um2, %.1f um2 routed estimate" \
        [dict get $counts cells] [dict get $counts cell_area] [dict get $counts macros] \
        [dict get $counts macro_area] $dac_ports $dac_buffer_area $routed_area]
puts [format "core: %.3f x %.3f um, %.2f um at %d%%, %.2f um stacked (strip %.2f, tile %.3f, SRAM %.3f)" \
        $core_width $core_height $target_height $level::utilization $stack_height $strip_height \
        $tile_height $sram_height]

lassign $level::core_margin bottom top left right
set die_width [expr {$left + $core_width + $right}]
set die_height [expr {$bottom + $core_height + $top}]
initialize_floorplan -site $flow::site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $left $bottom [expr {$left + $core_width}] [expr {$bottom + $core_height}]]
flow::make_kit_tracks
set_routing_layers -signal [join $level::signal_layers -] -clock [join $level::clock_layers -]

# TILES
# One row on the DAC strip, lane 0 at the west end.
set strip_top [expr {$bottom + $strip_height}]
set tile_y [expr {$strip_top + $level::dac_strip_gap}]
foreach tile $tiles {
  regexp $level::tile_pattern [flow::plain_name $tile] -> lane
  set x [expr {$left + $lane * $tile_pitch}]
  place_macro -macro_name [$tile getName] -location [list $x $tile_y] -orientation R0 -exact
  flow::set_halo $tile $level::tile_halo
}
set tile_top [expr {$tile_y + $tile_height}]

# SRAMS
# The SRAMs stand in one band along the north edge. Each pattern SRAM is over its own tile,
# at the end of the lane away from the center, with its pins facing into the lane: lanes 0 to
# 3 at the west end mirrored, lanes 4 to 7 at the east end. This leaves the middle of the band
# to the engine and its accumulator SRAMs. Each SRAM is lowered from the halo's edge to the
# first height at which its M4 pins meet the M4 tracks, since the router cannot reach them
# off the tracks.
set core_top [expr {$bottom + $core_height}]
set sram_top [expr {$core_top - $level::macro_halo - $sram_height}]
set band_y [expr {$sram_top - $level::macro_halo}]
set half [expr {[llength $tiles] / 2}]
proc sram_y {sram top} {
  set master [$sram getMaster]
  return [flow::on_track_y $master $level::pin_layer_horizontal [expr {$top - 0.048}]]
}
foreach sram $pattern_srams {
  regexp $level::pattern_sram_pattern [flow::plain_name $sram] -> lane
  set width [expr {double([[$sram getMaster] getWidth]) / $dbu}]
  set tile_x [expr {$left + $lane * $tile_pitch}]
  if {$lane < $half} {
    set x $tile_x
    set orient MY
  } else {
    set x [expr {floor(($tile_x + $tile_width - $width - $left) / $grid) * $grid + $left}]
    set orient R0
  }
  place_macro -macro_name [$sram getName] -location [list $x [sram_y $sram $sram_top]] -orientation $orient -exact
  flow::set_halo $sram $level::macro_halo
}
# At 32 entries the two accumulator SRAMs face each other across the center, so that the
# engine's read mux and forward mux sit between their pin columns.
set center [expr {$left + $core_width / 2}]
foreach sram $accumulator_srams {
  regexp $level::accumulator_sram_pattern [flow::plain_name $sram] -> bank
  set width [expr {double([[$sram getMaster] getWidth]) / $dbu}]
  if {[llength $accumulator_srams] == 1} {
    set x [expr {$center - $width / 2}]
    set orient R0
  } elseif {$bank == 0} {
    set x [expr {$center - $level::accumulator_gap / 2 - $width}]
    set orient MY
  } else {
    set x [expr {$center + $level::accumulator_gap / 2}]
    set orient R0
  }
  set x [expr {round(($x - $left) / $grid) * $grid + $left}]
  place_macro -macro_name [$sram getName] -location [list $x [sram_y $sram $sram_top]] -orientation $orient -exact
  flow::set_halo $sram $level::macro_halo
}
flow::check_macros $grid {R0 MY}
set sram_end 0.0
foreach sram $pattern_srams {
  if {[regexp $level::pattern_sram_pattern [flow::plain_name $sram] -> lane] && $lane == 0} {
    set sram_end [expr {double([[$sram getBBox] xMax]) / $dbu + $level::macro_halo}]
  }
}

# REGIONS
flow::make_region ring [list $sram_end $band_y [expr {$sram_end + $level::ring_region_width}] $core_top] \
  $level::ring_patterns
set channel_y [expr {$tile_top + [lindex $level::tile_halo 3]}]
set engine_west [expr {$center - $level::engine_region_width / 2}]
set engine_east [expr {$center + $level::engine_region_width / 2}]
flow::make_region engine [list $engine_west $band_y $engine_east $core_top] $level::engine_patterns
# The lowest rows of the channel belong to the clock trunk and the H-tree, whose quarter nodes
# stand under the configuration stages. The legalizer keeps other cells out of a region, so
# the regions start above those rows.
set cfg_y [expr {$channel_y + $level::tree_rows * $flow::row_height}]
set groups [llength $level::cfg_stage_patterns]
foreach pattern $level::cfg_stage_patterns {
  set stage [lsearch -exact $level::cfg_stage_patterns $pattern]
  set middle [expr {$left + $core_width * (2 * $stage + 1) / (2.0 * $groups)}]
  set half [expr {$level::cfg_region_width / 2}]
  flow::make_region cfg_stage_$stage \
    [list [expr {$middle - $half}] $cfg_y [expr {$middle + $half}] $band_y] [list $pattern]
}

# SOUTH PINS
# Each DAC pin stands straight below the tile pin that its net reaches.
set block [ord::get_db_block]
proc tile_pin {net tile_master} {
  set found ""
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getMaster] eq $tile_master} {
      set found $iterm
    }
  }
  return $found
}
set requests {}
foreach port [flow::bus_ports dac_code] {
  set net [[$block findBTerm $port] getNet]
  set tile_pin [tile_pin $net $tile_master]
  if {$tile_pin eq ""} {
    flow::fail "$port reaches no tile pin"
  }
  lappend requests [list $port $level::pin_layer_vertical south [flow::iterm_x $tile_pin]]
}
flow::place_edge_pins $requests 1

# NORTH PINS
# Lane data bit j of lane k stands over sym_in[j] of tile k, and each tile's scan ports over
# the tile's own scan pins. The back channel and the scan enable enter at the center. The
# top's tx_clk chains are cut into strips of equal count from west to east, so each chain's
# ports stand over the middle of its share of the width, and the ring_clk chain's over the
# ring node.
set requests {}
foreach tile $tiles {
  regexp $level::tile_pattern [flow::plain_name $tile] -> lane
  for {set bit 0} {$bit < 64} {incr bit} {
    set x [flow::iterm_x [$tile findITerm "sym_in\[$bit\]"]]
    lappend requests [list "lane_data\[[expr {64 * $lane + $bit}]\]" $level::pin_layer_vertical north $x]
  }
}
foreach bus {scan_in scan_out} {
  foreach port [flow::bus_ports $bus] {
    set tile_pin [tile_pin [[$block findBTerm $port] getNet] $tile_master]
    if {$tile_pin ne ""} {
      lappend requests [list $port $level::pin_layer_vertical north [flow::iterm_x $tile_pin]]
    }
  }
}
set step [expr {$level::pin_spacing * 0.048}]
set x $center
foreach bus $level::pins_north_center {
  foreach port [flow::bus_ports $bus] {
    lappend requests [list $port $level::pin_layer_vertical north $x]
    set x [expr {$x + $step}]
  }
}
foreach ports $level::scan_chains clock $level::scan_chain_clocks {
  set chains [lsearch -all -exact $level::scan_chain_clocks $clock]
  set index [lsearch -exact $chains [lsearch -exact $level::scan_chains $ports]]
  if {$clock eq "ring_clk"} {
    set x [expr {$sram_end + $level::ring_region_width / 2}]
  } else {
    set x [expr {$left + $core_width * ($index + 0.5) / [llength $chains]}]
  }
  foreach port $ports {
    lappend requests [list $port $level::pin_layer_vertical north $x]
  }
}
flow::place_edge_pins $requests $level::pin_spacing

# WEST AND EAST PINS
# tx_clk enters at the southwest corner, beside the transmit PLL. tx_rst_n follows level with
# the channel, then the ring's inputs beside the ring node.
set step [expr {$level::pin_spacing * 0.048}]
set requests [list [list tx_clk $level::pin_layer_horizontal west [expr {$bottom + $flow::row_height}]]]
set y [expr {$tile_top + 0.5}]
foreach bus $level::pins_west {
  if {$bus eq "tx_clk"} {
    continue
  }
  foreach port [flow::bus_ports $bus] {
    lappend requests [list $port $level::pin_layer_horizontal west $y]
    set y [expr {$y + $step}]
  }
  if {$bus eq "tx_rst_n"} {
    set y [expr {max($y, $band_y + $level::macro_halo)}]
  }
}
set y [expr {$band_y + $level::macro_halo}]
foreach bus $level::pins_east {
  foreach port [flow::bus_ports $bus] {
    lappend requests [list $port $level::pin_layer_horizontal east $y]
    set y [expr {$y + $step}]
  }
}
flow::place_edge_pins $requests $level::pin_spacing

# TAPS
# Rows are cut at the macros' sides, and pieces under 14 um, as in the channels between tiles,
# are dropped because they would get no tap. The rows under the tiles stay for the DAC strip,
# less the gap row, and the rows of the tiles' north halo go, so that the trunk runs there
# clear of the rails' via stacks.
cut_rows -halo_width_x $level::macro_halo -halo_width_y 0 -row_min_width 14
set block [ord::get_db_block]
set halo_top [expr {round(($tile_top + [lindex $level::tile_halo 3]) * $dbu)}]
set halo_bottom [expr {round($tile_top * $dbu)}]
set gap_bottom [expr {round($strip_top * $dbu)}]
set gap_top [expr {round($tile_y * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {([$box yMin] >= $halo_bottom && [$box yMax] <= $halo_top)
      || ([$box yMin] >= $gap_bottom && [$box yMax] <= $gap_top)} {
    odb::dbRow_destroy $row
  }
}
tapcell -distance $flow::tap_distance -tapcell_master $flow::tap_master -endcap_master $flow::tap_master \
  -halo_width_x 0 -halo_width_y 0 -row_min_width 14

# DAC PORT BUFFERS
set strip_rows {}
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] <= round($tile_y * $dbu)} {
    lappend strip_rows $row
  }
}
set strip_rows [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $strip_rows]
if {[llength $strip_rows] != $level::dac_strip_rows} {
  flow::fail "[llength $strip_rows] rows under the tiles, planned $level::dac_strip_rows"
}
set spans [flow::row_spans $strip_rows]
set buffer_master [$db findMaster $level::dac_buffer]
set buffer_width [$buffer_master getWidth]
set window [expr {round($level::placement_grid * $dbu)}]
set dac_buffers 0
foreach port [flow::bus_ports dac_code] {
  set net [[$block findBTerm $port] getNet]
  set tile_pin [tile_pin $net $tile_master]
  if {$tile_pin eq ""} {
    flow::fail "$port reaches no tile pin"
  }
  set pin_x [expr {round([flow::iterm_x $tile_pin] * $dbu)}]
  regexp {\[([0-9]+)\]} [[$tile_pin getMTerm] getName] -> index
  set row [lindex $strip_rows [expr {$index % $level::dac_strip_rows}]]
  set x [flow::free_site $row [dict get $spans [$row getName]] [expr {$pin_x - $buffer_width / 2}] $buffer_width $window]
  if {$x eq ""} {
    flow::fail "no site in the DAC strip for $port within $level::placement_grid um of its tile pin"
  }
  dict lappend spans [$row getName] [list $x [expr {$x + $buffer_width}]]
  set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell $level::dac_buffer \
                -buffer_name dac_buffer -net_name dac_net]
  $buffer setOrient [$row getOrient]
  $buffer setLocation $x [[$row getBBox] yMin]
  $buffer setPlacementStatus FIRM
  # The buffer and both its nets stay as drawn, or timing-driven placement rebuffers them.
  $buffer setDoNotTouch 1
  foreach iterm [$buffer getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
  incr dac_buffers
}
puts "DAC strip: $dac_buffers port buffers in [llength $strip_rows] rows under the tiles"
# The strip's rows are the only free rows under the tiles, and the placer would fill them with
# band logic, 40 um from its loads. A soft blockage keeps the placer out of them, and the
# legalizer checks that the fixed buffers, taps and end caps stay.
set core [$block getCoreArea]
set strip_blockage [odb::dbBlockage_create $block [$core xMin] [$core yMin] [$core xMax] [expr {round($tile_y * $dbu)}]]
$strip_blockage setSoft

# POWER GRID
# M7 runs the same way as M5, so the cell rails meet the M7 straps through via stacks, and
# the SRAMs' M5 straps reach M7 through M6 straps of their own.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $level::supply_pin_layer
add_pdn_stripe -grid core -layer $level::rail_layer -width 0.018 -followpins
foreach layer {M7 M8 M9} {
  dict with level::strap_[string tolower $layer] {
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
  }
}
# The default cut pitches break the via spacing rules on V6 and V8, in the rails' via stacks
# as much as at the macros.
add_pdn_connect -grid core -layers [list $level::rail_layer M7] -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name tiles -voltage_domains CORE -macro -cells $level::tile
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}

define_pdn_grid -name srams -voltage_domains CORE -macro -cells $level::macro_lefs \
  -halo [list $level::macro_halo $level::macro_halo $level::macro_halo $level::macro_halo]
# The core's M7 straps, 10.8 um apart, cross a register file only once or twice, so the
# SRAM grid carries its own M7 straps up to the M8 mesh.
foreach layer {M5 M6 M7} {
  dict with level::sram_strap_[string tolower $layer] {
    add_pdn_stripe -grid srams -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
  }
}
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid srams -layers {M7 M8}
pdngen

# The band's rows end at the SRAMs' halos, where repair and SRAM clock buffers gather,
# and the channel holds the leaves' clock buffers. With one strap of each net every 10.8 um,
# those places dropped 1.8% of the supply. From the channel up, a second strap of each net
# runs halfway between, and the grid over the tiles and the DAC strip stays as it was.
set sram_keepouts {}
foreach sram [concat $pattern_srams $accumulator_srams] {
  set box [$sram getBBox]
  lappend sram_keepouts [list [expr {double([$box xMin]) / $dbu - $level::macro_halo}] \
                           [expr {double([$box yMin]) / $dbu - $level::macro_halo}] \
                           [expr {double([$box xMax]) / $dbu + $level::macro_halo}] \
                           [expr {double([$box yMax]) / $dbu + $level::macro_halo}]]
}
flow::interleave_straps $level::rail_layer M7 [expr {[dict get $level::strap_m7 pitch] / 2}] \
  $channel_y [expr {double([[$block getDieArea] yMax]) / $dbu}] $sram_keepouts
flow::connect_supplies

# RAIL ENDS AT THE SRAMS
# A band row ends at an SRAM's halo, and where the nearest strap of a net stands far from
# that end, its rail is fed from one side only. The first layout of revision 2.3 put a leaf
# clock buffer and busy flops at such an end, 5.5 um past the last VDD strap, and dropped
# 1.56% of VDD against 1.5% (run r71). Cells are kept out of every row end that lies
# farther than rail_reach from the nearest strap of either net.
set strap_columns {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M7"} {
        lappend strap_columns [list $net_name [expr {([$sbox xMin] + [$sbox xMax]) / 2.0 / $dbu}] \
                                 [expr {double([$sbox yMin]) / $dbu}] [expr {double([$sbox yMax]) / $dbu}]]
      }
    }
  }
}
set rail_end_blockages 0
foreach keepout $sram_keepouts {
  lassign $keepout x1 y1 x2 y2
  set middle [expr {($y1 + $y2) / 2}]
  set left_start $x1
  set right_end $x2
  foreach net_name {VDD VSS} {
    set left {}
    set right {}
    foreach column $strap_columns {
      lassign $column name x bottom top
      if {$name ne $net_name || $bottom > $middle || $top < $middle} {
        continue
      }
      if {$x < $x1} { lappend left $x }
      if {$x > $x2} { lappend right $x }
    }
    if {[llength $left]} {
      set left_start [expr {min($left_start, [tcl::mathfunc::max {*}$left] + $level::rail_reach)}]
    }
    if {[llength $right]} {
      set right_end [expr {max($right_end, [tcl::mathfunc::min {*}$right] - $level::rail_reach)}]
    }
  }
  # Row by row, around the end caps and taps that stand there already.
  foreach {from to} [list $left_start $x1 $x2 $right_end] {
    if {$to <= $from} {
      continue
    }
    set from [expr {round($from * $dbu)}]
    set to [expr {round($to * $dbu)}]
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMin] < round($y1 * $dbu) || [$box yMax] > round($y2 * $dbu)
          || [$box xMax] <= $from || [$box xMin] >= $to} {
        continue
      }
      set spans [list [list $from $to]]
      foreach inst [$block getInsts] {
        set cell [$inst getBBox]
        if {[$cell yMin] >= [$box yMax] || [$cell yMax] <= [$box yMin]
            || [$cell xMax] <= $from || [$cell xMin] >= $to} {
          continue
        }
        set cut {}
        foreach span $spans {
          lassign $span s1 s2
          if {[$cell xMax] <= $s1 || [$cell xMin] >= $s2} {
            lappend cut $span
            continue
          }
          if {[$cell xMin] > $s1} { lappend cut [list $s1 [$cell xMin]] }
          if {[$cell xMax] < $s2} { lappend cut [list [$cell xMax] $s2] }
        }
        set spans $cut
      }
      foreach span $spans {
        odb::dbBlockage_create $block [lindex $span 0] [$box yMin] [lindex $span 1] [$box yMax]
        incr rail_end_blockages
      }
    }
  }
}
puts "rail ends: $rail_end_blockages blockages beside the SRAM halos"

# SCAN SWAP
flow::swap_scan_flops $level::scan_enable $level::scan_exempt
flow::connect_supplies

# CHECKS AND FIGURES
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
flow::save_stage
lassign [flow::cell_area] cells area
flow::write_figures [dict create \
  die_um [format "%.3fx%.3f" $die_width $die_height] \
  core_um [format "%.3fx%.3f" $core_width $core_height] \
  target_height_um [format %.2f $target_height] \
  cells $cells cell_area_um2 [format %.1f $area] \
  macro_area_um2 [format %.1f [dict get $counts macro_area]] \
  utilization_pct [format %.2f [flow::utilization]]]
