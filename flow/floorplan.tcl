# Floorplan: die, pad ring, SRAM column, scan flops and power grid
source flow/setup.tcl
source flow/settings/floorplan.tcl
source flow/settings/scan.tcl

read_views
read_verilog $::env(NETLIST)
link_design $design

# die and core
set pad_depth [expr {$bondpad_size + $sealring_offset + $io_length}]
set core_low [expr {$pad_depth + $core_ring_margin}]
set core_high [expr {$die_size - $core_low}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_size $die_size] \
  -core_area [list $core_low $core_low $core_high $core_high]

# The platform's tracks miss the cells' grid, so Metal1 to Metal5 take the
# site width across and a ninth of the row height up.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch [expr {$row_height / 9}]
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

source flow/pads.tcl
source flow/macros.tcl

# ABC's buffers go, and repair puts back what timing needs
remove_buffers

# Scan flops go in before the grid, because the kit's scan replacement is
# known to fail once the grid exists.
source flow/scan_replace.tcl

source flow/grid.tcl

foreach {cell pin} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout $library/$cell/$pin
}

report_cell_count floorplan
save_stage 2_floorplan
