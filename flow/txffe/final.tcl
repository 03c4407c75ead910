source [file join [file dirname [info script]] .. lib flow.tcl]
source [file join $flow::root flow lib clock.tcl]
source [file join $flow::root flow lib route.tcl]
source [file join $flow::level_dir setup.tcl]
source [file join $flow::level_dir corners.tcl]

# DATABASE AND CONSTRAINTS
level::read_corners
flow::load_stage eco
set ::clock_tree_built 1
flow::read_constraints $level::sdc
flow::set_wire_values

# RAIL-END BLOCKAGES
# They kept logic off the far rail ends beside the SRAMs through placement and repair, and
# fillers must still close those rows, so the hard blockages go before the fill.
set hard_blockages {}
foreach blockage [[ord::get_db_block] getBlockages] {
  if {![$blockage isSoft]} {
    lappend hard_blockages $blockage
  }
}
foreach blockage $hard_blockages {
  odb::dbBlockage_destroy $blockage
}

# FILL, RAIL CUTS AND CHECKS
set checks [flow::fill_and_check]

# EXTRACTED TIMING
set corners {slow typical fast}
flow::extract_for_timing [flow::stage_file final spef] $corners
# The ports' reference register is chosen again on the extracted arrivals, as sign-off does.
flow::read_constraints $level::sdc
flow::check_constrained
flow::report_worst_paths 20
flow::hook report

# SPARE CELLS
set spare_drift [flow::check_spares [flow::stage_file place spares.tsv] $level::spare_clusters]

# FIGURES
# The tiles' own registers sit behind their clock pins, so the insertion figure counts the
# top's tx_clk registers and gives the tile pins beside it.
set tx_clock_pins {}
foreach pin [all_registers -clock [get_clocks tx_clk] -clock_pins] {
  if {[get_property $pin lib_pin_name] eq "CLK"} {
    lappend tx_clock_pins $pin
  }
}
set tile_clock_pins {}
foreach tile [flow::numbered_insts $level::tile_pattern] {
  lappend tile_clock_pins [get_pins -of_objects [get_cells [$tile getName]] -filter "lib_pin_name == tx_clk"]
}
set tree_figures [flow::arrival_stats $tx_clock_pins rise]
set tile_figures [flow::arrival_stats $tile_clock_pins rise]
set clock_figures [dict create \
  insertion_ps [format "%.1f to %.1f, mean %.1f" [dict get $tree_figures min] \
                  [dict get $tree_figures max] [dict get $tree_figures mean]] \
  tile_clock_pin_ps [format "%.1f to %.1f" [dict get $tile_figures min] [dict get $tile_figures max]]]
set clock_figures [dict merge $clock_figures [flow::spare_clock_figures $level::spare_clusters]]
dict set clock_figures spare_drift_um [format %.2f $spare_drift]
flow::write_final_figures $corners $checks $clock_figures
