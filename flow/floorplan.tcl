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

# SRAM ties shared
#
# repair_tie_fanout gives every constant SRAM pin (BIST port, bit mask,
# A_DLY) its own tie cell, 880 of them. Neighbouring pins along each macro's
# pin edge share one, at most eight a cell for the fanout limit.
set block [ord::get_db_block]
set shared_ties 0
set removed_ties 0
foreach sram [$block getInsts] {
  if {[[$sram getMaster] getName] ne $sram_master} continue
  foreach tie_master {sg13g2_tielo sg13g2_tiehi} {
    set loads {}
    foreach iterm [$sram getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] != 2} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $tie_master} continue
      lappend loads [list [[$iterm getBBox] xMin] $iterm [$driver getInst]]
    }
    set loads [lsort -integer -index 0 $loads]
    for {set first 0} {$first < [llength $loads]} {incr first $tie_group_size} {
      set group [lrange $loads $first [expr {$first + $tie_group_size - 1}]]
      set keeper [lindex $group [expr {[llength $group] / 2}] 2]
      set shared_net [[lindex [$keeper getITerms] 0] getNet]
      foreach iterm [$keeper getITerms] {
        if {[$iterm isOutputSignal]} { set shared_net [$iterm getNet] }
      }
      foreach load $group {
        lassign $load x iterm tie
        if {$tie eq $keeper} continue
        set old_net [$iterm getNet]
        $iterm disconnect
        $iterm connect $shared_net
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old_net
        incr removed_ties
      }
      incr shared_ties
    }
  }
}
puts "SRAM ties: $shared_ties shared cells, $removed_ties removed"

report_cell_count floorplan
save_stage 2_floorplan
