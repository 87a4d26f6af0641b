# SRAM column along the west edge of the core
#
# Pair i holds SRAM i of buffer A (lower, mirrored so its pins face up) and
# SRAM i of buffer B (upper, pins down) around a shared channel. Pairs stack
# from south to north above the clock channel at the core's south edge.

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]

set srams [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set name [$inst getName]
  if {![regexp {g_pair\\?\[([0-9]+)\\?\]\.u_sram_([ab])\.} $name -> pair buffer]} {
    error "SRAM $name is not in a g_pair\[i\].u_sram_a/b wrapper"
  }
  dict set srams $pair $buffer $inst
}
if {[dict size $srams] != 4} {
  error "expected four SRAM pairs, found [dict size $srams]"
}

set sram_master_db [[ord::get_db] findMaster $sram_master]
set sram_width [ord::dbu_to_microns [$sram_master_db getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master_db getHeight]]
set pair_height [expr {2 * $sram_height + $sram_channel}]
set column_right [expr {$core_left + $sram_width}]

# Locations are snapped to the site width and the Metal2 track so that the
# pins keep the same offset to the routing grid in every copy.
proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}
set sram_x [snap $core_left $site_width]

for {set pair 0} {$pair < 4} {incr pair} {
  set pair_bottom [expr {$core_bottom + $sram_column_start + $pair * ($pair_height + $sram_pair_gap)}]
  set lower_y [snap $pair_bottom 0.005]
  set upper_y [snap [expr {$pair_bottom + $sram_height + $sram_channel}] 0.005]
  place_macro -macro_name [[dict get $srams $pair a] getName] \
    -location [list $sram_x $lower_y] -orientation MX -exact
  place_macro -macro_name [[dict get $srams $pair b] getName] \
    -location [list $sram_x $upper_y] -orientation R0 -exact
  [dict get $srams $pair a] setPlacementStatus FIRM
  [dict get $srams $pair b] setPlacementStatus FIRM

  # no cells in the gap above the pair
  if {$pair < 3} {
    set gap_bottom [expr {$upper_y + $sram_height}]
    set gap_top [expr {$gap_bottom + $sram_pair_gap}]
    odb::dbBlockage_create $block \
      [ord::microns_to_dbu $core_left] [ord::microns_to_dbu $gap_bottom] \
      [ord::microns_to_dbu [expr {$column_right + $sram_halo}]] [ord::microns_to_dbu $gap_top]
  }
}

cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo
