# AREA COUNTS
proc flow::master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Cell and macro area of the linked netlist, with the growth that the scan swap will add.
proc flow::count_area {} {
  set cells 0
  set cell_area 0.0
  set macros 0
  set macro_area 0.0
  set flops 0
  set scan_growth 0.0
  set db [ord::get_db]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [master_area $master]
    if {[$master isBlock]} {
      incr macros
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
      incr flops
      set scan_growth [expr {$scan_growth + [master_area [$db findMaster $twin]] - $area}]
    }
  }
  return [dict create cells $cells cell_area $cell_area macros $macros macro_area $macro_area \
            flops $flops scan_growth $scan_growth]
}

# Taps per row: two end caps, and taps at twice the tap distance, staggered row by row.
proc flow::tap_area_per_row {width} {
  variable tap_master
  variable tap_distance
  set taps [expr {2 + ceil($width / $tap_distance / 2)}]
  return [expr {$taps * [master_area [[ord::get_db] findMaster $tap_master]]}]
}

# Placed utilization as sign-off counts it: cells, taps and macros over the core.
proc flow::utilization {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set used [expr {$used + [master_area $master]}]
  }
  return [expr {100.0 * $used / $core_area}]
}

# PINS
# Every pin request is {port layer side position}, the position running along its edge.
# Requests are taken in order, and each one goes to the free track nearest its position
# that keeps the given number of tracks to its neighbours on that edge.
proc flow::place_edge_pins {requests spacing} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set depth 0.288
  set taken [dict create]
  foreach request $requests {
    lassign $request port layer side position
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set grid [$block findTrackGrid $tech_layer]
    if {$side in {north south}} {
      set tracks [$grid getGridX]
      set low [$die xMin]
      set high [$die xMax]
    } else {
      set tracks [$grid getGridY]
      set low [$die yMin]
      set high [$die yMax]
    }
    set target [expr {round($position * $dbu)}]
    set margin [expr {round($depth * $dbu)}]
    set nearest [expr {max(0, [lsearch -bisect -integer $tracks $target])}]
    set best ""
    for {set step 0} {$step < [llength $tracks] && $best eq ""} {incr step} {
      foreach index [list [expr {$nearest - $step}] [expr {$nearest + 1 + $step}]] {
        set track [lindex $tracks $index]
        if {$index < 0 || $track eq "" || $track - $low < $margin || $high - $track < $margin} {
          continue
        }
        set clash 0
        for {set near [expr {$index - $spacing + 1}]} {$near < $index + $spacing} {incr near} {
          if {[dict exists $taken "$side $layer [lindex $tracks $near]"]} {
            set clash 1
          }
        }
        if {!$clash && ($best eq "" || abs($track - $target) < abs($best - $target))} {
          set best $track
        }
      }
    }
    if {$best eq ""} {
      fail "no free $layer track on the $side edge for $port"
    }
    dict set taken "$side $layer $best" $port
    set along [expr {double($best) / $dbu}]
    set width [expr {double([$tech_layer getWidth]) / $dbu}]
    switch $side {
      south {set location [list $along [expr {double([$die yMin]) / $dbu + $depth / 2}]]}
      north {set location [list $along [expr {double([$die yMax]) / $dbu - $depth / 2}]]}
      west {set location [list [expr {double([$die xMin]) / $dbu + $depth / 2}] $along]}
      east {set location [list [expr {double([$die xMax]) / $dbu - $depth / 2}] $along]}
    }
    if {$side in {north south}} {
      set size [list $width $depth]
    } else {
      set size [list $depth $width]
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size
  }
}

# Pin x of a port as placed, in microns.
proc flow::pin_x {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
}

# Ports of a bus in index order, found by name in the netlist.
proc flow::bus_ports {bus} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[regexp "^${bus}\\\[(\[0-9\]+)\\\]\$" $name -> index]} {
      lappend ports [list $index $name]
    } elseif {$name eq $bus} {
      lappend ports [list 0 $name]
    }
  }
  set names {}
  foreach pair [lsort -integer -index 0 $ports] {
    lappend names [lindex $pair 1]
  }
  return $names
}

# TAPS
proc flow::insert_taps {halo} {
  variable tap_master
  variable tap_distance
  tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $halo -halo_width_y $halo
}

