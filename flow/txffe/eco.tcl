source [file join [file dirname [info script]] .. lib flow.tcl]
source [file join $flow::root flow lib clock.tcl]
source [file join $flow::root flow lib route.tcl]
source [file join $flow::level_dir setup.tcl]
source [file join $flow::level_dir corners.tcl]

# DATABASE AND CONSTRAINTS
level::read_corners
flow::load_stage route
set ::clock_tree_built 1
flow::read_constraints $level::sdc
flow::set_wire_values
set_wire_rc -clock -layer M6
set_dont_use [flow::kit_dont_use]
set_routing_layers -signal [join $level::signal_layers -] -clock [join $level::clock_layers -]
set corners {slow typical fast}
set spef [flow::stage_file eco spef]

# EXTRACTED TIMING
flow::extract_for_timing $spef $corners
# The ports' reference register is chosen again on the extracted arrivals, as sign-off does.
flow::read_constraints $level::sdc
set setup_aim 0
set lag [flow::port_reference_lag {tx_clk ring_clk}]
puts [format "port reference: up to %.2f ps after a corner's mean clock arrival" $lag]
set hold_aim [expr {$lag + $level::port_hold_margin}]
set before [flow::corner_figures $corners]
set limits_before [flow::limit_violations [flow::stage_file eco limits_before.rpt]]
puts "routed, extracted: $before, $limits_before nets over a slew, load or fanout limit"

# REPAIR ROUNDS
# A round repairs on extracted wires, legalizes only the cells that the repair added or
# changed, and routes again every net whose pins changed or moved.
set rounds 0
set changed_nets 0
while {$rounds < 3 && ([dict get $before setup_wns_slow_ps] < $setup_aim
                       || [flow::worst_hold $before] < $hold_aim || $limits_before > 0)} {
  incr rounds
  set placed [flow::placement_snapshot]
  global_route -start_incremental
  if {$limits_before > 0} {
    repair_design
  }
  if {[dict get $before setup_wns_slow_ps] < $setup_aim} {
    repair_timing -setup -setup_margin 5
  }
  if {[flow::worst_hold $before] < $hold_aim} {
    unset_dont_use $level::delay_cells
    repair_timing -hold -hold_margin [expr {$level::hold_margin + $hold_aim}] \
      {*}[flow::tool_options repair_timing $level::hold_options]
    set_dont_use $level::delay_cells
  }
  flow::lock_unchanged $placed
  detailed_placement
  flow::unlock $placed
  flow::connect_supplies
  set touched [flow::nets_to_route_again $placed]
  foreach net $touched {
    odb::dbWire_destroy [$net getWire]
  }
  incr changed_nets [llength $touched]
  global_route -end_incremental
  set keepouts [flow::supply_via_keepouts V1 0.012]
  detailed_route -output_drc [flow::stage_file eco drc.rpt] \
    -bottom_routing_layer [lindex $level::signal_layers 0] -top_routing_layer [lindex $level::signal_layers end] \
    -verbose 1
  flow::remove_keepouts $keepouts
  flow::save_stage
  flow::extract_for_timing $spef $corners
  set before [flow::corner_figures $corners]
  set limits_before [flow::limit_violations [flow::stage_file eco limits_after.rpt]]
  puts "round $rounds: [llength $touched] nets routed again, $before, $limits_before nets over a limit"
}

# CHECKS
# Each round saves the database before it is extracted, because extraction drops the router's
# patches. Without a round the routed database stands as it was.
set violations 0
if {$rounds} {
  set violations [flow::count_violations [flow::stage_file eco drc.rpt]]
} else {
  foreach extension {odb def} {
    file copy -force [flow::stage_file route $extension] [flow::stage_file eco $extension]
  }
}
set antenna_nets [check_antennas -report_file [flow::stage_file eco antenna.rpt]]

# FIGURES
flow::report_worst_paths 20
set mix [flow::cell_mix hold*]
set figures $before
dict set figures eco_rounds $rounds
dict set figures nets_routed_again $changed_nets
dict set figures limit_violations $limits_before
dict set figures router_violations $violations
dict set figures antenna_nets $antenna_nets
dict set figures cells [dict get $mix cells]
dict set figures cell_area_um2 [format %.1f [dict get $mix cell_area]]
dict set figures hold_buffers "[dict get $mix hold_cells], [format %.2f [dict get $mix hold_area_pct]]% of cell area"
dict set figures utilization_pct [format %.2f [flow::utilization]]
flow::write_figures $figures
if {$violations} {
  flow::fail "$violations violations left by the router, listed in [flow::stage_file eco drc.rpt]"
}
