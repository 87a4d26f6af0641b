# Global route on the built tree, antenna repair, timing on its parasitics
source flow/setup.tcl
# The tree's settings come first, so that the placement margins replace theirs.
source flow/settings/clock_tree.tcl
source flow/settings/placement.tcl
source flow/settings/routing.tcl
load_stage $build/4_clock_tree.odb

# clock fanout guard
source flow/clock_fanout.tcl
check_clock_fanout $clock_fanout_limit

set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
set_wire_layers
set_dont_use $dont_use
set_routing_layers -signal $min_signal_layer-$max_signal_layer

foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Metal5 over the SRAMs keeps its stock capacity. The SRAMs block Metal1 to
# Metal4, so the west pads' nets and the channel clocks can only cross the
# column there, and a region adjustment on it left pair 1 overflowing.

file mkdir $build/reports
global_route -congestion_iterations 50 -allow_congestion -verbose \
  -congestion_report_file $build/reports/5_1_congestion.rpt

# Setup and hold on the global routes. Weak drivers of long nets in the SRAM
# pair channels read 1.3 ns worse here than at the tree.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_stage_timing 5_1_global_route_before

# The repair runs on these routes without the router's incremental mode, and
# the design is routed again afterwards. Incremental rerouting of each new
# repeater took over 40 minutes in repair_design with the added clock gates
# (run 025), and failed with GRT-0228 after a buffer removal (run 023).
set_max_transition $max_data_transition [current_design]
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp \
  -sequence $route_repair_moves
repair_timing -hold -hold_margin $hold_margin -skip_last_gasp
detailed_placement

# SRAM pin diodes, before the nets are routed again
source flow/sram_diodes.tcl
legalize_sram_diodes [insert_sram_diodes $antenna_diode $sram_diode_reach $sram_diode_fanout_limit]

global_route -congestion_iterations 50 -allow_congestion -verbose \
  -congestion_report_file $build/reports/5_1_congestion_repair.rpt
estimate_parasitics -global_routing

# Antenna repair is left to the routed database. Here, with the channel
# mouths still slightly over capacity, each of its incremental reroutes ran
# the overflow iterations again and one round took over ten minutes.

# Plain fill cells only: decap cells break the Metal1 spacing rule.
detailed_placement
filler_placement $fill_cells
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_stage_timing 5_1_global_route
save_stage 5_1_global_route
