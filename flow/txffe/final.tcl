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

# FILL
# Plain fillers only, because decap cells placed after routing can break spacing to the
# wires. The taps stay where the floorplan put them.
# Every flavour's fillers are offered, since the rows hold cells of all three implants.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
flow::connect_supplies
check_placement -verbose
flow::check_rows_filled

# RAIL CUTS
flow::trim_rail_cuts [file join $flow::out_dir .. cell_cuts.tcl] 0.030

# CHECKS
set violations [flow::drc_markers [flow::stage_file final drc.rpt]]
set antenna_nets [check_antennas -report_file [flow::stage_file final antenna.rpt]]
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Written before extraction, which drops the router's patches.
flow::save_stage -verilog

# EXTRACTED TIMING
set corners {slow typical fast}
flow::extract_for_timing [flow::stage_file final spef] $corners
# The ports' reference register is chosen again on the extracted arrivals, as sign-off does.
flow::read_constraints $level::sdc
flow::check_constrained
flow::report_worst_paths 20
flow::hook report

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
set pin_figures [flow::arrival_stats [get_ports dac_code*] {rise fall}]
set mix [flow::cell_mix hold*]
set figures [flow::corner_figures $corners]
dict set figures insertion_ps [format "%.1f to %.1f, mean %.1f" [dict get $tree_figures min] \
                                 [dict get $tree_figures max] [dict get $tree_figures mean]]
dict set figures tile_clock_pin_ps [format "%.1f to %.1f" [dict get $tile_figures min] [dict get $tile_figures max]]
dict set figures dac_arrival_ps [format "%.1f to %.1f" [dict get $pin_figures min] [dict get $pin_figures max]]
dict set figures dac_arrival_spread_ps [format %.1f [dict get $pin_figures spread]]
dict set figures limit_violations [flow::limit_violations [flow::stage_file final limits.rpt]]
dict set figures router_violations $violations
dict set figures antenna_nets $antenna_nets
dict set figures cells [dict get $mix cells]
dict set figures cell_area_um2 [format %.1f [dict get $mix cell_area]]
dict set figures hold_buffers "[dict get $mix hold_cells], [format %.2f [dict get $mix hold_area_pct]]% of cell area"
dict set figures slvt_pct [format %.2f [dict get $mix slvt_pct]]
dict set figures utilization_pct [format %.2f [flow::utilization]]
dict set figures wire_length_um [format %.0f [flow::wire_length]]
flow::write_figures $figures
if {$violations} {
  flow::fail "$violations markers from the router's checker, listed in [flow::stage_file final drc.rpt]"
}
