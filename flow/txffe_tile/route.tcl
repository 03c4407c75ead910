source [file join [file dirname [info script]] .. lib flow.tcl]
source [file join $flow::root flow lib clock.tcl]
source [file join $flow::root flow lib route.tcl]
source [file join $flow::level_dir setup.tcl]

# DATABASE AND CONSTRAINTS
flow::read_kit_corners macro_lefs {} macro_libs {}
flow::load_stage clock
set ::clock_tree_built 1
flow::read_constraints $level::sdc
flow::set_wire_values
set_dont_use [flow::kit_dont_use]

# GLOBAL ROUTE
set_routing_layers -signal [join $level::signal_layers -] -clock [join $level::clock_layers -]

# The kit keeps a quarter of every layer's tracks in reserve. The taps' products and the
# correction table cross all 32 slices on M4 and M6, where few pins are reached and the M6
# straps already take 7% of the tracks, so those layers keep 15%. The product muxes at the
# middle of the tile left M2 one track over its reserve on one edge with free tracks, so M2
# keeps 20%. M3 keeps the kit's reserve for pin access.
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-M6 0.15
flow::hook global_route
set congestion [flow::stage_file route congestion.rpt]
file delete $congestion
global_route -congestion_report_file $congestion -verbose
set overflow [flow::congestion_edges $congestion]
estimate_parasitics -global_routing
set before [flow::corner_figures {slow fast}]
puts "global route, before repair: $before"

# REPAIR ON GLOBAL ROUTES
# The margins are smaller than after the tree, because the routes are now known.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 12
detailed_placement
flow::connect_supplies
set congestion [flow::stage_file route congestion_repaired.rpt]
file delete $congestion
global_route -end_incremental -congestion_report_file $congestion
set overflow [expr {max($overflow, [flow::congestion_edges $congestion])}]
estimate_parasitics -global_routing
check_placement -verbose

# Detailed routing starts only from a global route with no edge over its capacity, and from
# a design that nearly meets timing: setup within 2% of the period at SS and hold met at FF.
set after [flow::corner_figures {slow fast}]
puts "global route, after repair: $after, $overflow edges over capacity"
if {$overflow} {
  flow::fail "$overflow gcell edges over capacity at global route, listed in [flow::stage_file route congestion.rpt]"
}
if {[dict get $after setup_wns_slow_ps] < -20 || [dict get $after hold_wns_fast_ps] < 0} {
  flow::report_worst_paths 20
  flow::fail "timing at global route is too far off to route in detail: $after"
}

# DETAILED ROUTE
flow::hook detailed_route
set keepouts [flow::supply_via_keepouts V1 0.030]
detailed_route -output_drc [flow::stage_file route drc.rpt] \
  -bottom_routing_layer [lindex $level::signal_layers 0] -top_routing_layer [lindex $level::signal_layers end] \
  -verbose 1
flow::remove_keepouts $keepouts
set violations [flow::count_violations [flow::stage_file route drc.rpt]]

# ANTENNAS
set antenna_nets [check_antennas -report_file [flow::stage_file route antenna.rpt]]

# Written before any extraction, which drops the router's patches.
flow::save_stage

# FIGURES
estimate_parasitics -global_routing
flow::report_worst_paths 20
set mix [flow::cell_mix hold*]
set figures [flow::corner_figures {slow fast}]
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
