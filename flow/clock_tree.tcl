# Clock trees: a scripted clk trunk from pin 16, the tree builder from its tap,
# leaf balancing, then setup and hold repair
source flow/setup.tcl
source flow/settings/placement.tcl
source flow/settings/clock_tree.tcl
load_stage $build/3_2_place.odb
read_sdc $sdc_func
set_wire_layers
set_dont_use $dont_use
set_routing_layers -signal $min_signal_layer-$max_signal_layer

set block [ord::get_db_block]
set core [$block getCoreArea]

# trunk path
# The trunk runs east through the channel below the SRAM column, then north
# to the centre of the logic region east of the column.
set column_right 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set column_right [expr {max($column_right, [[$inst getBBox] xMax])}]
  }
}
set pad_net [[[$block findInst u_pad_clk] findITerm p2c] getNet]
set loads [lmap iterm [$pad_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]

set trunk_y [expr {[$core yMin] + [ord::microns_to_dbu $trunk_channel_height]}]
set centre_x [expr {($column_right + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set spacing [ord::microns_to_dbu $trunk_spacing]
set points {}
for {set x [expr {[$core xMin] + $spacing / 2}]} {$x < $centre_x} {incr x $spacing} {
  lappend points [list $x $trunk_y]
}
for {set y $trunk_y} {$y < $centre_y} {incr y $spacing} {
  lappend points [list $centre_x $y]
}
lappend points [list $centre_x $centre_y]

# trunk buffers
set master [[ord::get_db] findMaster $trunk_buffer]
set source $pad_net
set index 0
foreach point $points {
  set buffer [odb::dbInst_create $block $master clk_trunk_$index]
  $buffer setLocation {*}$point
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $source
  set source [odb::dbNet_create $block clk_trunk_net_$index]
  $source setSigType CLOCK
  [$buffer findITerm X] connect $source
  incr index
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $source
}
set tap_net $source
set tap_net_name [$tap_net getName]
puts "clk trunk: $index buffers to ([ord::dbu_to_microns $centre_x], [ord::dbu_to_microns $centre_y]), tap net [$tap_net getName]"

global_connect
detailed_placement

# tree roots
# Behind every clock gate the clock continues on a net of its own, which the
# builder only buffers if it is listed. The test muxes drive at most eight
# flops each and stay unbuffered, so they add only their own delay in shift.
set clock_roots [list $tap_net]
foreach port {adc_clk spi_sclk} {
  lappend clock_roots [[[$block findInst u_pad_$port] findITerm p2c] getNet]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend clock_roots [[$inst findITerm GCLK] getNet]
  }
}
# The tree builder splits its list at spaces and looks the names up in the
# database, escapes included, so the list goes in as one plain string.
set clock_nets [join [lmap net $clock_roots {$net getName}] " "]

clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -clk_nets $clock_nets -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance -apply_ndr none -dont_use_dummy_load
save_stage 4_1_tree

# root buffers beside their gates
# The builder places a gated tree's root buffer among its sinks, and once put
# it 270 um from its gate, across an SRAM, where the gate's output slewed at
# 1.1 ns and the 256 SRAM output flops came 1 ns late. The gate drives only
# that buffer, so the buffer goes next to the gate's legal place and drives
# the long net itself.
detailed_placement
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    [$iterm getInst] setLocation {*}[$inst getLocation]
    incr moved
  }
}
detailed_placement
set farthest 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  lassign [$inst getLocation] gate_x gate_y
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    set farthest [expr {max($farthest, abs($x - $gate_x) + abs($y - $gate_y))}]
  }
}
puts [format "clock tree: %d root buffers placed beside their gates, the farthest %.1f um away" \
  $moved [ord::dbu_to_microns $farthest]]

set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
detailed_placement
estimate_parasitics -placement

source flow/clock_size.tcl
size_clock_buffers $clock_buffer_sizes $clock_leaf_slew $clock_upper_slew $clock_upper_delay
detailed_placement
estimate_parasitics -placement

# Each test mux drives its leaf cluster directly, and the longer leaves broke
# the clock pin slew limit, so every mux gets a clock buffer behind it.
set index 0
foreach inst [$block getInsts] {
  if {![string match *clock_mux* [$inst getName]]} continue
  set net [[$inst findITerm X] getNet]
  insert_buffer -buffer_cell $clock_mux_buffer -net [$net getName] \
    -buffer_name clk_mux_buffer_$index -net_name clk_mux_net_$index
  incr index
}
puts "clock tree: $index test mux outputs buffered"
detailed_placement
estimate_parasitics -placement

# The fanout guard runs ahead of the balancing step too, so that the
# balancing sees the buffers of any net it splits. In run 027 it split three
# gated roots after balancing and the clk skew rose to 0.754 ns.
source flow/clock_fanout.tcl
repair_clock_fanout $clock_fanout_limit
detailed_placement
estimate_parasitics -placement

source flow/clock_balance.tcl

# Port budgets follow the built tree, so the constraints are read again now
# that its latencies are real.
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew > $build/reports/4_clock_tree.skew.rpt
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp \
  -sequence $setup_repair_moves
detailed_placement
estimate_parasitics -placement

# Hold is repaired at the fast corner with a margin, the SRAM inputs included.
repair_timing -hold -hold_margin $hold_margin -skip_last_gasp
detailed_placement

# The builder once left a root buffer driving 16 loads, and no later stage
# buffers clock nets, so every clock net over the limit is split here.
repair_clock_fanout $clock_fanout_limit
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_latency > $build/reports/4_clock_tree.latency.rpt
report_cell_count clock_tree
report_stage_timing 4_clock_tree
save_stage 4_clock_tree
