source [file join [file dirname [info script]] .. lib flow.tcl]
source [file join $flow::root flow lib route.tcl]
source [file join $flow::level_dir setup.tcl]

# DATABASE AND CONSTRAINTS
# Each corner's view is written in a session of its own, with the tiles' view of the same
# corner, because with several corners loaded every view takes the slow clock-to-output. The
# clock ports' driving cell gives way to an ideal drive, because its delay would count into
# every arc of the model.
regexp {^views_(slow|typical|fast)$} $flow::stage -> role
set corner [dict get {slow SS typical TT fast FF} $role]
set macro_lefs [list [file join $level::final_views $level::tile.lef]]
set macro_libs [list [file join $level::final_views ${level::tile}_$role.lib]]
foreach macro $level::macro_lefs {
  lappend macro_lefs [level::macro_lef $macro]
  lappend macro_libs [flow::macro_lib $macro]
}
flow::read_kit macro_lefs $macro_lefs macro_libs $macro_libs corner $corner
flow::load_stage final
set view_dir [file join $flow::out_dir views]
file mkdir $view_dir
set ::clock_tree_built 1
set ::abstract_views 1
flow::read_constraints $level::sdc
set_drive 0 [get_ports {tx_clk ring_clk}]
flow::set_wire_values
flow::extract_for_timing [flow::stage_file $flow::stage spef] {}

# ABSTRACT
if {$role eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $view_dir $level::design.lef]
}

# TIMING VIEW
write_timing_model -library_name ${level::design}_$role -cell_name $level::design \
  [file join $view_dir ${level::design}_$role.lib]
