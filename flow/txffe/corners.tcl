# The three timing corners in one session, each with the tile's own view of that corner.
# Sign-off judges hold at the typical corner as well, so the repairs see it too. The
# tile's final views carry its routed insertion, which the top's tree balances against. The
# SRAMs have a typical view only, so it is read into both corners.
proc level::read_corners {} {
  variable tile
  variable final_views
  variable macro_lefs
  set lefs [list [file join $final_views $tile.lef]]
  foreach macro $macro_lefs {
    lappend lefs [level::macro_lef $macro]
  }
  flow::read_lefs $lefs
  define_corners slow typical fast
  suppress_message STA 1212
  foreach {name corner} {slow SS typical TT fast FF} {
    foreach lib [flow::liberty_files $corner] {
      read_liberty -corner $name $lib
    }
    read_liberty -corner $name [file join $final_views ${tile}_$name.lib]
    foreach macro $macro_lefs {
      read_liberty -corner $name [flow::macro_lib $macro]
    }
  }
}

# FLAT PORT REFERENCE
# The routed top's netlist, with the tile's final netlist and parasitics, timed flat in a
# session a corner (flat_reference.tcl). Hold at an input counts from its reference's early
# arrival and at an output from its late arrival, so the project's flat timing reads port hold
# worse by the amount that the flat reference is earlier (inputs) or later (outputs) than this
# layout's. Takes each clock's port reference as at_mean_arrival gives it here, and returns,
# for each clock, the largest such lead over the corners at its inputs and at its outputs in
# ps, never below 0. The flat sessions' tables stay beside the stage.
proc level::flat_reference_leads {outside spef} {
  variable sdc
  variable tile_final_netlist
  variable tile_final_spef
  if {![info exists ::env(FLOW_TIMING_SESSION)] || $::env(FLOW_TIMING_SESSION) eq ""} {
    flow::fail "FLOW_TIMING_SESSION names no timing session command"
  }
  set netlist [flow::stage_file $flow::stage flat.v]
  write_verilog $netlist
  set references {}
  set leads {}
  dict for {clock words} $outside {
    lappend references $clock [get_full_name [lindex $words end]]
    dict set leads $clock {0.0 0.0}
  }
  set ::env(FLAT_NETLISTS) [list $tile_final_netlist $netlist]
  set ::env(FLAT_TILE_SPEF) $tile_final_spef
  set ::env(FLAT_TOP_SPEF) $spef
  set ::env(FLAT_SDC) $sdc
  set ::env(FLAT_REFERENCES) $references
  foreach {name corner} {slow SS typical TT fast FF} {
    set table [flow::stage_file $flow::stage flat_reference.$name.tsv]
    set log [flow::stage_file $flow::stage flat_reference.$name.log]
    file delete $table
    set ::env(FLAT_CORNER) $corner
    set ::env(FLAT_OUT) $table
    if {[catch {exec {*}$::env(FLOW_TIMING_SESSION) [file join $flow::level_dir flat_reference.tcl] \
                  > $log 2>@1}] || ![file exists $table]} {
      flow::fail "flat timing at $corner failed, see $log"
    }
    set handle [open $table]
    set rows [lrange [split [string trim [read $handle]] \n] 1 end]
    close $handle
    if {[llength $rows] != [dict size $outside]} {
      flow::fail "the flat table $table has [llength $rows] rows for [dict size $outside] clocks"
    }
    foreach row $rows {
      lassign [split $row \t] clock - flat_pin flat_early flat_late layout_pin layout_early layout_late
      puts [format "flat reference %s %s: %s at %.2f:%.2f ps, this layout's %s at %.2f:%.2f ps" \
              $clock $corner $flat_pin $flat_early $flat_late $layout_pin $layout_early $layout_late]
      lassign [dict get $leads $clock] input output
      dict set leads $clock [list [expr {max($input, $layout_early - $flat_early)}] \
                               [expr {max($output, $flat_late - $layout_late)}]]
    }
  }
  return $leads
}

# The ports whose budgets count from each clock's reference register, as the constraints give
# them: inputs, then outputs.
proc level::reference_ports {clock} {
  variable scan_chains
  variable scan_chain_clocks
  lassign [lindex $scan_chains [lsearch -exact $scan_chain_clocks ring_clk]] ring_scan_in ring_scan_out
  switch -- $clock {
    tx_clk {
      return [list [ports_except {lane_data* bc_* scan_in*} $ring_scan_in] \
                [ports_except {dac_code* scan_out*} $ring_scan_out]]
    }
    ring_clk {
      return [list [get_ports [list ring_in_* $ring_scan_in]] [get_ports [list ring_out_* $ring_scan_out]]]
    }
  }
  flow::fail "no port list for clock $clock"
}

# The ports that match the patterns, in the timer's order, less the one named.
proc level::ports_except {patterns name} {
  set found {}
  foreach port [get_ports $patterns] {
    if {[get_full_name $port] ne $name} {
      lappend found $port
    }
  }
  return $found
}
