# ROUTER REPORTS
# A report of the router's checker holds one "violation type" line for each marker.
proc flow::count_violations {report} {
  if {![file exists $report]} {
    fail "$report is missing"
  }
  set handle [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  return $count
}

# The global router writes its congestion report only where some gcell edge is over its
# capacity, so an old report is removed before each route. Each entry is one such edge.
proc flow::congestion_edges {report} {
  if {![file exists $report]} {
    return 0
  }
  set handle [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  return $count
}

# Routed length of the signal and clock nets, in microns.
proc flow::wire_length {} {
  set block [ord::get_db_block]
  set length 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      incr length [$wire getLength]
    }
  }
  return [expr {double($length) / [$block getDbUnitsPerMicron]}]
}

# EXTRACTION
# The timer takes the extracted wires through a SPEF, read once for each corner. The kit has
# one set of extraction rules, so both corners read the same file. A session of one corner
# passes no corner names.
# The router's own extraction leaves out the cut layers' resistance, with or without a value
# set on them, and so read the band's FF clock paths about 15% faster than sign-off (264 ps
# against 304 ps to one engine register, run r31). The routed DEF is extracted by OpenROAD
# instead, with the cut resistances that sign-off's extraction sets.
proc flow::extract_for_timing {spef corners} {
  variable root
  variable platform_dir
  variable lef_files
  variable cut_resistance
  set def [file rootname $spef].extract.def
  write_def $def
  set ::env(EXTRACT_LEFS) $lef_files
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_RULES) [file join $platform_dir rcx_patterns.rules]
  set ::env(EXTRACT_CUTS) $cut_resistance
  set ::env(EXTRACT_SPEF) $spef
  set log [file rootname $spef].extract.log
  if {[catch {exec openroad -no_init -exit [file join $root flow lib extract.tcl] > $log 2>@1}]} {
    fail "extraction failed, see $log"
  }
  file delete $def
  if {![llength $corners]} {
    read_spef $spef
  }
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

# Nets over a slew, capacitance or fanout limit, as the timer lists them.
proc flow::limit_violations {report} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
  set handle [open $report]
  set count [regexp -all {VIOLATED} [read $handle]]
  close $handle
  return $count
}

# ECO BOOKKEEPING
# A snapshot holds each cell's master and place and each net's pins, so that a repair's
# changes can be found afterwards.
proc flow::placement_snapshot {} {
  set cells [dict create]
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  }
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set nets [$net getName] [net_pins $net]
    }
  }
  return [dict create cells $cells nets $nets]
}

proc flow::net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Cells that a repair left as they were are locked while the new ones are legalized.
proc flow::lock_unchanged {snapshot} {
  set cells [dict get $snapshot cells]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
    }
  }
}

proc flow::unlock {snapshot} {
  set cells [dict get $snapshot cells]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [$inst getPlacementStatus] eq "LOCKED"
        && [lindex [dict get $cells $name] 2] eq "PLACED"} {
      $inst setPlacementStatus PLACED
    }
  }
}

# Nets with a new, changed or moved pin since the snapshot, whose wires must be routed again.
proc flow::nets_to_route_again {snapshot} {
  set cells [dict get $snapshot cells]
  set nets [dict get $snapshot nets]
  set touched [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set same [expr {[dict exists $cells $name]
                    && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]
                    && [lindex [dict get $cells $name] 1] eq [$inst getLocation]}]
    if {$same} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]} {
      dict set touched $name $net
    }
  }
  set routed {}
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      lappend routed $net
    }
  }
  return $routed
}

# FINAL CHECKS
# With a legal placement, the rows are full when the cells, taps and fillers cover their area.
proc flow::check_rows_filled {} {
  set block [ord::get_db_block]
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
  }
  set cell_area 0.0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set cell_area [expr {$cell_area + double([$box dx]) * [$box dy]}]
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  set gap [expr {($row_area - $cell_area) / $dbu / $dbu}]
  if {abs($gap) > 1e-3} {
    fail [format "the rows are not filled: %.3f um2 left" $gap]
  }
  puts "fill: every row is filled"
}

proc flow::drc_markers {report} {
  drt::check_drc -output_file $report
  return [count_violations $report]
}

