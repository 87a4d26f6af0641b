# Repair and detailed placement
source flow/setup.tcl
source flow/settings/placement.tcl
load_stage $build/3_1_global_place.odb
read_sdc $sdc_func
set_wire_layers
set_dont_use $dont_use
set_routing_layers -signal $min_signal_layer-$max_signal_layer

estimate_parasitics -placement
set_max_transition $max_data_transition [current_design]
repair_design -slew_margin 10 -cap_margin 10

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp \
  -sequence $setup_repair_moves
detailed_placement
check_placement -verbose

global_connect
estimate_parasitics -placement
report_cell_count place
report_stage_timing 3_2_place
save_stage 3_2_place
