# Clock tree: a scripted clk trunk from pin 16, then the tree builder from its tap
source flow/setup.tcl
source flow/settings/placement.tcl
source flow/settings/clock_tree.tcl
load_stage $build/3_2_place.odb
read_sdc $sdc_func
set_wire_layers
set_dont_use $dont_use
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# The trunk runs east through the channel below the SRAM column, then north
# to the centre of the logic region east of the column. Its buffers are
# placed here, one every trunk_spacing along that path.
set block [ord::get_db_block]
set core [$block getCoreArea]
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

set master [[ord::get_db] findMaster $trunk_buffer]
set source $pad_net
set index 0
foreach point $points {
  set buffer [odb::dbInst_create $block $master clk_trunk_$index]
  $buffer setLocation {*}$point
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $source
  set source [odb::dbNet_create $block clk_trunk_$index]
  [$buffer findITerm X] connect $source
  incr index
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $source
}
global_connect
detailed_placement
puts "clk trunk: $index buffers to ([ord::dbu_to_microns $centre_x], [ord::dbu_to_microns $centre_y]), tap net [$source getName]"

# Behind every gate and test mux the clock continues on a net of its own,
# which the builder only buffers if it is listed.
set clock_roots [list $source]
foreach port {adc_clk spi_sclk} {
  lappend clock_roots [[[$block findInst u_pad_$port] findITerm p2c] getNet]
}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {$cell eq "sg13g2_slgcp_1"} {
    lappend clock_roots [[$inst findITerm GCLK] getNet]
  } elseif {[string match *clock_mux* [$inst getName]]} {
    lappend clock_roots [[$inst findITerm X] getNet]
  }
}
# The tree builder splits its list at spaces and looks the names up in the
# database, escapes included, so the list goes in as one plain string.
set clock_nets [join [lmap net $clock_roots {$net getName}] " "]

clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -clk_nets $clock_nets -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# Hold is repaired at the fast corner once the tree is real.
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -skip_last_gasp
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_cell_count clock_tree
report_stage_timing 4_clock_tree
save_stage 4_clock_tree