# SUPPLY VIA KEEPOUTS
# The KLayout deck wants 30 nm between the corners of two V1 cuts that have no 5 nm M2 end
# cap (V1.S.3), and the technology LEF gives the router only its 18 nm cut spacing. The
# grid's V1 cuts at the M5 straps have no end cap, so signal vias beside them broke the rule.
# While the router runs, each group of grid cuts is covered by a V1 obstruction grown by the
# difference, and the obstructions are taken out again before the database is saved.
proc flow::supply_via_keepouts {layer grow} {
  set block [ord::get_db_block]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set margin [expr {round($grow * [$block getDbUnitsPerMicron])}]
  set keepouts {}
  foreach {swire sbox cuts} [supply_via_cuts $layer] {
    lassign [lindex $cuts 0] x1 y1 x2 y2
    foreach cut $cuts {
      set x1 [expr {min($x1, [lindex $cut 0])}]
      set y1 [expr {min($y1, [lindex $cut 1])}]
      set x2 [expr {max($x2, [lindex $cut 2])}]
      set y2 [expr {max($y2, [lindex $cut 3])}]
    }
    lappend keepouts [odb::dbObstruction_create $block $tech_layer [expr {$x1 - $margin}] \
                        [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
  }
  puts "keepouts: [llength $keepouts] on $layer around the grid's cuts"
  return $keepouts
}

# The supply vias that have cuts on the layer, as a flat list of swire, via box and its cuts.
proc flow::supply_via_cuts {layer} {
  set block [ord::get_db_block]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          continue
        }
        set cuts {}
        foreach shape [$sbox getViaBoxes] {
          if {[$shape getTechLayer] eq $tech_layer} {
            lappend cuts [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          }
        }
        if {[llength $cuts]} {
          lappend found $swire $sbox $cuts
        }
      }
    }
  }
  return $found
}

proc flow::remove_keepouts {keepouts} {
  foreach keepout $keepouts {
    odb::dbObstruction_destroy $keepout
  }
}

# RAIL CUTS BESIDE CELL CUTS
# Many cells draw V1 cuts of their own 27 nm from the rail, and a grid cut on the rail beside
# one breaks the deck's 30 nm corner spacing (V1.S.3). The router never sees those cuts, as the
# cells' abstracts leave V1 out. Each grid via on the rails is rebuilt from single cuts, less
# every cut that stands too close to a cell's cut, so the rail keeps its other cuts to the strap.
proc flow::trim_rail_cuts {table spacing} {
  variable cell_rail_cuts
  source $table
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($spacing * $dbu)}]

  # Cell cuts by row, in database units
  set cuts_by_row [dict create]
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $cell_rail_cuts $name]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set width [$box dx]
    set height [$box dy]
    set orient [$inst getOrient]
    foreach cut [dict get $cell_rail_cuts $name] {
      lassign [lmap value $cut {expr {round($value * $dbu)}}] x1 y1 x2 y2
      if {$orient in {MY R180}} {
        lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
      }
      if {$orient in {MX R180}} {
        lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
      }
      dict lappend cuts_by_row $y0 [list [expr {$x0 + $x1}] [expr {$y0 + $y1}] [expr {$x0 + $x2}] [expr {$y0 + $y2}]]
    }
  }
  set row_height [expr {round($flow::row_height * $dbu)}]

  set single_vias [dict create]
  set removed 0
  set rebuilt 0
  set dropped 0
  foreach {swire sbox grid_cuts} [supply_via_cuts V1] {
    set via [$sbox getBlockVia]
    if {$via eq "NULL" || $via eq "" || [llength $grid_cuts] < 2} {
      continue
    }
    set keep {}
    foreach grid_cut $grid_cuts {
      lassign $grid_cut gx1 gy1 gx2 gy2
      set rail [expr {($gy1 + $gy2) / 2}]
      set clash 0
      foreach row_y [list $rail [expr {$rail - $row_height}]] {
        if {![dict exists $cuts_by_row $row_y]} {
          continue
        }
        foreach cell_cut [dict get $cuts_by_row $row_y] {
          lassign $cell_cut cx1 cy1 cx2 cy2
          set dx [expr {max(0, max($cx1 - $gx2, $gx1 - $cx2))}]
          set dy [expr {max(0, max($cy1 - $gy2, $gy1 - $cy2))}]
          if {$dx * $dx + $dy * $dy < $reach * $reach} {
            set clash 1
            break
          }
        }
        if {$clash} {
          break
        }
      }
      if {$clash} {
        incr removed
      } else {
        lappend keep $grid_cut
      }
    }
    if {[llength $keep] == [llength $grid_cuts]} {
      continue
    }
    # A via with no cut left goes, and the rail is fed by its other straps, which the grid
    # check after fill confirms.
    if {![llength $keep]} {
      odb::dbSBox_destroy $sbox
      incr dropped
      continue
    }
    # One cut of the same generated via, at each cut that stays.
    set name [$via getName]
    if {![dict exists $single_vias $name]} {
      set params [$via getViaParams]
      $params setNumCutCols 1
      $params setNumCutRows 1
      set single [odb::dbVia_create $block ${name}_single]
      $single setViaGenerateRule [$via getViaGenerateRule]
      $single setViaParams $params
      dict set single_vias $name $single
    }
    set single [dict get $single_vias $name]
    set shape_type [$sbox getWireShapeType]
    odb::dbSBox_destroy $sbox
    foreach cut $keep {
      lassign $cut x1 y1 x2 y2
      odb::dbSBox_create $swire $single [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] $shape_type
    }
    incr rebuilt
  }
  puts "rail cuts: $removed grid cuts beside cell cuts removed, $rebuilt vias rebuilt from single cuts, $dropped vias dropped"
  return $removed
}

