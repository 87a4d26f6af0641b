# DEF of a stage's database for the layout picture, and the places of the cells
# and nets that the files of PICTURE_CELLS and PICTURE_NETS list
source flow/setup.tcl
load_stage $::env(PICTURE_DB)
write_def $::env(PICTURE_DEF)

proc listed_names {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    return {}
  }
  set names {}
  foreach file $::env($variable) {
    set stream [open $file]
    lappend names {*}[regexp -all -inline {\S+} [read $stream]]
    close $stream
  }
  return $names
}

set block [ord::get_db_block]
set marks [open $::env(PICTURE_MARKS) w]
foreach name [listed_names PICTURE_CELLS] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "picture: no cell $name"
  }
  set box [$inst getBBox]
  puts $marks "cell [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# each wire segment of a listed net
set decoder [odb::dbWireDecoder]
set path_starts [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
  $odb::dbWireDecoder_VWIRE]
set points [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
foreach name [listed_names PICTURE_NETS] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "picture: no net $name"
  }
  if {[$net getWire] eq "NULL"} continue
  $decoder begin [$net getWire]
  set last {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in $path_starts} {
      set last {}
    } elseif {$opcode in $points} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne "" && $last ne $point} {
        puts $marks "net $last $point"
      }
      set last $point
    }
  }
}
close $marks
