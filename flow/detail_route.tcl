# Detailed route on Metal2 to Metal5
source flow/setup.tcl
source flow/settings/routing.tcl
load_stage $build/5_1_global_route.odb
set_routing_layers -signal $min_signal_layer-$max_signal_layer

file mkdir $build/reports
detailed_route -droute_end_iter $route_iterations -output_drc $build/reports/5_2_route_drc.rpt \
  -verbose 1
check_antennas -report_file $build/reports/5_2_antenna.rpt

save_stage 5_2_route