# ROUTE STAGE
# The first global route, with its timing at each corner. The count of gcell edges over
# capacity is kept for the repair's route and the figures.
proc flow::first_global_route {corners} {
  variable overflow
  hook global_route
  set congestion [stage_file route congestion.rpt]
  file delete $congestion
  global_route -congestion_report_file $congestion -verbose
  set overflow [congestion_edges $congestion]
  estimate_parasitics -global_routing
  set figures [corner_figures $corners]
  puts "global route, before repair: $figures, $overflow edges over capacity"
  return $figures
}

# The level's repair script runs in the caller's scope inside an incremental global route.
# Detailed routing starts only from a global route with no edge over its capacity, and from a
# design that nearly meets timing: setup within 2% of the period at SS and hold met at each
# of the hold corners.
proc flow::repair_on_global_routes {corners hold_corners repair} {
  variable overflow
  global_route -start_incremental
  uplevel 1 $repair
  detailed_placement
  connect_supplies
  set congestion [stage_file route congestion_repaired.rpt]
  file delete $congestion
  global_route -end_incremental -congestion_report_file $congestion
  set overflow [expr {max($overflow, [congestion_edges $congestion])}]
  estimate_parasitics -global_routing
  check_placement -verbose

  set figures [corner_figures $corners]
  puts "global route, after repair: $figures, $overflow edges over capacity"
  if {$overflow} {
    fail "$overflow gcell edges over capacity at global route, listed in [stage_file route congestion.rpt]"
  }
  if {[dict get $figures setup_wns_slow_ps] < -20 || [worst_hold_at $figures $hold_corners] < 0} {
    report_worst_paths 20
    fail "timing at global route is too far off to route in detail: $figures"
  }
}

proc flow::worst_hold_at {figures corners} {
  return [tcl::mathfunc::min {*}[lmap corner $corners {dict get $figures hold_wns_${corner}_ps}]]
}

# The router runs with the grid's V1 cuts covered, and the keep-outs go again before the
# database is saved.
proc flow::route_in_detail {report layers grow} {
  set keepouts [supply_via_keepouts V1 $grow]
  detailed_route -output_drc $report \
    -bottom_routing_layer [lindex $layers 0] -top_routing_layer [lindex $layers end] \
    -verbose 1
  remove_keepouts $keepouts
}

# Detailed route, checks and figures of the route stage. The database is written before any
# extraction, which drops the router's patches.
proc flow::finish_route_stage {corners layers} {
  variable overflow
  hook detailed_route
  route_in_detail [stage_file route drc.rpt] $layers 0.030
  set violations [count_violations [stage_file route drc.rpt]]
  set antenna_nets [check_antennas -report_file [stage_file route antenna.rpt]]
  save_stage

  estimate_parasitics -global_routing
  report_worst_paths 20
  set figures [corner_figures $corners]
  dict set figures overflow $overflow
  dict set figures router_violations $violations
  dict set figures antenna_nets $antenna_nets
  set figures [dict merge $figures [cell_figures 0]]
  dict set figures wire_length_um [format %.0f [wire_length]]
  write_figures $figures
  if {$violations} {
    fail "$violations violations left by the router, listed in [stage_file route drc.rpt]"
  }
}

