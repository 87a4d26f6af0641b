# Global placement and scan stitching
source flow/setup.tcl
source flow/settings/scan.tcl
source flow/settings/placement.tcl
load_stage $build/2_floorplan.odb
read_sdc $sdc_func
set_wire_layers
set_dont_use $dont_use
set_routing_layers -signal $min_signal_layer-$max_signal_layer

global_placement -density $place_density -timing_driven -routability_driven \
  -pad_left 1 -pad_right 1

source flow/spares.tcl
source flow/scan_stitch.tcl

# supplies of the buffers that timing-driven placement added
global_connect

estimate_parasitics -placement
report_stage_timing 3_1_global_place
save_stage 3_1_global_place
