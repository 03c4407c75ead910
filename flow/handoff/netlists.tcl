source [file join [file dirname [info script]] .. lib platform.tcl]
set level $::env(HANDOFF_LEVEL)
set patterns $::env(HANDOFF_PHYSICAL_CELLS)

# FINAL LAYOUT
flow::read_lefs $::env(HANDOFF_LEFS)
read_def $::env(HANDOFF_DEF)
set block [ord::get_db_block]
set total [llength [$block getInsts]]

# PHYSICAL NETLIST
# Every instance, fill and taps included, with the supply pins as the DEF's special nets
# connect them.
write_verilog -include_pwr_gnd $::env(HANDOFF_PG_NETLIST)

# LOGICAL NETLIST
set removed [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  foreach pattern $patterns {
    if {[string match $pattern $master]} {
      dict incr removed $master
      odb::dbInst_destroy $inst
      break
    }
  }
}

# A filler or tap master outside the patterns would stay in the logical netlist as a cell
# without a timing view, so the step stops on one.
set strays {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    lappend strays "[$inst getName] ([$master getName])"
  }
}
if {[llength $strays]} {
  puts "netlists of $level: [llength $strays] physical-only instances match no pattern of '$patterns', such as [lrange $strays 0 4]"
  exit 1
}

write_verilog $::env(HANDOFF_NETLIST)

# COUNTS
set physical [tcl::mathop::+ 0 {*}[dict values $removed]]
foreach master [lsort [dict keys $removed]] {
  puts [format "netlists of %s: removed %7d %s" $level [dict get $removed $master] $master]
}
puts "netlists of $level: $total instances in [file tail $::env(HANDOFF_PG_NETLIST)],\
  [expr {$total - $physical}] in [file tail $::env(HANDOFF_NETLIST)], $physical physical-only removed"
