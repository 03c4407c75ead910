source [file join [file dirname [info script]] .. lib flow.tcl]
source [file join $flow::root flow lib clock.tcl]
source [file join $flow::level_dir setup.tcl]
source [file join $flow::level_dir corners.tcl]

# DATABASE AND CONSTRAINTS
level::read_corners
flow::load_stage place
flow::drop_regions
flow::read_constraints $level::sdc
flow::set_wire_values
set_dont_use [flow::kit_dont_use]

# The clock nets are estimated on M6, where the trunk and the H-tree run. The branches below
# the leaves are short, so the layer they end up on changes little.
set_wire_rc -clock -layer M6
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]

proc sta_pin {iterm} {
  return [get_pins -of_objects [get_cells [[$iterm getInst] getName]] \
            -filter "lib_pin_name == [[$iterm getMTerm] getName]"]
}

# PORT BUFFERS
# Every input that switches gets a buffer of its own at its pin, and so does every output that
# a register drives. The clocks are buffered by their trees, the scan enable by its own root,
# and the DAC pins are driven by the tiles' output buffers through abutting pins.
set port_buffers 0
set port_buffer_cells {}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  set net [$bterm getNet]
  if {$port in {tx_clk ring_clk scan_en} || [string match dac_code* $port] || $net eq "NULL"
      || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set x [expr {min(max($x, $core_left + 1.0), double([$core xMax]) / $dbu - 1.0)}]
  set y [expr {min(max($y, double([$core yMin]) / $dbu + 0.3), double([$core yMax]) / $dbu - 0.3)}]
  lappend port_buffer_cells [insert_buffer -net [get_nets [$net getName]] -buffer_cell $level::port_buffer \
                               -location [list $x $y] -buffer_name port_buffer -net_name port_net]
  incr port_buffers
}
flow::connect_supplies
foreach buffer $port_buffer_cells {
  set_dont_touch [get_cells [$buffer getName]]
}

# Each DAC port is driven by its own buffer in the strip, straight below the tile pin, and a
# repair buffer on either side would add its delay to one pin of the serializer's sampled
# group. Those nets and buffers stay as they are, and a hold miss on them shows in the reports.
set dac_buffers [get_cells -of_objects [get_nets -of_objects [get_ports dac_code*]] -filter "ref_name == $level::dac_buffer"]
set_dont_touch $dac_buffers
set_dont_touch [get_nets -of_objects [get_pins -of_objects $dac_buffers]]
puts "DAC strip: [llength $dac_buffers] port buffers and their nets kept as placed"
puts "port buffers: $port_buffers ports get a buffer at their pin"

# TX_CLK SINKS
# The tiles, the band's registers and the clock gates are cut into the eight lanes by x, but
# the engine's all hang on lane 3's leaf, so that both register files and the registers that
# write them share their clock down to the branches. Split at the center, the second file's
# write data left lane 3's branch and met its clock on lane 4's, and missed hold by 12.5 ps
# at FF (run r31).
# The SRAMs' clock pins leave the tree while it is built and are hung on the register tree next to
# them afterwards, because the tree builder puts macros on a branch of their own that clocks
# them far ahead of their registers.
set tiles [flow::numbered_insts $level::tile_pattern]
set tile_master [[lindex $tiles 0] getMaster]
set tile_width [expr {double([$tile_master getWidth]) / $dbu}]
set tile_pitch [expr {(double([lindex [[lindex $tiles 1] getLocation] 0]) - [lindex [[lindex $tiles 0] getLocation] 0]) / $dbu}]
set tile_top [expr {double([[[lindex $tiles 0] getBBox] yMax]) / $dbu}]
# The trunk and the H-tree stand in the lowest rows of the channel. Their wires then run in
# the strip of tile halo below, which has no rows and so none of the grid's via stacks, which
# block M2 to M6 at every M7 strap in the rows.
set tree_y [expr {$tile_top + [lindex $level::tile_halo 3] + $flow::row_height / 2}]