# ROWS AND FREE SITES
proc flow::row_spans {rows} {
  set block [ord::get_db_block]
  set spans [dict create]
  foreach row $rows {
    dict set spans [$row getName] {}
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      continue
    }
    set box [$inst getBBox]
    foreach row $rows {
      set row_box [$row getBBox]
      if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
        dict lappend spans [$row getName] [list [$box xMin] [$box xMax]]
      }
    }
  }
  return $spans
}

# The free site nearest an ideal x in one row, or nothing within the window.
proc flow::free_site {row spans ideal width window} {
  set row_box [$row getBBox]
  set site [[$row getSite] getWidth]
  set origin [$row_box xMin]
  set first [expr {round(double($ideal - $origin) / $site)}]
  set reach [expr {int($window / $site)}]
  for {set step 0} {$step <= $reach} {incr step} {
    foreach index [list [expr {$first - $step}] [expr {$first + $step}]] {
      set x [expr {$origin + $index * $site}]
      if {$x < $origin || $x + $width > [$row_box xMax]} {
        continue
      }
      set clash 0
      foreach span $spans {
        if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
          set clash 1
          break
        }
      }
      if {!$clash} {
        return $x
      }
    }
  }
  return ""
}

# MACROS
# A halo is one width for every side, or four: west, south, east and north.
proc flow::set_halo {inst halo} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {[llength $halo] == 1} {
    set halo [lrepeat 4 $halo]
  }
  set sides {}
  foreach side $halo {
    lappend sides [expr {round($side * $dbu)}]
  }
  odb::dbBox_create $inst {*}$sides
}

# The lowest y at or above y (um) at which the master's pins on the layer sit on that layer's
# tracks, so that the router can reach them.
proc flow::on_track_y {master layer y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set center ""
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {$center eq "" && [$box getTechLayer] eq $tech_layer} {
          set center [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
    }
  }
  if {$center eq ""} {
    flow::fail "[$master getName] has no pin on $layer"
  }
  lassign [[$block findTrackGrid $tech_layer] getGridPatternY 0] origin count step
  set low [expr {round($y * $dbu) + $center - $origin}]
  set lines [expr {($low + $step - 1) / $step}]
  return [expr {double($lines * $step + $origin - $center) / $dbu}]
}

# Every macro is fixed inside the core, on the placement grid, upright, and clear of every
# other macro's outline and halo.
proc flow::check_macros {grid orients} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set step [expr {round($grid * $dbu)}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults {}
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend faults "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name leaves the core"
    }
    if {([$box xMin] - [$core xMin]) % $step != 0} {
      lappend faults "$name is off the $grid um grid"
    }
    if {[$inst getOrient] ni $orients} {
      lappend faults "$name is [$inst getOrient]"
    }
    set halo [$inst getHalo]
    foreach other $macros {
      if {$other eq $inst} {
        continue
      }
      set near [$other getBBox]
      if {[$near xMin] < [$box xMax] + [$halo xMax] && [$near xMax] > [$box xMin] - [$halo xMin]
          && [$near yMin] < [$box yMax] + [$halo yMax] && [$near yMax] > [$box yMin] - [$halo yMin]} {
        lappend faults "$name and its halo overlap [$other getName]"
      }
    }
  }
  foreach fault $faults {
    puts "macro placement: $fault"
  }
  if {[llength $faults]} {
    fail "[llength $faults] illegal macro placements"
  }
  puts "macro placement: [llength $macros] macros fixed, upright and clear"
}

# Instance name as written in the RTL, without the escapes of the netlist.
proc flow::plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# Instances whose names match a pattern with one numbered group, in the order of the number.
proc flow::numbered_insts {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^${pattern}\$" [plain_name $inst] -> number]} {
      lappend found [list $number $inst]
    }
  }
  set insts {}
  foreach pair [lsort -integer -index 0 $found] {
    lappend insts [lindex $pair 1]
  }
  return $insts
}

