set root [file normalize [file join [file dirname [info script]] ..]]
set level $::env(CHECK_LEVEL)
set stage $::env(CHECK_STAGE)
set def $::env(CHECK_DEF)
set failures 0

proc verdict {passed item detail} {
  global failures
  if {$passed} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

# INPUTS
source [file join $root flow $level setup.tcl]
set lef_dir [file join $::env(FLOW_HOME) platforms asap7 lef]
read_lef [file join $lef_dir asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  read_lef [file join $lef_dir asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach lef [split [string trim $::env(CHECK_LEFS)]] {
  read_lef $lef
}
foreach lef [expr {[info exists level::macro_lefs] ? $level::macro_lefs : {}}] {
  read_lef [file join $lef_dir $lef.lef]
}
read_def $def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc area_of {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc is_register {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match DFF* $name] || [string match SDF* $name]}]
}

proc signal_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq $direction} {
      lappend pins $iterm
    }
  }
  return $pins
}

# UTILIZATION
# Cells, taps and macros over the core, against the routed target scaled by the share of
# the routed area that the flow plans for this stage.
set used 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set used [expr {$used + [area_of $master]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
# A DEF holds no core box, and one taken from the rows shrinks where rows are cut at macros,
# so the core is the die less the margins of the settings.
lassign $level::core_margin bottom top left right
set core_area [expr {([microns [$die dx]] - $left - $right) * ([microns [$die dy]] - $bottom - $top)}]
set measured [expr {100.0 * $used / $core_area}]
if {[dict exists $level::stage_share $stage]} {
  set expected [expr {$level::utilization * [dict get $level::stage_share $stage]}]
  verdict [expr {abs($measured - $expected) <= $level::utilization_tolerance}] utilization \
    [format "%.2f%% of the core at %s, planned %.2f%% (%.0f%% routed) within %.1f points" \
       $measured $stage $expected $level::utilization $level::utilization_tolerance]
} else {
  verdict 0 utilization "the settings plan no share for stage $stage"
}

# MACROS
# Each macro's halo is at least the planned one on every side: the tile's own where the
# settings give it (west, south, east, north), else the common one.
set halo [expr {[info exists level::macro_halo] ? $level::macro_halo : 0}]
set bad_orient {}
set bad_halo {}
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MY}} {
    lappend bad_orient "[$inst getName] [$inst getOrient]"
  }
  set planned [lrepeat 4 $halo]
  if {[info exists level::tile_halo] && [[$inst getMaster] getName] eq $level::tile} {
    set planned $level::tile_halo
  }
  set box [$inst getHalo]
  if {$box eq "NULL"} {
    lappend bad_halo [$inst getName]
    continue
  }
  foreach side [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] least $planned {
    if {[microns $side] < $least - 1e-6} {
      lappend bad_halo [$inst getName]
      break
    }
  }
}
verdict [expr {[llength $bad_orient] == 0}] orientation \
  "[llength $macros] macros, [llength $bad_orient] not R0 or MY [lrange $bad_orient 0 4]"
verdict [expr {[llength $bad_halo] == 0}] keep-outs \
  "[llength $macros] macros, [llength $bad_halo] short of their planned halo [lrange $bad_halo 0 4]"

# PIN SIDES
set wrong {}
set unplanned {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  regsub {\[[0-9]+\]$} $name {} bus
  if {![dict exists $level::pin_sides $bus]} {
    lappend unplanned $name
    continue
  }
  set planned [dict get $level::pin_sides $bus]
  set sides {}
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box yMin] == [$die yMin]} {lappend sides south}
    if {[$box yMax] == [$die yMax]} {lappend sides north}
    if {[$box xMin] == [$die xMin]} {lappend sides west}
    if {[$box xMax] == [$die xMax]} {lappend sides east}
  }
  if {[llength [lsort -unique $sides]] != 1 || [lindex $sides 0] ne $planned} {
    lappend wrong "$name on {$sides}, planned $planned"
  }
}
verdict [expr {[llength $wrong] == 0 && [llength $unplanned] == 0}] pin-sides \
  "[llength [$block getBTerms]] ports, [llength $wrong] off their side [lrange $wrong 0 3], [llength $unplanned] without a plan [lrange $unplanned 0 3]"

