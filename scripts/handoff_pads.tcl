# Pad order of the final layout against the package order of the floorplan settings
# Run as: CHECK_DB=... HANDOFF_PADS=pads_layout.csv openroad -exit scripts/handoff_pads.tcl
source flow/settings/common.tcl
source flow/settings/floorplan.tcl

set odb $::env(CHECK_DB)
set pad_file $::env(HANDOFF_PADS)
if {![file exists $odb]} {
  puts "handoff_pads: FAIL ($odb is missing)"
  exit 1
}
read_db $odb
set block [ord::get_db_block]
set die [$block getDieArea]
set units [$block getDefUnits]
set failures {}

# Pins count counterclockwise from the north end of the west side, so each
# side's list runs north to south, west to east, south to north and east to
# west in turn.
set supplies {
  sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS sg13g2_IOPadIOVdd IOVDD sg13g2_IOPadIOVss IOVSS
}
set rows {}
set pin 0
foreach {side pads} [list west $pads_west south $pads_south east $pads_east north $pads_north] {
  set last ""
  foreach name $pads {
    incr pin
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend failures "pin $pin: $name is not in the layout"
      continue
    }
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    set distances [dict create \
      west [expr {$x - [$die xMin] / double($units)}] \
      east [expr {[$die xMax] / double($units) - $x}] \
      south [expr {$y - [$die yMin] / double($units)}] \
      north [expr {[$die yMax] / double($units) - $y}]]
    set nearest [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    if {$nearest ne $side} {
      lappend failures "pin $pin: $name is on the $nearest side, not the $side"
    }
    set along [dict get {west -y south x east y north -x} $side]
    set position [expr {$along eq "x" ? $x : ($along eq "y" ? $y : ($along eq "-x" ? -$x : -$y))}]
    if {$last ne "" && $position <= $last} {
      lappend failures "pin $pin: $name is out of package order on the $side side"
    }
    set last $position

    # the port on the bond pad side of a signal pad, or the supply of a supply pad
    if {[dict exists $supplies $master]} {
      set port [dict get $supplies $master]
      set kind [expr {[string match *IO* $port] ? "I/O supply" : "core supply"}]
      set direction ""
    } else {
      set iterm [$inst findITerm pad]
      set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
      set bterms [expr {$net eq "NULL" ? {} : [$net getBTerms]}]
      if {[llength $bterms] != 1} {
        lappend failures "pin $pin: $name has no chip port on its pad"
        continue
      }
      set port [[lindex $bterms 0] getName]
      set kind signal
      set direction [string tolower [[lindex $bterms 0] getIoType]]
    }
    lappend rows [list $pin $side $port $name $master $direction $kind [format %.1f $x] [format %.1f $y]]
  }
}
if {$pin != 64} {
  lappend failures "$pin pads in the settings, 64 in the package"
}

# every pad of the layout is in the order
set listed [concat $pads_west $pads_south $pads_east $pads_north]
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]] && [$inst getName] ni $listed} {
    lappend failures "[$inst getName] is in the layout but not in the pad order"
  }
}

file mkdir [file dirname $pad_file]
set channel [open $pad_file w]
puts $channel "pin,side,name,instance,cell,direction,kind,x_um,y_um"
foreach row $rows {
  puts $channel [join $row ,]
}
close $channel

if {[llength $failures]} {
  foreach failure $failures {
    puts "  $failure"
  }
  puts "handoff_pads: FAIL ([llength $failures] problems in the pad order of $odb)"
  exit 1
}
puts "handoff_pads: PASS ([llength $rows] pads in package order on $odb)"
