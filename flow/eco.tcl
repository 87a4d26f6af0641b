# ECO on the routed database: last setup and hold misses in both modes and
# the antenna rules, then a new detailed route
source flow/setup.tcl
source flow/settings/placement.tcl
source flow/settings/routing.tcl
source flow/settings/eco.tcl
load_stage $build/5_2_route.odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_routing_layers -signal $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The extracted parasitics are read once for each corner. A single read in
# a two-corner session showed setup 2.5 ns better than either corner alone.
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $build/5_3_eco_before.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_3_eco_before.spef
}
report_stage_timing 5_3_eco_before

# The router refused to read back the old wires: short off-grid jogs at the
# SRAM and pad pins (DRT-1010), then pins without access next to the edits
# (DRT-1231). Every signal wire therefore goes, and the whole design is
# routed again along its kept guides.
proc remove_signal_wires {} {
  set removed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr removed
    }
  }
  puts "eco: wires of $removed nets removed"
}

remove_fillers
global_route -start_incremental

# Each test mux drives its leaf cluster directly, and the longer leaves broke
# the clock pin slew limit, so every mux gets a clock buffer behind it.
set block [ord::get_db_block]
set index 0
foreach inst [$block getInsts] {
  if {![string match *clock_mux* [$inst getName]]} continue
  set net [[$inst findITerm X] getNet]
  insert_buffer -buffer_cell $eco_mux_buffer -net [$net getName] \
    -buffer_name clk_mux_buffer_$index -net_name clk_mux_net_$index
  incr index
}
puts "eco: $index test mux outputs buffered"

# functional mode: slew, capacitance and fanout, then setup
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp \
  -sequence $eco_setup_moves

# Shift mode on top of the functional constraints: its clock, case analysis
# and port delays replace the functional ones, which adds the hold checks of
# the capture flops against their pads at the shift clock.
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin $eco_hold_margin -skip_last_gasp

detailed_placement
global_route -end_incremental

repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_margin
remove_signal_wires
filler_placement $fill_cells
check_placement -verbose
global_connect

detailed_route -droute_end_iter $route_iterations -output_drc $build/reports/5_3_eco_drc.rpt -verbose 1
check_antennas -report_file $build/reports/5_3_antenna.rpt

save_stage 5_3_eco