# SCAN CHAINS
# A chain is followed from its scan input through the SI pins, across buffers and
# inverters, until the net that reaches its scan output port.
proc next_links {net} {
  set found {}
  set seen {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net in $seen} {
      continue
    }
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {![is_register $inst] && [llength [signal_pins $inst INPUT]] == 1} {
        foreach output [signal_pins $inst OUTPUT] {
          if {[$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# The clock port behind a register, through buffers, inverters and clock gates.
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set hops 0} {$hops < 64 && $net ne "NULL"} {incr hops} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[$driver findITerm CLK] ne "NULL"} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[llength [signal_pins $driver INPUT]] == 1} {
      set net [[lindex [signal_pins $driver INPUT] 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set on_chain [dict create]
set lengths [dict create]
foreach ports $level::scan_chains {
  lassign $ports scan_in scan_out
  set bterm [$block findBTerm $scan_in]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    verdict 0 "chain $scan_in" "no such port or net"
    continue
  }
  set net [$bterm getNet]
  set count 0
  set clocks {}
  set fault ""
  while {$fault eq ""} {
    set links [next_links $net]
    set flops [lsearch -all -inline -index 0 $links flop]
    set outs [lsearch -all -inline -index 0 $links port]
    if {[llength $flops] == 0} {
      if {[list port $scan_out] in $outs} {
        break
      }
      set fault "ends after $count flops without reaching $scan_out"
    } elseif {[llength $flops] > 1} {
      set fault "forks after $count flops"
    } else {
      set inst [lindex $flops 0 1]
      set name [$inst getName]
      if {[dict exists $on_chain $name]} {
        set fault "$name is on the chain of [dict get $on_chain $name] too"
      }
      dict set on_chain $name $scan_in
      lappend clocks [clock_source $inst]
      incr count
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set fault "$name has no QN net"
      }
    }
  }
  set clocks [lsort -unique $clocks]
  if {$fault eq "" && [llength $clocks] != 1} {
    set fault "mixes clocks {$clocks}"
  }
  if {$fault eq "" && $count > $level::scan_chain_limit} {
    set fault "$count flops, over $level::scan_chain_limit"
  }
  if {$fault eq ""} {
    dict set lengths $scan_in [list $count [lindex $clocks 0]]
  }
  verdict [expr {$fault eq ""}] "chain $scan_in" \
    [expr {$fault eq "" ? "$count flops to $scan_out on [lindex $clocks 0]" : $fault}]
}

# Chains of one clock are balanced to within 2% of their mean length.
set by_clock [dict create]
dict for {chain item} $lengths {
  dict lappend by_clock [lindex $item 1] [lindex $item 0]
}
dict for {clock counts} $by_clock {
  set low [tcl::mathfunc::min {*}$counts]
  set high [tcl::mathfunc::max {*}$counts]
  set mean [expr {double([tcl::mathop::+ {*}$counts]) / [llength $counts]}]
  verdict [expr {$high - $low <= max(2, 0.02 * $mean)}] "balance $clock" "chains of {$counts} flops"
}

set off {}
set exempt_on {}
set exempt_count 0
foreach inst [$block getInsts] {
  if {![is_register $inst]} {
    continue
  }
  set name [$inst getName]
  set exempt 0
  foreach pattern $level::scan_exempt {
    if {[string match $pattern $name]} {
      set exempt 1
    }
  }
  if {$exempt} {
    incr exempt_count
    if {[dict exists $on_chain $name] || [$inst findITerm SI] ne "NULL"} {
      lappend exempt_on $name
    }
  } elseif {![dict exists $on_chain $name]} {
    lappend off $name
  }
}
verdict [expr {[llength $off] == 0 && [llength $exempt_on] == 0}] scan-coverage \
  "[dict size $on_chain] flops on chains, $exempt_count listed non-scan flops, [llength $off] others off the chains [lrange $off 0 3], [llength $exempt_on] listed ones made scan [lrange $exempt_on 0 3]"

# ROUTING LAYERS
set limits_file [file join $root signoff $level.limits.toml]
set handle [open $limits_file]
set limits [read $handle]
close $handle
set top_limit ""
set supply_limit ""
regexp {\[routing\][^\[]*top_layer\s*=\s*"([^"]+)"} $limits -> top_limit
regexp {\[routing\][^\[]*top_supply_layer\s*=\s*"([^"]+)"} $limits -> supply_limit
set tech [ord::get_db_tech]
proc layer_number {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}
lassign $level::signal_layers low_layer high_layer
verdict [expr {$high_layer eq $top_limit && $supply_limit ne ""}] routing-settings \
  "signal layers $low_layer to $high_layer, the limits allow signals to '$top_limit' and supplies to '$supply_limit'"

set over {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_limit : $top_limit}]
      if {$limit eq "" || [layer_number $layer] > [layer_number $limit]} {
        lappend over "pin [$bterm getName] on $layer"
      }
    }
  }
}
foreach net [$block getNets] {
  set limit [expr {[$net isSpecial] ? $supply_limit : $top_limit}]
  if {$limit eq ""} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > [layer_number $limit]} {
        lappend over "[$net getName] on [$layer getName]"
        break
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > [layer_number $limit]} {
        lappend over "[$net getName] on [$layer getName]"
        break
      }
    }
  }
}
verdict [expr {[llength $over] == 0}] routing-layers \
  "[llength $over] pins or wires above the level's layers [lrange [lsort -unique $over] 0 4]"

puts "floorplan check of $level at $stage: $failures failed"
if {$failures} {
  exit 1
}
