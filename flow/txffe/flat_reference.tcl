# FLAT PORT REFERENCE
# A timing session of its own, at one corner, of both levels flat: the tile's final netlist
# under every copy with its own parasitics, and the top's routed netlist with its parasitics.
# It reads the top's constraints as the project's flat timing reads them, so that every port
# budget counts from the register nearest the mean clock arrival over the flops of both
# levels. For each clock it writes that register's early and late arrival beside those of the
# register that the layout's own constraints refer the ports to, so that the ECO stage can
# count each port's hold from the flat reference where that one leads.
#
# Inputs, from the environment:
#   FLAT_CORNER      SS, TT or FF
#   FLAT_NETLISTS    the tile's final netlist, then the top's
#   FLAT_TILE_SPEF   the tile's extracted parasitics
#   FLAT_TOP_SPEF    the top's extracted parasitics
#   FLAT_SDC         the top's constraints
#   FLAT_REFERENCES  clock and register clock pin pairs, the layout's own references
#   FLAT_OUT         the table to write
set root [file normalize [file join [file dirname [info script]] .. ..]]
source [file join $root flow lib platform.tcl]
source [file join $root flow txffe setup.tcl]

proc fail {message} {
  puts "FLAT REFERENCE FAIL: $message"
  exit 1
}

foreach name {FLAT_CORNER FLAT_NETLISTS FLAT_TILE_SPEF FLAT_TOP_SPEF FLAT_SDC FLAT_REFERENCES FLAT_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(FLAT_CORNER)
lassign $::env(FLAT_NETLISTS) tile_netlist top_netlist
foreach file [list $tile_netlist $top_netlist $::env(FLAT_TILE_SPEF) $::env(FLAT_TOP_SPEF) $::env(FLAT_SDC)] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}

# DESIGN
# Linked from Liberty alone, with no LEF, because only then does the timer take a copy's
# parasitics at its instance path. Taps and fillers have no timing view and link as empty
# cells.
suppress_message STA 1212
foreach lib [flow::liberty_files $corner] {
  read_liberty $lib
}
foreach macro $level::macro_lefs {
  read_liberty [flow::macro_lib $macro]
}
read_verilog $tile_netlist
read_verilog $top_netlist
link_design -hier $level::design

proc read_parasitics {} {
  read_spef $::env(FLAT_TOP_SPEF)
  set copies 0
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq $level::tile} {
      read_spef -path [get_full_name $cell] $::env(FLAT_TILE_SPEF)
      incr copies
    }
  }
  if {!$copies} {
    fail "no copy of $level::tile in $level::design"
  }
  return $copies
}

# The constraints ask for arrivals while they are read, so the parasitics come first, and
# again after them, as the project's flat timing reads them.
read_parasitics
set ::clock_tree_built 1
set here [pwd]
cd $root
read_sdc $::env(FLAT_SDC)
cd $here
set copies [read_parasitics]

# ARRIVALS
proc plain {name} {
  return [string map {\\ {}} $name]
}

proc edge_arrivals {clock pin} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
    fail "no arrival of $clock at [get_full_name $pin]"
  }
  return [list $early $late]
}

# Every register clock pin by its plain name, to find the layout's references among them.
set pins_by_name {}
foreach pin [all_registers -clock_pins] {
  dict set pins_by_name [plain [get_full_name $pin]] $pin
}

set handle [open $::env(FLAT_OUT) w]
puts $handle "clock\tcorner\tflat_reference\tflat_early_ps\tflat_late_ps\tlayout_reference\tlayout_early_ps\tlayout_late_ps"
foreach {clock name} $::env(FLAT_REFERENCES) {
  set words [at_mean_arrival $clock]
  if {[llength $words] != 4} {
    fail "no reference register for $clock"
  }
  set flat_pin [lindex $words 3]
  if {![dict exists $pins_by_name [plain $name]]} {
    fail "the layout's reference [plain $name] of $clock is no register clock pin here"
  }
  set layout_pin [dict get $pins_by_name [plain $name]]
  lassign [edge_arrivals $clock $flat_pin] flat_early flat_late
  lassign [edge_arrivals $clock $layout_pin] layout_early layout_late
  puts $handle [join [list $clock $corner [plain [get_full_name $flat_pin]] $flat_early $flat_late \
    [plain $name] $layout_early $layout_late] \t]
}
close $handle
puts "flat reference at $corner: $copies copies of $level::tile, table in $::env(FLAT_OUT)"
