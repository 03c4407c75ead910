source [file join [file dirname [info script]] .. flow lib flow.tcl]
source [file join $flow::root flow lib clock.tcl]
source [file join $flow::root flow lib route.tcl]
source [file join $flow::level_dir setup.tcl]
source [file join $flow::level_dir corners.tcl]

# RELEASED DATABASE
# The ECO starts from the released routed database, before fill, and ends as the released
# flow does: timing repair rounds on extracted wires, then fill, checks and the final files.
level::read_corners
read_db $::env(ECO_START)
set ::clock_tree_built 1
flow::read_constraints $level::sdc
flow::set_wire_values
set_wire_rc -clock -layer M6
set_dont_use [flow::kit_dont_use]
set_routing_layers -signal [join $level::signal_layers -] -clock [join $level::clock_layers -]
set corners {slow typical fast}
source $::env(ECO_PATCH)

set block [ord::get_db_block]
set db [ord::get_db]
set placed [flow::placement_snapshot]
global_route -start_incremental

# NET REFERENCES
# A patch names a net as a port, a pin of a released cell, a released net, a new net, or the
# clock of a port at the new register's place.
proc eco_net {reference} {
  set block [ord::get_db_block]
  lassign $reference kind name pin
  switch $kind {
    port {
      set net [[$block findBTerm $name] getNet]
    }
    pin {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        flow::fail "patch names $name, which the database lacks"
      }
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "eco_${name}_$pin"]
        $iterm connect $net
      }
    }
    net {
      set net [$block findNet $name]
    }
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
    }
    default {
      flow::fail "unknown net reference $reference"
    }
  }
  if {$net eq "NULL"} {
    flow::fail "no net for $reference"
  }
  return $net
}

# The clock net of a released register that shares the longest name prefix with the new one
# and whose clock comes from the same port through buffers alone, so that the new register
# joins an ungated leaf of its own domain.
proc eco_clock_net {register port} {
  set block [ord::get_db_block]
  set best ""
  set best_length -1
  foreach inst [$block getInsts] {
    if {![flow::is_register $inst]} {
      continue
    }
    set name [$inst getName]
    set length 0
    while {$length < [string length $name] && $length < [string length $register]
           && [string index $name $length] eq [string index $register $length]} {
      incr length
    }
    if {$length <= $best_length} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL" && [eco_clock_root $net] eq $port} {
      set best $inst
      set best_length $length
    }
  }
  if {$best eq ""} {
    flow::fail "no released register is clocked from $port"
  }
  return [list [[$best findITerm CLK] getNet] $best]
}

proc eco_clock_root {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver [flow::net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![string match BUF* $master] && ![string match CKINV* $master] && ![string match INV* $master]} {
      return ""
    }
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "" || $input eq "NULL"} {
      return ""
    }
    set net $input
  }
  return ""
}

# NEW REGISTERS AND CELLS
set created {}
set near [dict create]
foreach entry [concat $eco_registers $eco_cells] {
  lassign $entry name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    flow::fail "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend created $inst
  foreach item $pins {
    lassign $item pin reference
    if {[lindex $reference 0] eq "clock"} {
      lassign [eco_clock_net $name [lindex $reference 1]] net sibling
      dict set near $name $sibling
    } else {
      set net [eco_net $reference]
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      flow::fail "$master_name has no pin $pin"
    }
    $iterm connect $net
  }
}
puts "eco: [llength $eco_registers] registers and [llength $eco_cells] cells added"

