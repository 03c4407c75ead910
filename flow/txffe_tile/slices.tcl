# SLICE REGISTERS
# The output register of dac_code[i] is the register that drives the pin, through buffers
# or inverters. Its FIR register is the one register in its fan-in whose whole fan-out is
# that output register.
proc level::slice_registers {} {
  set block [ord::get_db_block]
  set slices {}
  foreach port [flow::bus_ports dac_code] {
    set output [flow::register_behind [[$block findBTerm $port] getNet]]
    if {$output eq ""} {
      flow::fail "no register drives $port"
    }
    set fir ""
    foreach candidate [flow::registers_before [$output findITerm D] 3] {
      if {[flow::registers_after $candidate 3] eq [list $output]} {
        if {$fir ne ""} {
          flow::fail "$port has two FIR registers, [$fir getName] and [$candidate getName]"
        }
        set fir $candidate
      }
    }
    if {$fir eq ""} {
      flow::fail "no FIR register found behind [$output getName]"
    }
    lappend slices [list $port $output $fir]
  }
  set found [llength $slices]
  set expected [expr {$level::slices * $level::slice_pins}]
  if {$found != $expected} {
    flow::fail "$found DAC pins with slice registers, expected $expected"
  }
  return $slices
}

# PRE-PLACEMENT
# Bit b of every slice has its output register in row b and its FIR register in row 8 + b,
# each centered on its pin's column. A slice is narrower than two scan flops, so a row holds
# one register of each slice.
proc level::place_slices {slices} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set rows [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [$block getRows]]
  set rows [lrange $rows 0 [expr {2 * $level::slice_pins - 1}]]
  set spans [flow::row_spans $rows]
  set window [expr {round($level::slice_window * $dbu)}]
  foreach item $slices {
    lassign $item port output fir
    regexp {\[([0-9]+)\]} $port -> index
    set bit [expr {$index % $level::slice_pins}]
    set pin [expr {round([flow::pin_x $port] * $dbu)}]
    foreach inst [list $output $fir] offset [list 0 $level::slice_pins] {
      set row [lindex $rows [expr {$bit + $offset}]]
      set width [[$inst getMaster] getWidth]
      set ideal [expr {$pin - $width / 2}]
      set x [flow::free_site $row [dict get $spans [$row getName]] $ideal $width $window]
      if {$x eq ""} {
        flow::fail "no site for [$inst getName] within $level::slice_window um of $port"
      }
      dict lappend spans [$row getName] [list $x [expr {$x + $width}]]
      $inst setOrient [$row getOrient]
      $inst setLocation $x [[$row getBBox] yMin]
      $inst setPlacementStatus FIRM
    }
  }
}

# THE 3 UM RULE
proc level::check_slices {slices} {
  set worst 0.0
  set faults 0
  foreach item $slices {
    lassign $item port output fir
    set pin [flow::pin_x $port]
    foreach inst [list $output $fir] {
      set offset [expr {abs([lindex [flow::inst_center $inst] 0] - $pin)}]
      set worst [expr {max($worst, $offset)}]
      if {$offset > $level::slice_window || [$inst getPlacementStatus] ni {FIRM LOCKED}} {
        puts [format "slice register %s is %.3f um from %s, %s" [$inst getName] $offset $port \
                [$inst getPlacementStatus]]
        incr faults
      }
    }
  }
  if {$faults} {
    flow::fail "$faults slice registers break the $level::slice_window um rule"
  }
  return $worst
}
