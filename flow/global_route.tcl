# Global route, its congestion map and timing on its parasitics
source flow/setup.tcl
source flow/settings/placement.tcl
source flow/settings/routing.tcl
load_stage $build/3_2_place.odb
read_sdc $sdc_func
set_wire_layers
set_routing_layers -signal $min_signal_layer-$max_signal_layer

foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Over the SRAMs, Metal5 carries the supply straps and little else.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set box [$inst getBBox]
  set_global_routing_region_adjustment \
    [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]] \
    -layer Metal5 -adjustment $macro_metal5_adjustment
}

file mkdir $build/reports
global_route -congestion_iterations 50 -allow_congestion -verbose \
  -congestion_report_file $build/reports/congestion.rpt

estimate_parasitics -global_routing
report_stage_timing 3_3_global_route
save_stage 3_3_global_route