# Centre x of an instance pin, in microns.
proc flow::iterm_x {iterm} {
  set box [$iterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# REGIONS
# An inclusive region holds the cells whose plain names match one of the patterns inside its
# box. The legalizer keeps every other cell out of it, and macros are placed on their own.
proc flow::make_region {name box patterns} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  lassign $box x1 y1 x2 y2
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [matches_any [plain_name $inst] $patterns]} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    fail "region $name matches no instance"
  }
  puts [format "region %s: %d instances in (%.2f %.2f) (%.2f %.2f)" $name $members $x1 $y1 $x2 $y2]
}

# Cells that the placer or a repair put inside a region without belonging to one join that
# region, so that the legalizer leaves them near their loads instead of moving them out to
# the nearest row that no region claims.
proc flow::join_regions {} {
  set block [ord::get_db_block]
  set regions {}
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region ne "NULL" && $region ne ""} {
      foreach box [$region getBoundaries] {
        lappend regions [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set joined 0
  foreach inst [$block getInsts] {
    set group [$inst getGroup]
    if {($group ne "NULL" && $group ne "") || [[$inst getMaster] isBlock]
        || [$inst getPlacementStatus] ni {PLACED}} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach entry $regions {
      lassign $entry group x1 y1 x2 y2
      if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  puts "regions: $joined cells joined the region they were placed in"
}

# Once placed, the logic stays near where the regions put it, so the regions are dropped
# before the clock tree. The tree's buffers and the repairs' cells may then stand next to
# their loads in the band, where the regions had pushed them into the row below it.
proc flow::drop_regions {} {
  set block [ord::get_db_block]
  set dropped 0
  foreach group [$block getGroups] {
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    if {$region ne "NULL" && $region ne ""} {
      odb::dbRegion_destroy $region
      incr dropped
    }
  }
  puts "regions: $dropped dropped after placement"
}

# POWER GRID
# Between y_min and y_max (um), a copy of each of the core grid's straps on the layer, moved
# by offset (um) in x, wherever it stays clear of the keep-out boxes (x1 y1 x2 y2 in um). Each
# copy gets the net's via stack at every rail of its net that runs under it, and a via at every
# strap of its net on the layer above; a piece of strap that would reach no rail is left out.
# The stacks and vias are those that the grid builder drew for the original straps.
proc flow::interleave_straps {rail_layer layer offset y_min y_max keepouts} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set strap_layer [$tech findLayer $layer]
  set rail_layer [$tech findLayer $rail_layer]
  set strap_level [$strap_layer getRoutingLevel]
  set upper_layer [$tech findRoutingLayer [expr {$strap_level + 1}]]
  set dx [expr {round($offset * $dbu)}]
  set low [expr {round($y_min * $dbu)}]
  set high [expr {round($y_max * $dbu)}]
  set blocked [lmap box $keepouts {lmap value $box {expr {round($value * $dbu)}}}]
  set straps 0
  set stacks 0
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      set wires [$swire getWires]
      # The net's rails by their y, its straps on the layer above, and the core grid's straps,
      # which start below y_min.
      set rails [dict create]
      set uppers {}
      set columns [dict create]
      foreach sbox $wires {
        if {[$sbox isVia]} {
          continue
        }
        set shape_layer [$sbox getTechLayer]
        if {$shape_layer eq $rail_layer} {
          dict lappend rails [expr {([$sbox yMin] + [$sbox yMax]) / 2}] [list [$sbox xMin] [$sbox xMax]]
        } elseif {$shape_layer eq $upper_layer} {
          lappend uppers [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        } elseif {$shape_layer eq $strap_layer && [$sbox yMin] <= $low} {
          dict set columns [$sbox xMin] $sbox
        }
      }
      if {![dict size $columns]} {
        continue
      }
      set strap_top $low
      dict for {x1 strap} $columns {
        set strap_top [expr {max($strap_top, [$strap yMax])}]
      }
      # Templates: the fullest stack to a rail under one strap, and its via to the layer above,
      # as offsets from the strap's left edge and the rail's or the upper strap's center.
      set first [lindex [dict values $columns] 0]
      set left [$first xMin]
      set groups [dict create]
      foreach sbox $wires {
        if {$sbox ne $first && [$sbox xMin] >= $left && [$sbox xMax] <= [$first xMax] &&
            [$sbox yMin] >= [$first yMin] && [$sbox yMax] <= [$first yMax]} {
          dict lappend groups [expr {([$sbox yMin] + [$sbox yMax]) / 2}] $sbox
        }
      }
      set stack_template {}
      set upper_template {}
      set reach 0
      dict for {y group} $groups {
        set shapes {}
        set to_rail 0
        set extent 0
        set trimmed 0
        foreach sbox $group {
          if {[$sbox isVia]} {
            set via [$sbox getBlockVia]
            if {$via eq "NULL" || $via eq ""} {
              set via [$sbox getTechVia]
            }
            if {[[$via getBottomLayer] getRoutingLevel] < $strap_level} {
              set to_rail 1
            }
            if {[string match *_single [$via getName]]} {
              set trimmed 1
            }
            lassign [$sbox getViaXY] vx vy
            lappend shapes [list via $via [expr {$vx - $left}] [expr {$vy - $y}] [$sbox getWireShapeType]]
          } else {
            lappend shapes [list box [$sbox getTechLayer] [expr {[$sbox xMin] - $left}] [expr {[$sbox yMin] - $y}] \
                              [expr {[$sbox xMax] - $left}] [expr {[$sbox yMax] - $y}] [$sbox getWireShapeType]]
          }
          set extent [expr {max($extent, $y - [$sbox yMin], [$sbox yMax] - $y)}]
        }
        if {$to_rail && !$trimmed && [llength $shapes] > [llength $stack_template]} {
          set stack_template $shapes
          set reach $extent
        } elseif {!$to_rail && ![llength $upper_template]} {
          set upper_template $shapes
        }
      }
      dict for {x1 strap} $columns {
        set new_x1 [expr {$x1 + $dx}]
        set new_x2 [expr {[$strap xMax] + $dx}]
        # The copy's spans in y, less the keep-outs that it crosses.
        set spans [list [list $low [expr {min($high, $strap_top)}]]]
        foreach box $blocked {
          lassign $box bx1 by1 bx2 by2
          if {$bx2 <= $new_x1 || $bx1 >= $new_x2} {
            continue
          }
          set cut {}
          foreach span $spans {
            lassign $span s1 s2
            if {$by2 <= $s1 || $by1 >= $s2} {
              lappend cut $span
              continue
            }
            if {$by1 > $s1} { lappend cut [list $s1 $by1] }
            if {$by2 < $s2} { lappend cut [list $by2 $s2] }
          }
          set spans $cut
        }
        foreach span $spans {
          lassign $span s1 s2
          # Rails under the copy, with the whole stack inside the span.
          set at {}
          dict for {y pieces} $rails {
            if {$y - $s1 < $reach || $s2 - $y < $reach} {
              continue
            }
            foreach piece $pieces {
              if {[lindex $piece 0] <= $new_x1 && [lindex $piece 1] >= $new_x2} {
                lappend at $y
                break
              }
            }
          }
          if {![llength $at]} {
            continue
          }
          odb::dbSBox_create $swire $strap_layer $new_x1 $s1 $new_x2 $s2 [$strap getWireShapeType]
          incr straps
          set centers $at
          foreach upper $uppers {
            lassign $upper ux1 uy1 ux2 uy2
            if {$ux1 <= $new_x1 && $ux2 >= $new_x2 && $uy1 >= $s1 && $uy2 <= $s2} {
              lappend centers [list upper [expr {($uy1 + $uy2) / 2}]]
            }
          }
          foreach center $centers {
            if {[llength $center] == 2} {
              set template $upper_template
              set y [lindex $center 1]
            } else {
              set template $stack_template
              set y $center
              incr stacks
            }
            foreach shape $template {
              if {[lindex $shape 0] eq "via"} {
                lassign $shape - via vx vy type
                odb::dbSBox_create $swire $via [expr {$new_x1 + $vx}] [expr {$y + $vy}] $type
              } else {
                lassign $shape - shape_layer bx1 by1 bx2 by2 type
                odb::dbSBox_create $swire $shape_layer [expr {$new_x1 + $bx1}] [expr {$y + $by1}] \
                  [expr {$new_x1 + $bx2}] [expr {$y + $by2}] $type
              }
            }
          }
        }
      }
    }
  }
  puts "interleaved straps: $straps pieces on $layer, $stacks via stacks to the rails"
}
