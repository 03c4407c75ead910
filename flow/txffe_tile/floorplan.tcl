source [file join [file dirname [info script]] .. lib flow.tcl]
source [file join $flow::level_dir setup.tcl]

# NETLIST AND CONSTRAINTS
flow::read_kit macro_lefs {} macro_libs {}
read_verilog $level::netlist
link_design $level::design
flow::read_constraints $level::sdc

# CORE SIZE
# The width is set by the DAC pins and the height by the counted area. The scan swap is
# counted exactly, and the tree, repair and hold buffers still to come by the routed growth.
set counts [flow::count_area]
set slice_width [expr {$level::slice_pins * $level::pin_pitch}]
set core_width [expr {$level::slices * $slice_width}]
set netlist_area [expr {[dict get $counts cell_area] + [dict get $counts macro_area]}]
set scan_area [expr {$netlist_area + [dict get $counts scan_growth]}]
set routed_area [expr {$scan_area * $level::routed_growth}]
set row_area [expr {$core_width * $flow::row_height}]
set row_room [expr {$level::utilization / 100.0 * $row_area - [flow::tap_area_per_row $core_width]}]
set rows [expr {int(ceil($routed_area / $row_room))}]
set core_height [expr {$rows * $flow::row_height}]
puts [format "core: %d cells, %.1f um2 netlist, %.1f um2 with scan, %.1f um2 routed estimate" \
        [dict get $counts cells] $netlist_area $scan_area $routed_area]
puts [format "core: %.3f x %.3f um, %d rows" $core_width $core_height $rows]

lassign $level::core_margin bottom top left right
set die_width [expr {$left + $core_width + $right}]
set die_height [expr {$bottom + $core_height + $top}]
initialize_floorplan -site $flow::site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $left $bottom [expr {$left + $core_width}] [expr {$bottom + $core_height}]]
flow::make_kit_tracks
set_routing_layers -signal [join $level::signal_layers -] -clock [join $level::clock_layers -]

# DAC PINS
# dac_code[8n+b] belongs to symbol n and bit b. Symbol 0 is at the west end and bit 0 is the
# westernmost pin of its symbol, each pin in the middle of its own seven tracks.
set requests {}
foreach port [flow::bus_ports dac_code] {
  regexp {\[([0-9]+)\]} $port -> index
  set x [expr {$left + ($index + 0.5) * $level::pin_pitch}]
  lappend requests [list $port $level::pin_layer south $x]
}
flow::place_edge_pins $requests 1

# NORTH PINS
set center [expr {$left + $core_width / 2}]
set step [expr {$level::pin_spacing * 0.048}]
set requests [list [list tx_clk $level::pin_layer north $center]]
set x $center
foreach bus $level::pins_west_of_clock {
  foreach port [lreverse [flow::bus_ports $bus]] {
    set x [expr {$x - $step}]
    lappend requests [list $port $level::pin_layer north $x]
  }
}
set x $center
foreach bus $level::pins_east_of_clock {
  foreach port [flow::bus_ports $bus] {
    set x [expr {$x + $step}]
    lappend requests [list $port $level::pin_layer north $x]
  }
}

# Symbol n reads sym_in[2n+1:2n], so its two pins sit over the quarter points of slice n.
foreach port [flow::bus_ports sym_in] {
  regexp {\[([0-9]+)\]} $port -> index
  set symbol [expr {$index / 2}]
  set x [expr {$left + ($symbol + 0.25 + 0.5 * ($index % 2)) * $slice_width}]
  lappend requests [list $port $level::pin_layer north $x]
}
flow::place_edge_pins $requests $level::pin_spacing

# TAPS
flow::insert_taps 0

# POWER GRID
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $level::supply_pin_layer
add_pdn_stripe -grid core -layer $level::rail_layer -width 0.018 -followpins
dict with level::strap_m5 {
  add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
}
dict with level::strap_m6 {
  add_pdn_stripe -grid core -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers [list $level::rail_layer M5]
add_pdn_connect -grid core -layers {M5 M6}
pdngen
flow::connect_supplies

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
  rows $rows cells $cells cell_area_um2 [format %.1f $area] \
  netlist_area_um2 [format %.1f $netlist_area] \
  utilization_pct [format %.2f [flow::utilization]]]