set clock_net [[$block findBTerm tx_clk] getNet]
set lane_pins [dict create]
set sram_pins {}
set tile_x {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master getName] in $level::macro_lefs} {
    lappend sram_pins $iterm
    continue
  }
  set x [flow::iterm_x $iterm]
  if {$master eq $tile_master} {
    regexp $level::tile_pattern [flow::plain_name $inst] -> lane
    dict set tile_pins $lane $iterm
  } elseif {[flow::matches_any [flow::plain_name $inst] [concat $level::engine_patterns $level::engine_spare_patterns]]} {
    set lane [expr {[llength $tiles] / 2 - 1}]
  } else {
    set lane [expr {int(floor(($x - $core_left + $level::tile_channel / 2) / $tile_pitch))}]
    set lane [expr {min(max($lane, 0), [llength $tiles] - 1)}]
  }
  dict lappend lane_pins $lane [sta_pin $iterm]
}
foreach iterm $sram_pins {
  $iterm disconnect
}
puts "tx_clk sinks: [llength [$clock_net getITerms]] without [llength $sram_pins] SRAM clock pins"

# LEAVES
# One leaf buffer a lane, in the channel straight over the tile's clock pin. The tile pin and
# the lane's band registers hang on it, and the tree builder balances the band's branches to the
# tile's own insertion, which its timing view gives as the clock tree path behind the pin.
set tree_buffers {}
set nodes {}
for {set lane 0} {$lane < [llength $tiles]} {incr lane} {
  set x [flow::iterm_x [dict get $tile_pins $lane]]
  set leaf [insert_buffer -load_pins [dict get $lane_pins $lane] -buffer_cell $level::clock_buffer \
              -location [list $x $tree_y] -buffer_name tx_clk_leaf$lane -net_name tx_clk_leaf$lane]
  lappend tree_buffers $leaf
  lappend nodes [list $x [list [$leaf findITerm A]]]
}
set leaf_nets {}
foreach buffer $tree_buffers {
  lappend leaf_nets [[[lindex [flow::signal_iterms $buffer OUTPUT] 0] getNet] getName]
}

# Above the leaves the tree is built of inverters, which take about half the delay of a buffer
# of the same drive on these runs. Every path has the same number of them, and the root at the
# pin makes it even.
proc tree_stage {loads master x y name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set input_net [[lindex $loads 0] getNet]
  set stage [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  # A net may not share its cell's name, because instances and nets share one scope in the
  # netlist written from the database.
  set output_net [odb::dbNet_create $block ${name}_out]
  $output_net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output_net
  }
  [$stage findITerm A] connect $input_net
  [$stage findITerm Y] connect $output_net
  $stage setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $stage setPlacementStatus PLACED
  lappend ::tree_buffers $stage
  return [$stage findITerm A]
}

# A branch from a node to its loads gets a repeater at most every clock_segment microns, each
# placed back from the loads toward the node. Every branch of one level has the same length,
# so every lane sees the same wire and stage depth.
proc tree_branch {loads from_x to_x y name} {
  set length [expr {abs($to_x - $from_x)}]
  set segments [expr {max(1, int(ceil($length / $level::clock_segment)))}]
  for {set step 1} {$step < $segments} {incr step} {
    set x [expr {$to_x + ($from_x - $to_x) * $step / double($segments)}]
    set loads [list [tree_stage $loads $level::trunk_cell $x $y ${name}_repeater$step]]
    incr ::path_stages
  }
  return $loads
}

# H-TREE
# Each level joins neighbouring pairs at their midpoint: eighths, quarters, then the middle.
set path_stages 0
set level_index 0
while {[llength $nodes] > 1} {
  incr level_index
  set joined {}
  set counted $path_stages
  foreach {west east} $nodes {
    lassign $west west_x west_loads
    lassign $east east_x east_loads
    set x [expr {($west_x + $east_x) / 2}]
    set name tx_clk_h${level_index}_[llength $joined]
    set ::path_stages $counted
    set loads [concat [tree_branch $west_loads $x $west_x $tree_y ${name}_west] \
                 [tree_branch $east_loads $x $east_x $tree_y ${name}_east]]
    set path_stages [expr {$counted + ($path_stages - $counted) / 2 + 1}]
    lappend joined [list $x [list [tree_stage $loads $level::trunk_cell $x $tree_y $name]]]
  }
  set nodes $joined
}

