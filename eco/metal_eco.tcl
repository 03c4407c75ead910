source [file join [file dirname [info script]] .. flow lib flow.tcl]
source [file join $flow::root flow lib clock.tcl]
source [file join $flow::root flow lib route.tcl]
source [file join $flow::level_dir setup.tcl]
source [file join $flow::level_dir corners.tcl]

# RELEASED DATABASE
# The ECO starts from release 2.0's final database, fill included, and changes wires alone.
level::read_corners
read_db $::env(ECO_START)
set ::clock_tree_built 1
flow::read_constraints $level::sdc
flow::set_wire_values
set_wire_rc -clock -layer M6
set_routing_layers -signal [join $level::signal_layers -] -clock [join $level::clock_layers -]
set corners {slow typical fast}

set block [ord::get_db_block]
set placed [flow::placement_snapshot]
global_route -start_incremental

# CONNECTIONS
# Each line moves one pin to a net: a released net, or a new one named eco_*. The spares of the
# ring cluster build the echo note and its two uses, and bit 0 of REVISION moves from its tie
# cell to the opposite one beside it. The note's flop holds the note itself, as the RTL's
# register does, so that the equivalence proof pairs it without a change of polarity.
#   echo_low_q: D = ~((echo & ~echo_low_q) | ~ring_reset_sync_n)
#   flush_q's AO21 takes flush_q | ~echo_low_q where it took flush_q
#   the bridge's idle term (~bridge_busy) is ANDed with echo_low_q before its four loads
set connections {
  {spare_ring_0_dffhqnx1_0   D  eco_echo_low_next}
  {spare_ring_0_dffhqnx1_0   QN eco_echo_low_n}
  {spare_ring_0_invx1_0      A  _03674_}
  {spare_ring_0_invx1_0      Y  eco_echo}
  {spare_ring_0_aoi21xp5_0   A1 eco_echo}
  {spare_ring_0_aoi21xp5_0   A2 eco_echo_low_n}
  {spare_ring_0_aoi21xp5_0   B  net10148}
  {spare_ring_0_aoi21xp5_0   Y  eco_echo_low_next}
  {spare_ring_0_or2x2_0      A  _14752_}
  {spare_ring_0_or2x2_0      B  eco_echo_low_n}
  {spare_ring_0_or2x2_0      Y  eco_flush_hold}
  {_25022_                   A1 eco_flush_hold}
  {spare_ring_0_invx1_1      A  eco_echo_low_n}
  {spare_ring_0_invx1_1      Y  eco_echo_low}
  {spare_ring_0_and2x2_0     A  _13782_}
  {spare_ring_0_and2x2_0     B  eco_echo_low}
  {spare_ring_0_and2x2_0     Y  eco_bridge_idle}
  {_24060_                   A  eco_bridge_idle}
  {_24071_                   A3 eco_bridge_idle}
  {_24152_                   A2 eco_bridge_idle}
  {_25013_                   C  eco_bridge_idle}
  {u_ring_node.revision_bit[0].u_tie.low.u_cell L {}}
  {spare_revision_0_tiehi    H  _13864_}
}

# The nets that each moved pin must leave, as the released netlist has them, so that a patch
# written against another database stops here.
set expected_before {
  spare_ring_0_dffhqnx1_0/D spare_ring_0_low
  spare_ring_0_invx1_0/A spare_ring_0_low
  spare_ring_0_aoi21xp5_0/A1 spare_ring_0_low
  spare_ring_0_aoi21xp5_0/A2 spare_ring_0_low
  spare_ring_0_aoi21xp5_0/B spare_ring_0_low
  spare_ring_0_or2x2_0/A spare_ring_0_low
  spare_ring_0_or2x2_0/B spare_ring_0_low
  spare_ring_0_invx1_1/A spare_ring_0_low
  spare_ring_0_and2x2_0/A spare_ring_0_low
  spare_ring_0_and2x2_0/B spare_ring_0_low
  _25022_/A1 _14752_
  _24060_/A _13782_
  _24071_/A3 _13782_
  _24152_/A2 _13782_
  _25013_/C _13782_
  u_ring_node.revision_bit[0].u_tie.low.u_cell/L _13864_
}

