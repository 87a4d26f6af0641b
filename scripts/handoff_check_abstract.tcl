# Reads the LEF abstract and one corner's Liberty model back, as a block in an empty top
# Run as: HANDOFF_DIR=... HANDOFF_CORNER=slow|typ|fast HANDOFF_CHECK_WORK=... openroad -exit scripts/handoff_check_abstract.tcl
source flow/settings/common.tcl
source flow/settings/floorplan.tcl

set views $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set work $::env(HANDOFF_CHECK_WORK)
file mkdir $work
set failures {}

proc finish {} {
  global failures corner
  if {[llength $failures]} {
    puts "handoff_check abstract $corner: FAIL ([join $failures {; }])"
    exit 1
  }
}

# expected pins, from the pad table
set signals {}
set supplies [dict create]
set channel [open $views/pads.csv]
gets $channel
while {[gets $channel line] >= 0} {
  set fields [split $line ,]
  set name [lindex $fields 2]
  if {[lindex $fields 6] eq "signal"} {
    lappend signals $name
  } else {
    dict incr supplies $name
  }
}
close $channel
if {[llength $signals] == 0} {
  lappend failures "no signal pins in $views/pads.csv"
  finish
}

# LEF abstract
read_lef $tech_lef
if {[catch {read_lef $views/$design.lef} error]} {
  lappend failures "the LEF does not read: $error"
  finish
}
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  lappend failures "the LEF has no macro $design"
  finish
}
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($units)}]
set height [expr {[$master getHeight] / double($units)}]
if {abs($width - $die_size) > 0.001 || abs($height - $die_size) > 0.001} {
  lappend failures "the LEF outline is $width x $height um, not $die_size"
}
if {[$master getType] ne "BLOCK"} {
  lappend failures "the LEF macro is of class [$master getType], not BLOCK"
}

# Every signal pin is one bond pad on TopMetal2, and every supply has a pin
# shape on each of its pads.
set lef_signals {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "TopMetal2"} {
        lappend shapes [list [expr {[$box getDX] / double($units)}] [expr {[$box getDY] / double($units)}]]
      }
    }
  }
  if {[dict exists $supplies $name]} {
    if {[llength $shapes] != [dict get $supplies $name]} {
      lappend failures "supply $name has [llength $shapes] pad shapes, [dict get $supplies $name] pads"
    }
    continue
  }
  lappend lef_signals $name
  if {[llength $shapes] != 1 || [lindex $shapes 0] ne [list $bondpad_size $bondpad_size]} {
    lappend failures "pin $name is not one ${bondpad_size} um bond pad on TopMetal2 ($shapes)"
  }
}
foreach name $signals {
  if {$name ni $lef_signals} {
    lappend failures "the LEF has no pin $name"
  }
}
foreach name $lef_signals {
  if {$name ni $signals} {
    lappend failures "the LEF pin $name is not in the pad table"
  }
}
foreach name [dict keys $supplies] {
  if {[$master findMTerm $name] eq "NULL"} {
    lappend failures "the LEF has no supply pin $name"
  }
}
finish

# Liberty model of this corner
set lib_file $views/$design.$corner.lib
if {[catch {read_liberty $lib_file} error]} {
  lappend failures "the Liberty does not read: $error"
  finish
}
set cell [get_lib_cells -quiet ${design}_$corner/$design]
if {[llength $cell] == 0} {
  lappend failures "$lib_file has no cell $design"
  finish
}
set lib_pins {}
set directions [dict create]
foreach pin [get_lib_pins ${design}_$corner/$design/*] {
  set name [get_name $pin]
  if {![regexp {^(\S+)\[(\d+)\]$} $name] && [llength [get_lib_pins -quiet ${design}_$corner/$design/$name\[*\]]]} {
    continue
  }
  lappend lib_pins $name
  dict set directions $name [get_property $pin direction]
}
foreach name $signals {
  if {$name ni $lib_pins} {
    lappend failures "the Liberty cell has no pin $name"
  }
}

# The block in an empty top, with every pin on a top port of its own name
set buses [dict create]
foreach name $signals {
  if {[regexp {^(\S+)\[(\d+)\]$} $name -> base bit]} {
    dict lappend buses $base $bit
  } else {
    dict set buses $name {}
  }
}
set ports {}
set connections {}
foreach base [dict keys $buses] {
  set bits [dict get $buses $base]
  set first [expr {[llength $bits] ? "$base\[[lindex $bits 0]\]" : $base}]
  set direction [dict get $directions $first]
  set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
  lappend ports "  $direction $range$base"
  lappend connections "    .$base\($base\)"
}
set wrapper $work/handoff_top_$corner.v
set channel [open $wrapper w]
puts $channel "module handoff_top ("
puts $channel "[join $ports ",\n"]\n);"
puts $channel "  $design u_chip (\n[join $connections ",\n"]\n  );"
puts $channel "endmodule"
close $channel
if {[catch {read_verilog $wrapper; link_design handoff_top} error]} {
  lappend failures "the block does not link in an empty top: $error"
  finish
}
set instance [get_cells u_chip]
if {[get_property $instance ref_name] ne $design} {
  lappend failures "u_chip links to [get_property $instance ref_name]"
}
foreach name $signals {
  set pin [get_pins -quiet "u_chip/$name"]
  if {[llength $pin] == 0 || [llength [get_nets -quiet -of_objects $pin]] == 0} {
    lappend failures "u_chip/$name is not connected"
  }
}

# The model must time the ADC inputs against adc_clk.
create_clock -name adc_clk -period 14.5454 [get_ports adc_clk]
set_input_delay -clock adc_clk 5.8 [get_ports {adc_i[*] adc_q[*] adc_ovr}]
set ends [find_timing_paths -path_delay max -from [get_ports {adc_i[*] adc_q[*] adc_ovr}] -group_path_count 100 -endpoint_path_count 1]
if {[llength $ends] == 0} {
  lappend failures "the model times no path from the ADC inputs"
} else {
  set slack [tcl::mathfunc::min {*}[lmap end $ends {$end slack}]]
  puts [format "adc inputs: worst setup slack %.3f ns in the model" [expr {$slack * 1e9}]]
}
finish
puts [format "handoff_check abstract %s: PASS (%s, %.0f x %.0f um, %d signal pins on bond pads, %s)" \
  $corner $design $width $height [llength $lef_signals] [file tail $lib_file]]