# TRUNK
# From the pin at the southwest corner north over the west tile to the channel and east to
# the middle, with the root beside the pin. The trunk runs above the H-tree, because its
# repeaters fall at the same x as the H-tree's nodes and would otherwise be legalized out of
# the channel.
lassign [lindex $nodes 0] middle_x middle_loads
set pin_box [[lindex [[$block findBTerm tx_clk] getBPins] 0] getBBox]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
set trunk_y [expr {$tree_y + $level::trunk_offset}]
set trunk_loads [tree_branch $middle_loads [expr {$core_left + 1.0}] $middle_x $trunk_y tx_clk_trunk]
set root_cell [expr {$path_stages % 2 ? $level::trunk_cell : $level::clock_buffer}]
tree_stage $trunk_loads $root_cell [expr {$core_left + 1.0}] $pin_y tx_clk_root
puts "tx_clk trunk and H-tree: [llength $tree_buffers] cells, [expr {$path_stages + 1}] from the pin to each leaf, root $root_cell, leaves at y $tree_y"
flow::connect_supplies
detailed_placement

# The nets between the hand-built stages keep to M6 and M7 at 0.16 um, the narrowest width
# above the default in those layers' width table, and twice the default spacing. The leaves'
# nets are left to the tree builder.
create_ndr -name clock_trunk -width [list $level::trunk_layers $level::trunk_width] \
  -spacing [list $level::trunk_layers $level::trunk_spacing]
set trunk_nets [list [[$block findBTerm tx_clk] getNet]]
foreach buffer $tree_buffers {
  set net [[lindex [flow::signal_iterms $buffer OUTPUT] 0] getNet]
  if {[$net getName] ni $leaf_nets} {
    lappend trunk_nets $net
  }
}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
set_net_routing -layers [string map {: -} $level::trunk_layers] [get_nets [lmap net $trunk_nets {$net getName}]]
foreach buffer $tree_buffers {
  set_dont_touch [get_cells [$buffer getName]]
}

# BRANCHES BEHIND THE CLOCK GATES
# The nets behind the clock gates get their trees first. The leaves' trees are built after
# them, so that each gate is clocked early by the delay of its own branch and its registers
# land with the others.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
flow::hook clock_tree
set tree_options [flow::tool_options clock_tree_synthesis [dict create max_skew $level::clock_max_skew]]
clock_tree_synthesis -root_buf [lindex $level::clock_buffers 0] -buf_list $level::clock_buffers \
  -clk_nets [get_nets $gated_nets] {*}$tree_options
flow::connect_supplies

# BRANCHES BELOW THE LEAVES
set tree_nets $leaf_nets
lappend tree_nets [[[$block findBTerm ring_clk] getNet] getName]
clock_tree_synthesis -root_buf [lindex $level::clock_buffers 0] -buf_list $level::clock_buffers \
  -clk_nets [get_nets $tree_nets] {*}$tree_options
flow::connect_supplies