set used {}
foreach connection $connections {
  lassign $connection inst_name pin net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    flow::fail "the database has no cell $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    flow::fail "$inst_name has no pin $pin"
  }
  set old [$iterm getNet]
  set old_name [expr {$old eq "NULL" ? "" : [$old getName]}]
  if {[dict exists $expected_before $inst_name/$pin] && [dict get $expected_before $inst_name/$pin] ne $old_name} {
    flow::fail "$inst_name/$pin is on '$old_name', not on [dict get $expected_before $inst_name/$pin]"
  }
  # The spares and their tie nets are held from repair, which an edit by hand must lift.
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  if {$net_name ne ""} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      if {![string match eco_* $net_name]} {
        flow::fail "the database has no net $net_name"
      }
      set net [odb::dbNet_create $block $net_name]
    }
    $iterm connect $net
  }
  if {[flow::is_spare $inst] && $inst_name ni $used} {
    lappend used $inst_name
  }
}
puts "eco: [llength $connections] pins moved, [llength $used] spare cells used: [join $used {, }]"

# The used spares are logic now: they leave the spare table, and every check of the spares
# takes the rest alone.
rename flow::is_spare flow::is_spare_released
proc flow::is_spare {inst} {
  return [expr {[flow::is_spare_released $inst] && [$inst getName] ni $::used}]
}
set table [open $::env(ECO_SPARES)]
set kept [open [flow::stage_file place spares.tsv] w]
puts $kept [gets $table]
while {[gets $table line] >= 0} {
  if {[lindex [split $line \t] 0] ni $used} {
    puts $kept $line
  }
}
close $table
close $kept
set handle [open [flow::stage_file final spares_used.txt] w]
puts $handle [join $used \n]
close $handle

# NOTHING MOVES
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists [dict get $placed cells] $name]} {
    flow::fail "$name is new"
  }
  lassign [dict get [dict get $placed cells] $name] master location
  if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location} {
    flow::fail "$name changed its master or place"
  }
}
if {[llength [$block getInsts]] != [dict size [dict get $placed cells]]} {
  flow::fail "cells were removed"
}

# ROUTING OF THE CHANGED NETS
set touched [flow::nets_to_route_again $placed]
foreach net $touched {
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental
flow::route_in_detail [flow::stage_file final drc.rpt] $level::signal_layers 0.012
set violations [flow::count_violations [flow::stage_file final drc.rpt]]
puts "eco: [llength $touched] released nets routed again, $violations router violations"

set flow::stage final
flow::connect_supplies
set antenna_nets [check_antennas -report_file [flow::stage_file final antenna.rpt]]
foreach net {VDD VSS} {
  check_power_grid -net $net
}
flow::save_stage -verilog
set checks [dict create router_violations $violations antenna_nets $antenna_nets]

# EXTRACTED TIMING
flow::extract_for_timing [flow::stage_file final spef] $corners
flow::read_constraints $level::sdc
flow::check_constrained
flow::report_worst_paths 20

# SPARE CELLS
set spare_drift [flow::check_spares [flow::stage_file place spares.tsv] $level::spare_clusters]

# FIGURES
set tx_clock_pins {}
foreach pin [all_registers -clock [get_clocks tx_clk] -clock_pins] {
  if {[get_property $pin lib_pin_name] eq "CLK"} {
    lappend tx_clock_pins $pin
  }
}
set tree_figures [flow::arrival_stats $tx_clock_pins rise]
set clock_figures [dict create \
  insertion_ps [format "%.1f to %.1f, mean %.1f" [dict get $tree_figures min] \
                  [dict get $tree_figures max] [dict get $tree_figures mean]] \
  pins_moved [llength $connections] spares_used [llength $used] nets_routed_again [llength $touched] \
  spare_drift_um [format %.2f $spare_drift]]
set clock_figures [dict merge $clock_figures [flow::spare_clock_figures $level::spare_clusters]]
flow::write_final_figures $corners $checks $clock_figures
