source [file join [file dirname [info script]] .. lib flow.tcl]
source [file join $flow::level_dir setup.tcl]

# DATABASE AND CONSTRAINTS
set macro_lefs [list [file join $level::tile_views $level::tile.lef]]
set macro_libs [list [file join $level::tile_views ${level::tile}_slow.lib]]
foreach macro $level::macro_lefs {
  lappend macro_lefs [level::macro_lef $macro]
  lappend macro_libs [flow::macro_lib $macro]
}
flow::read_kit macro_lefs $macro_lefs macro_libs $macro_libs
flow::load_stage floorplan
flow::read_constraints $level::sdc
flow::set_wire_values
set_dont_use [flow::kit_dont_use]

# GLOBAL PLACEMENT
flow::hook global_placement
global_placement -timing_driven -density $level::place_density

# SCAN CHAINS
# The flops of each clock are cut into that clock's chains by location. A chain never ends
# on the first stage of a synchronizer, so its last flop is swapped with the one before.
set block [ord::get_db_block]
set domains [dict create]
foreach clock [lsort -unique $level::scan_chain_clocks] {
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
      lappend flops $inst
    }
  }
  set count [llength [lsearch -all -exact $level::scan_chain_clocks $clock]]
  dict set domains $clock [flow::order_chains $flops $count $level::scan_band]
}
set taken [dict create]
foreach ports $level::scan_chains clock $level::scan_chain_clocks {
  set chains [dict get $domains $clock]
  set index [expr {[dict exists $taken $clock] ? [dict get $taken $clock] : 0}]
  dict set taken $clock [expr {$index + 1}]
  set chain [lindex $chains $index]
  set last [expr {[llength $chain] - 1}]
  while {$last > 0 && [flow::matches_any [[lindex $chain $last] getName] $level::scan_not_last]} {
    incr last -1
  }
  if {$last < [llength $chain] - 1} {
    set moved [lindex $chain end]
    set chain [lreplace $chain end end [lindex $chain $last]]
    set chain [lreplace $chain $last $last $moved]
  }
  lassign $ports scan_in scan_out
  flow::stitch_chain $chain $scan_in $scan_out $level::scan_out_buffer
  puts "scan chain $scan_in to $scan_out on $clock: [llength $chain] flops"
}
flow::connect_supplies

# SCAN ENABLE TREE
set enable_net [[$block findBTerm $level::scan_enable] getNet]
insert_buffer -net [get_nets [$enable_net getName]] -buffer_cell BUFx4_ASAP7_75t_R \
  -buffer_name scan_enable_root -net_name scan_enable_tree
flow::connect_supplies

# SPARE CELLS
# The spares come after the chains, so that none of their flops is stitched, and before
# repair, so that the legalizer fits them in with the rest.
flow::add_spare_pool $level::spare_clusters

# REVISION TIE PAIRS
flow::add_revision_pairs $level::revision_pattern $level::revision_bits
flow::connect_supplies

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
flow::hook repair
repair_design
flow::connect_supplies
flow::join_regions
detailed_placement
check_placement -verbose
flow::check_macros $level::placement_grid {R0 MY}
set spare_reach [flow::write_spare_table [flow::stage_file place spares.tsv]]

# SCAN ENABLE TREE KEPT
# Both modes hold scan_en constant, so the timer gives the tree's nets no slew, and a later
# setup repair merged two of its branches unseen: in the first layout of revision 2.3 one BUFx2
# drove 41 enable pins, 0.35 ns at SS in sign-off against 0.32 ns (run r71). The tree is kept
# as repaired here.
set frontier [list [[$block findBTerm $level::scan_enable] getNet]]
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SE" && ![flow::is_register $inst]
          && [llength [flow::signal_iterms $inst INPUT]] == 1} {
        $inst setDoNotTouch 1
        foreach output [flow::signal_iterms $inst OUTPUT] {
          lappend next [$output getNet]
        }
      }
    }
  }
  set frontier $next
}

# TIMING
estimate_parasitics -placement
flow::check_constrained
flow::report_worst_paths 20
flow::hook report
foreach net {VDD VSS} {
  check_power_grid -net $net
}

flow::save_stage -verilog
lassign [flow::cell_area] cells area
set figures [flow::timing_figures]
dict set figures cells $cells
dict set figures cell_area_um2 [format %.1f $area]
dict set figures utilization_pct [format %.2f [flow::utilization]]
lassign [flow::enable_tree $level::scan_enable] buffers levels largest
dict set figures scan_enable_tree "$buffers buffers, $levels levels, fanout $largest"
set figures [dict merge $figures [flow::spare_figures]]
dict set figures spare_reach_um [format %.2f $spare_reach]
dict set figures spare_distance_um [format %.1f [flow::spare_distance]]
flow::write_figures $figures