# CHANGED ENDPOINTS
set old_nets {}
foreach entry $eco_endpoints {
  lassign $entry name pin reference
  set iterm [[$block findInst $name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [eco_net $reference]
  if {$old ne "NULL"} {
    lappend old_nets [$old getName]
  }
}
puts "eco: [llength $eco_endpoints] endpoints moved to their new logic"

# DEAD LOGIC
# The cells that drove only the old endpoint logic are removed, back to registers, ports and
# macros.
set removed {}
while {[llength $old_nets]} {
  set net [$block findNet [lindex $old_nets 0]]
  set old_nets [lrange $old_nets 1 end]
  if {$net eq "NULL"} {
    continue
  }
  if {[llength [$net getBTerms]]} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads} {
    continue
  }
  set driver [flow::net_driver $net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[flow::is_register $inst] || [$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    set inputs {}
    set driving 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        set driving 1
      }
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [[$iterm getNet] getName]
      }
    }
    if {$driving} {
      continue
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    lappend old_nets {*}$inputs
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  odb::dbNet_destroy $net
}
puts "eco: [llength $removed] cells of the old logic removed"
set handle [open [flow::stage_file patch removed.txt] w]
puts $handle [join [lsort $removed] \n]
close $handle

# PLACEMENT OF THE NEW CELLS
# A new register starts on the register whose clock leaf it shares, to keep the leaf's wire
# and slew as they were, and every other new cell at the mean of the pins that it connects
# to. Only the new cells are legalized.
proc eco_pin_point {iterm} {
  set inst [$iterm getInst]
  if {[$inst getPlacementStatus] eq "NONE"} {
    return {}
  }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $created {
    set name [$inst getName]
    if {[dict exists $near $name]} {
      $inst setLocation {*}[[dict get $near $name] getLocation]
      $inst setPlacementStatus PLACED
      continue
    }
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          set point [eco_pin_point $other]
          if {[llength $point]} {
            lappend points $point
          }
        }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    if {![llength $points]} {
      continue
    }
    set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}
foreach inst $created {
  if {[$inst getPlacementStatus] eq "NONE"} {
    flow::fail "[$inst getName] has no placed neighbour"
  }
}

flow::lock_unchanged $placed
detailed_placement
flow::unlock $placed
check_placement -verbose
flow::connect_supplies

set moved 0
dict for {name entry} [dict get $placed cells] {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getLocation] ne [lindex $entry 1]} {
    incr moved
  }
}
puts "eco: $moved released cells moved"

# ROUTING OF THE CHANGED NETS
set touched [flow::nets_to_route_again $placed]
foreach net $touched {
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental
flow::route_in_detail [flow::stage_file patch drc.rpt] $level::signal_layers 0.012
set patch_violations [flow::count_violations [flow::stage_file patch drc.rpt]]
puts "eco: [llength $touched] released nets routed again, $patch_violations router violations"
set flow::stage route
flow::save_stage
flow::write_figures [dict create registers_added [llength $eco_registers] cells_added [llength $eco_cells] \
  endpoints_changed [llength $eco_endpoints] cells_removed [llength $removed] cells_moved $moved \
  nets_routed_again [llength $touched] router_violations $patch_violations]
if {$patch_violations} {
  flow::fail "$patch_violations violations left by the router, listed in [flow::stage_file patch drc.rpt]"
}

# TIMING REPAIR ROUNDS
# As in the released ECO stage: hold aims at the ports' reference register's lag. The released
# cells are kept from resizing, because a wider cell would be legalized off its place, so the
# repair buffers and sizes the new logic alone.
set released_cells {}
foreach inst [$block getInsts] {
  if {[dict exists [dict get $placed cells] [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend released_cells $inst
  }
}
set flow::stage eco
set spef [flow::stage_file eco spef]
flow::extract_for_timing $spef $corners
flow::read_constraints $level::sdc
set setup_aim 0
set lag [flow::port_reference_lag {tx_clk ring_clk}]
puts [format "port reference: up to %.2f ps after a corner's mean clock arrival" $lag]
set hold_aim [expr {$lag + $level::port_hold_margin}]
flow::eco_rounds $corners $corners $spef $level::signal_layers $setup_aim $hold_aim {
  unset_dont_use $level::delay_cells
  repair_timing -hold -hold_margin [expr {$level::hold_margin + $hold_aim}] \
    {*}[flow::tool_options repair_timing $level::hold_options]
  set_dont_use $level::delay_cells
}

foreach inst $released_cells {
  $inst setDoNotTouch 0
}

# FILL, RAIL CUTS AND CHECKS
set flow::stage final
set checks [flow::fill_and_check]

# EXTRACTED TIMING
flow::extract_for_timing [flow::stage_file final spef] $corners
flow::read_constraints $level::sdc
flow::check_constrained
flow::report_worst_paths 20

# FIGURES
set tx_clock_pins {}
foreach pin [all_registers -clock [get_clocks tx_clk] -clock_pins] {
  if {[get_property $pin lib_pin_name] eq "CLK"} {
    lappend tx_clock_pins $pin
  }
}
set tree_figures [flow::arrival_stats $tx_clock_pins rise]
flow::write_final_figures $corners $checks [dict create \
  insertion_ps [format "%.1f to %.1f, mean %.1f" [dict get $tree_figures min] \
                  [dict get $tree_figures max] [dict get $tree_figures mean]]]
