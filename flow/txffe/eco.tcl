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
# The project's flat timing of both levels refers the port budgets to the register nearest the
# mean arrival over the tiles' flops too, which the tiles' views hide here. Sessions of their
# own time the routed top flat with the tile, a corner each. Where the flat reference leads
# this layout's, the repair counts each port's hold from the flat one: an input's minimum delay
# comes down by the time that the flat reference's early arrival comes before this layout's,
# and an output's goes up by the time that its late arrival comes after. The stage's figures
# count so; the final stage reads the constraints as they are.
set outside {}
foreach clock {tx_clk ring_clk} {
  dict set outside $clock [at_mean_arrival $clock]
}
set flat_leads [level::flat_reference_leads $outside $spef]
dict for {clock lead} $flat_leads {
  lassign $lead input_lead output_lead
  puts [format "flat port reference of %s: inputs %.2f ps, outputs %.2f ps more hold" $clock $input_lead $output_lead]
  lassign [level::reference_ports $clock] inputs outputs
  if {$input_lead > 0} {
    set_input_delay {*}[dict get $outside $clock] -min [expr {-$input_lead}] $inputs
  }
  if {$output_lead > 0} {
    set_output_delay {*}[dict get $outside $clock] -min $output_lead $outputs
  }
}

# REPAIR ROUNDS
flow::eco_rounds $corners $corners $spef $level::signal_layers $setup_aim $hold_aim {
  unset_dont_use $level::delay_cells
  repair_timing -hold -hold_margin [expr {$level::hold_margin + $hold_aim}] \
    {*}[flow::tool_options repair_timing $level::hold_options]
  set_dont_use $level::delay_cells
}

# SPARE CELLS
flow::check_spares [flow::stage_file place spares.tsv] $level::spare_clusters
