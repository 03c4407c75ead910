source [file join [file dirname [info script]] session.tcl]
set block [check::load_layout $::env(CHECK_DEF) $::env(CHECK_LEFS)]
set db [ord::get_db]

# HOLD CELL MASTERS
# Delay cells are told by the pattern that make passes in. The port buffer is named in the
# top's settings, which a tile session does not load, so they are read in an interpreter of
# their own. The tile's flow places the same cell at its inputs.
set delay_patterns [expr {[info exists ::env(CHECK_DELAY_CELLS)] ? $::env(CHECK_DELAY_CELLS) : ""}]
if {![llength $delay_patterns]} {
  check::verdict 0 "hold cells" "no delay cell pattern given (CHECK_DELAY_CELLS)"
  check::finish "cell mix"
}
set masters {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    lappend masters [$master getName]
  }
}
foreach pattern $delay_patterns {
  if {![llength [lsearch -all -glob $masters $pattern]]} {
    check::verdict 0 "hold cells" "delay cell pattern $pattern matches no master in the LEFs"
    check::finish "cell mix"
  }
}

set settings [interp create]
set failed [catch {
  $settings eval [list source [file join $::root flow txffe setup.tcl]]
  $settings eval {set level::port_buffer}
} port_buffer]
interp delete $settings
if {$failed} {
  check::verdict 0 "hold cells" "no port buffer in the top's settings: $port_buffer"
  check::finish "cell mix"
}
set port_master [$db findMaster $port_buffer]
if {$port_master eq "NULL"} {
  check::verdict 0 "hold cells" "port buffer $port_buffer is in no LEF"
  check::finish "cell mix"
}
set port_buffer_area [check::master_area $block $port_master]
if {$port_buffer_area <= 0.0} {
  check::verdict 0 "hold cells" "port buffer $port_buffer has no area in its LEF"
  check::finish "cell mix"
}
puts [format "hold cells: delay cells %s, port buffer %s of %.4f um2" $delay_patterns $port_buffer $port_buffer_area]

proc is_delay_cell {name} {
  foreach pattern $::delay_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc drives_port {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getBTerms]]} {
      return 1
    }
  }
  return 0
}

# CELL COUNTS
# Standard cells of this level alone, without macros, taps, fillers and decaps. Hold repair
# names every buffer that it inserts hold followed by a number, and nothing else in the
# flow takes that name. A delay cell that drives a port stands in for the buffer that every
# port needs, so only its area beyond that buffer counts.
set cells 0
set area 0.0
set slvt 0
set repair_cells 0
set repair_area 0.0
set port_delay_cells 0
set port_delay_area 0.0
set other_delay_cells 0
set other_delay_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [check::is_physical $master]} {
    continue
  }
  set master_name [$master getName]
  set cell_area [check::master_area $block $master]
  incr cells
  set area [expr {$area + $cell_area}]
  if {[string match *_ASAP7_75t_SL $master_name]} {
    incr slvt
  }
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    incr repair_cells
    set repair_area [expr {$repair_area + $cell_area}]
  } elseif {[is_delay_cell $master_name]} {
    if {[drives_port $inst]} {
      incr port_delay_cells
      set port_delay_area [expr {$port_delay_area + max(0.0, $cell_area - $port_buffer_area)}]
    } else {
      incr other_delay_cells
      set other_delay_area [expr {$other_delay_area + $cell_area}]
    }
  }
}
if {!$cells} {
  check::verdict 0 cells "no standard cell in the layout"
  check::finish "cell mix"
}

# LIMITS
set slvt_pct [expr {100.0 * $slvt / $cells}]
check::verdict [expr {$slvt_pct <= $limit::slvt_cells_pct}] slvt \
  [format "%d of %d cells (%.2f%%) against %d%%" $slvt $cells $slvt_pct $limit::slvt_cells_pct]
set hold_area [expr {$repair_area + $port_delay_area + $other_delay_area}]
set hold_pct [expr {100.0 * $hold_area / $area}]
check::verdict [expr {$hold_pct < $limit::hold_area_pct}] "hold cells" \
  [format "repair buffers %d (%.1f um2), delay cells at ports %d (%.1f um2 beyond the port buffer),\
           other delay cells %d (%.1f um2), %.1f of %.1f um2 (%.2f%%) against under %d%%" \
     $repair_cells $repair_area $port_delay_cells $port_delay_area $other_delay_cells $other_delay_area \
     $hold_area $area $hold_pct $limit::hold_area_pct]

check::finish "cell mix"