# SRAM CLOCK PINS
# Each SRAM's clock pins take a buffer of their own beside the macro, because a pin loads
# 25 fF. A pattern SRAM's buffer hangs on its lane's leaf net, about 100 ps ahead of the
# lane's registers: its read data comes 196 ps after its clock at the earliest, so no hold is
# lost there, and its inputs, which against its 50 ps hold time took two or three hold buffers
# a bit when clocked with its registers, take none. The register file's read address leaves
# the engine's A1 registers with the least setup slack of the band, so its buffer hangs one
# level above the nearest leaf buffer of the engine's registers and runs in parallel with it.
# The builder names every net of a branch after the net that it was built on, which tells the
# ungated tx_clk branches from the gated ones and from ring_clk.
set register_nets {}
foreach inst [$block getInsts] {
  if {[flow::is_register $inst]} {
    set net [[$inst findITerm CLK] getNet]
    set driver [flow::net_driver $net]
    if {$driver ne "" && [string match *tx_clk_leaf* [$net getName]]} {
      dict set register_nets [$net getName] [$driver getInst]
    }
  }
}
set sram_insts [lsort -unique [lmap iterm $sram_pins {$iterm getInst}]]
foreach sram $sram_insts {
  set pins [lmap iterm $sram_pins {expr {[$iterm getInst] eq $sram ? $iterm : [continue]}}]
  set x [flow::iterm_x [lindex $pins 0]]
  set box [[lindex $pins 0] getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set best ""
  set best_distance 0
  dict for {name driver} $register_nets {
    lassign [flow::inst_center $driver] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  set parent [[lindex [flow::signal_iterms $best INPUT] 0] getNet]
  if {[regexp $level::pattern_sram_pattern [flow::plain_name $sram] -> lane]} {
    set parent [$block findNet [lindex $leaf_nets $lane]]
  }
  foreach iterm $pins {
    $iterm connect $parent
  }
  # The buffer stands back from the SRAM's halo, toward its logic, because the row ends at
  # the halo are fed from one side only and a clock buffer there dropped 3.4% of the supply.
  lassign [flow::inst_center $sram] sram_x sram_y
  set x [expr {$x > $sram_x ? $x + $level::sram_clock_setback : $x - $level::sram_clock_setback}]
  set buffer [insert_buffer -load_pins [lmap iterm $pins {sta_pin $iterm}] \
                -buffer_cell [lindex $level::clock_buffers 0] -location [list $x $y] \
                -buffer_name sram_clock -net_name sram_clock]
  puts "SRAM clock [flow::plain_name $sram] on [$parent getName]"
}
flow::connect_supplies
detailed_placement

# PROPAGATED CLOCKS AND PORT BUDGETS
set ::clock_tree_built 1
flow::read_constraints $level::sdc
estimate_parasitics -placement
set tx_clock_pins {}
foreach pin [all_registers -clock [get_clocks tx_clk] -clock_pins] {
  if {[get_property $pin lib_pin_name] eq "CLK"} {
    lappend tx_clock_pins $pin
  }
}
set tree_figures [flow::arrival_stats $tx_clock_pins rise]
set tile_clock_pins {}
foreach tile $tiles {
  lappend tile_clock_pins [get_pins -of_objects [get_cells [$tile getName]] -filter "lib_pin_name == tx_clk"]
}
set tile_figures [flow::arrival_stats $tile_clock_pins rise]
puts [format "clock tree: registers %.1f to %.1f ps, mean %.1f; tile clock pins %.1f to %.1f ps" \
        [dict get $tree_figures min] [dict get $tree_figures max] [dict get $tree_figures mean] \
        [dict get $tile_figures min] [dict get $tile_figures max]]

# REPAIR
# Setup at SS and hold at every corner in one session, with margins kept for routing.
detailed_placement
estimate_parasitics -placement
flow::hook repair
repair_design
repair_timing -setup -setup_margin $level::setup_margin
unset_dont_use $level::delay_cells

# The tx_clk inputs get a hold margin of their own: sign-off's extraction put the band's
# input registers about 30 ps later against the mean arrival than the flow's did, and the
# lane-data inputs missed hold at FF by 34 ps (run r26).
lassign [level::reference_ports tx_clk] tx_inputs
set tx_outside [at_mean_arrival tx_clk]
set_input_delay {*}$tx_outside -min [expr {-$level::input_hold_margin}] $tx_inputs
repair_timing -hold -hold_margin $level::hold_margin \
  {*}[flow::tool_options repair_timing $level::hold_options]
flow::read_constraints $level::sdc
set_dont_use $level::delay_cells
detailed_placement
flow::connect_supplies
check_placement -verbose

# TIMING
estimate_parasitics -placement
flow::check_constrained
flow::report_worst_paths 20
flow::hook report
flow::save_stage
set spare_drift [flow::check_spares [flow::stage_file place spares.tsv] $level::spare_clusters]

# FIGURES
set tree_figures [flow::arrival_stats $tx_clock_pins rise]
set tile_figures [flow::arrival_stats $tile_clock_pins rise]
set figures [flow::corner_figures {slow typical fast}]
dict set figures register_clock_ps [format "%.1f to %.1f, mean %.1f" [dict get $tree_figures min] \
                                      [dict get $tree_figures max] [dict get $tree_figures mean]]
dict set figures tile_clock_pin_ps [format "%.1f to %.1f" [dict get $tile_figures min] [dict get $tile_figures max]]
dict set figures tree_buffers [llength $tree_buffers]
dict set figures port_buffers $port_buffers
set figures [dict merge $figures [flow::spare_clock_figures $level::spare_clusters]]
set figures [dict merge $figures [flow::cell_figures 1]]
dict set figures spare_drift_um [format %.2f $spare_drift]
flow::write_figures $figures