# ECO STAGE
# A round repairs on extracted wires, legalizes only the cells that the repair added or
# changed, and routes again every net whose pins changed or moved. The level's hold repair
# script runs in the caller's scope, once in each round that misses the hold aim.
proc flow::eco_rounds {corners hold_corners spef layers setup_aim hold_aim hold_repair} {
  set before [corner_figures $corners]
  set limits_before [limit_violations [stage_file eco limits_before.rpt]]
  puts "routed, extracted: $before, $limits_before nets over a slew, load or fanout limit"
  set rounds 0
  set changed_nets 0
  while {$rounds < 3 && ([dict get $before setup_wns_slow_ps] < $setup_aim
                         || [worst_hold_at $before $hold_corners] < $hold_aim || $limits_before > 0)} {
    incr rounds
    set placed [placement_snapshot]
    global_route -start_incremental
    if {$limits_before > 0} {
      repair_design
    }
    if {[dict get $before setup_wns_slow_ps] < $setup_aim} {
      repair_timing -setup -setup_margin 5
    }
    if {[worst_hold_at $before $hold_corners] < $hold_aim} {
      uplevel 1 $hold_repair
    }
    lock_unchanged $placed
    detailed_placement
    unlock $placed
    connect_supplies
    set touched [nets_to_route_again $placed]
    foreach net $touched {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed_nets [llength $touched]
    global_route -end_incremental
    route_in_detail [stage_file eco drc.rpt] $layers 0.012
    save_stage
    extract_for_timing $spef $corners
    set before [corner_figures $corners]
    set limits_before [limit_violations [stage_file eco limits_after.rpt]]
    puts "round $rounds: [llength $touched] nets routed again, $before, $limits_before nets over a limit"
  }

  # Each round saves the database before it is extracted, because extraction drops the
  # router's patches. Without a round the routed database stands as it was.
  set violations 0
  if {$rounds} {
    set violations [count_violations [stage_file eco drc.rpt]]
  } else {
    foreach extension {odb def} {
      file copy -force [stage_file route $extension] [stage_file eco $extension]
    }
  }
  set antenna_nets [check_antennas -report_file [stage_file eco antenna.rpt]]

  report_worst_paths 20
  set figures $before
  dict set figures eco_rounds $rounds
  dict set figures nets_routed_again $changed_nets
  dict set figures limit_violations $limits_before
  dict set figures router_violations $violations
  dict set figures antenna_nets $antenna_nets
  set figures [dict merge $figures [cell_figures 0]]
  write_figures $figures
  if {$violations} {
    fail "$violations violations left by the router, listed in [stage_file eco drc.rpt]"
  }
}

# FINAL STAGE
# Fill, rail-cut trim and checks, up to the saved database and netlist, which are written
# before extraction because it drops the router's patches. Plain fillers only, because decap
# cells placed after routing can break spacing to the wires. The taps stay where the
# floorplan put them, and every flavour's fillers are offered, since the rows hold cells of
# all three implants.
proc flow::fill_and_check {} {
  variable out_dir
  filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
  connect_supplies
  check_placement -verbose
  check_rows_filled

  trim_rail_cuts [file join $out_dir .. cell_cuts.tcl] 0.030

  set violations [drc_markers [stage_file final drc.rpt]]
  set antenna_nets [check_antennas -report_file [stage_file final antenna.rpt]]
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
  save_stage -verilog
  return [dict create router_violations $violations antenna_nets $antenna_nets]
}

# The level's own clock figures stand between the corners' timing and the DAC arrival.
proc flow::write_final_figures {corners checks clock_figures} {
  set pin_figures [arrival_stats [get_ports dac_code*] {rise fall}]
  set figures [dict merge [corner_figures $corners] $clock_figures]
  dict set figures dac_arrival_ps [format "%.1f to %.1f" [dict get $pin_figures min] [dict get $pin_figures max]]
  dict set figures dac_arrival_spread_ps [format %.1f [dict get $pin_figures spread]]
  dict set figures limit_violations [limit_violations [stage_file final limits.rpt]]
  dict set figures router_violations [dict get $checks router_violations]
  dict set figures antenna_nets [dict get $checks antenna_nets]
  set figures [dict merge $figures [cell_figures 1]]
  dict set figures wire_length_um [format %.0f [wire_length]]
  write_figures $figures
  set violations [dict get $checks router_violations]
  if {$violations} {
    fail "$violations markers from the router's checker, listed in [stage_file final drc.rpt]"
  }
}
