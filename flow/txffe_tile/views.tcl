source [file join [file dirname [info script]] .. lib flow.tcl]
source [file join $flow::root flow lib route.tcl]
source [file join $flow::level_dir setup.tcl]

# DATABASE AND CONSTRAINTS
# Each corner's view is written in a session of its own, because with several corners loaded
# every view takes the slow clock-to-output. The views are read from constraints without the
# clock port's driver, which the top's tree replaces. Otherwise its delay would count into
# every arc of the model.

# The stage views_ROLE writes the views of the placed database beside it, for the top's early
# floorplans. The stage final_views_ROLE writes the views of the final database into their own
# folder, which the top's late stages read and from which the hand-off takes its guarded copy.
regexp {^(final_)?views_(slow|typical|fast)$} $flow::stage -> final role
set corner [dict get {slow SS typical TT fast FF} $role]
flow::read_kit macro_lefs {} macro_libs {} corner $corner
if {$final ne ""} {
  flow::load_stage final
  set view_dir [file join $flow::out_dir views]
} else {
  flow::load_stage $level::view_source
  set view_dir $flow::out_dir
}
file mkdir $view_dir

# A routed tile is timed with its own tree, so the views carry its insertion as the clock
# tree path that the top balances against.
set ::clock_tree_built [expr {$final ne ""}]
set ::abstract_views 1
flow::read_constraints $level::sdc
flow::set_wire_values
if {$final ne ""} {
  flow::extract_for_timing [flow::stage_file $flow::stage spef] {}
} else {
  estimate_parasitics -placement
}

# ABSTRACT
# Every layer that the tile uses is closed over its whole outline, so that the top crosses
# it on M7 alone.
if {$role eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $view_dir $level::design.lef]
}

# TIMING VIEW
write_timing_model -library_name ${level::design}_$role -cell_name $level::design \
  [file join $view_dir ${level::design}_$role.lib]
