source [file join [file dirname [info script]] .. lib flow.tcl]
source [file join $flow::root flow lib clock.tcl]
source [file join $flow::root flow lib route.tcl]
source [file join $flow::level_dir setup.tcl]
source [file join $flow::level_dir corners.tcl]

# DATABASE AND CONSTRAINTS
level::read_corners
flow::load_stage clock
set ::clock_tree_built 1
flow::read_constraints $level::sdc
flow::set_wire_values
set_wire_rc -clock -layer M6
set_dont_use [flow::kit_dont_use]

# GLOBAL ROUTE
# The tiles close M1 to M6 over their whole outline and the SRAMs M1 to M4, so every
# horizontal wire runs in the channel or the band, and only M7 crosses a tile.
set_routing_layers -signal [join $level::signal_layers -] -clock [join $level::clock_layers -]
foreach {layer share} $level::route_reserve {
  set_global_routing_layer_adjustment $layer $share
}
flow::hook global_route
set congestion [flow::stage_file route congestion.rpt]
file delete $congestion
global_route -congestion_report_file $congestion -verbose
set overflow [flow::congestion_edges $congestion]
estimate_parasitics -global_routing
set before [flow::corner_figures {slow typical fast}]
puts "global route, before repair: $before, $overflow edges over capacity"

# REPAIR ON GLOBAL ROUTES
# Slew and load were repaired with the tree, and a second repair_design here rebuffered
# thousands of nets that run past the tiles, which cost 300 ps of setup and then the hold
# buffers that setup repair took out. Each repair runs only where its corner misses.
global_route -start_incremental
if {[dict get $before setup_wns_slow_ps] < $level::route_setup_margin} {
  repair_timing -setup -setup_margin $level::route_setup_margin
}
if {[flow::worst_hold $before] < 0} {
  unset_dont_use $level::delay_cells
  repair_timing -hold -hold_margin $level::hold_margin \
  {*}[flow::tool_options repair_timing $level::hold_options]
  set_dont_use $level::delay_cells
}
detailed_placement
flow::connect_supplies
set congestion [flow::stage_file route congestion_repaired.rpt]
file delete $congestion
global_route -end_incremental -congestion_report_file $congestion
set overflow [expr {max($overflow, [flow::congestion_edges $congestion])}]
estimate_parasitics -global_routing
check_placement -verbose

# Detailed routing starts only from a global route with no edge over its capacity, and from
# a design that nearly meets timing: setup within 2% of the period at SS and hold met at every corner.
set after [flow::corner_figures {slow typical fast}]
puts "global route, after repair: $after, $overflow edges over capacity"
if {$overflow} {
  flow::fail "$overflow gcell edges over capacity at global route, listed in [flow::stage_file route congestion.rpt]"
}
if {[dict get $after setup_wns_slow_ps] < -20 || [flow::worst_hold $after] < 0} {
  flow::report_worst_paths 20
  flow::fail "timing at global route is too far off to route in detail: $after"
}

# DETAILED ROUTE
# The grid's V1 cuts under the M7 straps have no end cap, as in the tile, so they are kept
# clear of signal vias while the router runs.
flow::hook detailed_route
set keepouts [flow::supply_via_keepouts V1 0.030]
detailed_route -output_drc [flow::stage_file route drc.rpt] \
  -bottom_routing_layer [lindex $level::signal_layers 0] -top_routing_layer [lindex $level::signal_layers end] \
  -verbose 1
flow::remove_keepouts $keepouts
set violations [flow::count_violations [flow::stage_file route drc.rpt]]
set antenna_nets [check_antennas -report_file [flow::stage_file route antenna.rpt]]

# Written before any extraction, which drops the router's patches.
flow::save_stage

# FIGURES
estimate_parasitics -global_routing
flow::report_worst_paths 20
set mix [flow::cell_mix hold*]
set figures [flow::corner_figures {slow typical fast}]
dict set figures overflow $overflow
dict set figures router_violations $violations
dict set figures antenna_nets $antenna_nets
dict set figures cells [dict get $mix cells]
dict set figures cell_area_um2 [format %.1f [dict get $mix cell_area]]
dict set figures hold_buffers "[dict get $mix hold_cells], [format %.2f [dict get $mix hold_area_pct]]% of cell area"
dict set figures utilization_pct [format %.2f [flow::utilization]]
dict set figures wire_length_um [format %.0f [flow::wire_length]]
flow::write_figures $figures
if {$violations} {
  flow::fail "$violations violations left by the router, listed in [flow::stage_file route drc.rpt]"
}
