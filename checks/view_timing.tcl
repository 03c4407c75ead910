source [file join [file dirname [info script]] session.tcl]
set corner $::env(CHECK_CORNER)
set side $::env(CHECK_SIDE)
set role [dict get {SS slow TT typical FF fast} $corner]
set view [file join $::root $::env(CHECK_VIEW_DIR) ${check::level}_$role.lib]

# PORTS
# The level's ports come from the head of its final netlist, which both sessions share.
proc port_declarations {netlist module} {
  set handle [open $netlist]
  set inside 0
  set ports {}
  while {[gets $handle line] >= 0} {
    if {!$inside} {
      set inside [regexp "^\\s*module\\s+$module\\s*\\(" $line]
      continue
    }
    if {[regexp {^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction range high low name]} {
      lappend ports [list $direction $name $high $low]
    } elseif {[regexp {^\s*(wire|assign|endmodule)\y} $line] || [regexp {^\s*[A-Za-z_]\S*\s+\S+\s*\(} $line]} {
      break
    }
  }
  close $handle
  return $ports
}

lassign [check::timing_inputs $corner] netlists spefs
set level_netlist [lindex $netlists end]
check::require [concat $netlists $spefs [list $view]]
set ports [port_declarations $level_netlist $check::level]
if {![llength $ports]} {
  check::verdict 0 ports "no port declarations found for $check::level in $level_netlist"
  check::finish "view timing"
}

# SESSION
# The flat side is the routed layout with sign-off's parasitics. The view side is one
# instance of the hand-off timing view in a wrapper with the same ports.
suppress_message STA 1212
foreach lib [flow::liberty_files $corner] {
  read_liberty $lib
}
foreach macro [check::macros] {
  read_liberty [flow::macro_lib $macro]
}
if {$side eq "flat"} {
  foreach netlist $netlists {
    read_verilog $netlist
  }
  link_design -hier $check::level
  check::read_parasitics $spefs
  check::annotation
} else {
  read_liberty $view
  set wrapper [file join $check::out_dir view_wrapper.$corner.v]
  set handle [open $wrapper w]
  set names {}
  set connections {}
  foreach port $ports {
    lassign $port direction name high low
    lappend names $name
    lappend connections ".$name\($name\)"
  }
  puts $handle "module view_wrapper ([join $names {, }]);"
  foreach port $ports {
    lassign $port direction name high low
    puts $handle [expr {$high eq "" ? "  $direction $name;" : "  $direction \[$high:$low\] $name;"}]
  }
  puts $handle "  $check::level view ([join $connections {, }]);"
  puts $handle "endmodule"
  close $handle
  read_verilog $wrapper
  link_design view_wrapper
}

# CONDITIONS
# Both sides see the same clocks with an ideal edge at the port, the sign-off drivers on the
# data inputs and its loads on the outputs, every port budget at 0 and no derate. The views
# are written for the functional mode, so scan_en is held low.
create_clock -name tx_clk -period 1000 [get_ports tx_clk]
set ring_ports {}
if {[llength [get_ports -quiet ring_clk]]} {
  create_clock -name ring_clk -period 10000 [get_ports ring_clk]
  set ring_ports [get_ports -quiet {ring_in_* ring_out_* ring_rst_n scan_in[35] scan_out[35]}]
}
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]

# The top's resets are asynchronous pins, whose hold its constraints leave untimed, so the
# view has no hold arc for them.
if {$check::level ne $check::tile} {
  set_false_path -hold -from [get_ports {tx_rst_n ring_rst_n}]
}

set ring_names {}
foreach port $ring_ports {
  lappend ring_names [get_full_name $port]
}
set inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name ni {tx_clk ring_clk scan_en}} {
    lappend inputs $name
  }
}
set outputs {}
foreach port [all_outputs] {
  lappend outputs [get_full_name $port]
}
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [get_ports $inputs]
set_load 10 [get_ports $outputs]
set_load 5 [get_ports -quiet dac_code*]

foreach name [concat $inputs $outputs] {
  set clock [expr {$name in $ring_names ? "ring_clk" : "tx_clk"}]
  if {$name in $inputs} {
    set_input_delay 0 -clock $clock [get_ports $name]
  } else {
    set_output_delay 0 -clock $clock [get_ports $name]
  }
}

# SLACK PER PORT
# An input's slacks give its setup and hold constraints, an output's its clock-to-output
# delays. A port with no timed path is written as none.
set table [file join $check::out_dir view_timing.$side.$corner.csv]
set handle [open $table w]
puts $handle "port,direction,slack_max,slack_min"
set timed 0
foreach name [concat $inputs $outputs] {
  set port [get_ports $name]
  set values {}
  foreach item {slack_max slack_min} {
    set slack [get_property $port $item]
    if {$slack eq "" || abs($slack) > 1e20} {
      lappend values none
    } else {
      lappend values [format %.2f $slack]
      incr timed
    }
  }
  puts $handle [join [list $name [expr {$name in $inputs ? "input" : "output"}] {*}$values] ,]
}
close $handle
check::verdict [expr {$timed > 0}] "$side $corner" "$timed port slacks in [file tail $table]"
check::finish "view timing of the $side side at $corner"
