# Pad ring: 16 pads a side in package pin order, corners, fillers and bond pads

# pad supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

set io_offset [expr {$bondpad_size + $sealring_offset}]
make_fake_io_site -name IOLibSite -width 1 -height $io_length
make_fake_io_site -name IOLibCSite -width $io_length -height $io_length
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite \
  -corner_site IOLibCSite -offset $io_offset

# The 16 pads share the side between the corners evenly, so every pair of pads
# has the same gap, which the fillers close. The IO sites are 1 um wide. Pins
# count counterclockwise from the north end of the west side.
set side_start [expr {$io_offset + $io_length}]
set side_length [expr {$die_size - 2 * $side_start}]
set pad_pitch [expr {$side_length / 16.0}]
if {$pad_pitch < $io_width} {
  error "die of $die_size um is too small for 16 pads of $io_width um a side"
}

proc pad_starts {count ascending} {
  global side_start pad_pitch io_width
  set starts {}
  for {set index 0} {$index < $count} {incr index} {
    set slot [expr {$ascending ? $index : $count - 1 - $index}]
    lappend starts [expr {floor($side_start + ($slot + 0.5) * $pad_pitch - $io_width / 2)}]
  }
  return $starts
}

foreach {row pads ascending} [list \
    IO_WEST $pads_west 0 \
    IO_SOUTH $pads_south 1 \
    IO_EAST $pads_east 1 \
    IO_NORTH $pads_north 0] {
  foreach pad $pads start [pad_starts [llength $pads] $ascending] {
    if {[[ord::get_db_block] findInst $pad] eq "NULL"} {
      error "pad $pad is not in the netlist"
    }
    place_pad -row $row -location $start $pad
  }
}

place_corners sg13g2_Corner

foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment

set pad_names [concat $pads_west $pads_south $pads_east $pads_north]
place_bondpad -bond bondpad_70x70 -offset [list 5.0 [expr {-$bondpad_size}]] $pad_names
remove_io_rows
