# Antenna diodes at the SRAM pins
#
# The router's antenna check sees neither the SRAM's own pin wires nor its
# gates, and a driver that only a higher metal joins protects nothing below
# that metal. So every SRAM input that logic drives, and every gate input on
# an SRAM output net, gets its own diode next to the pin, before the nets are
# routed. Tie nets are left out, because their cell sits among the eight
# neighbouring pins that it ties. A net already at the fanout limit gets no
# diode, and the count of those is reported. The diodes are not dont_touch,
# since hold repair buffers ahead of an SRAM pin and its diode together and
# stopped on a dont_touch diode (RSZ-3006).

# pins that need a diode: {iterm x y}
proc sram_diode_pins {} {
  global sram_master
  set pins {}
  foreach sram [[ord::get_db_block] getInsts] {
    if {[[$sram getMaster] getName] ne $sram_master} continue
    foreach iterm [$sram getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue

      # inputs driven by logic
      if {[$iterm isInputSignal]} {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" &&
            [regexp {^sg13g2_tie} [[[$driver getInst] getMaster] getName]]} continue
        lappend pins $iterm
        continue
      }

      # gates on the outputs
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set master [[$load getInst] getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_ANTENNACELL"} continue
        lappend pins $load
      }
    }
  }
  return [lmap iterm [lsort -unique $pins] {
    lassign [$iterm getAvgXY] found x y
    list $iterm $x $y
  }]
}

proc diode_near {net x y reach} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} continue
    lassign [$iterm getAvgXY] found diode_x diode_y
    if {abs($diode_x - $x) + abs($diode_y - $y) <= $reach} {
      return 1
    }
  }
  return 0
}

# pins with no diode in reach, and the count left out at the fanout limit
proc missing_sram_diodes {reach_um fanout_limit} {
  set reach [ord::microns_to_dbu $reach_um]
  set missing {}
  set full 0
  foreach pin [sram_diode_pins] {
    lassign $pin iterm x y
    set net [$iterm getNet]
    if {[diode_near $net $x $y $reach]} continue
    set loads [llength [lmap load [$net getITerms] {expr {[$load isInputSignal] ? 1 : [continue]}}]]
    if {$loads >= $fanout_limit} {
      puts "sram diodes: no diode for [[$iterm getInst] getName]/[[$iterm getMTerm] getName], [$net getName] has $loads loads"
      incr full
      continue
    }
    lappend missing $pin
  }
  return [list $missing $full]
}

# New diodes for the pins without one in reach, placed on the pin for the
# legalizer to move. Returns the new cells with their pins.
proc insert_sram_diodes {diode_master reach_um fanout_limit} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $diode_master]
  set reach [ord::microns_to_dbu $reach_um]
  set index 0
  set created {}
  set full 0
  foreach pin [sram_diode_pins] {
    lassign $pin iterm x y
    set net [$iterm getNet]
    if {[diode_near $net $x $y $reach]} continue
    set loads [llength [lmap load [$net getITerms] {expr {[$load isInputSignal] ? 1 : [continue]}}]]
    if {$loads >= $fanout_limit} {
      incr full
      continue
    }
    while {[$block findInst sram_diode_$index] ne "NULL"} {
      incr index
    }
    set diode [odb::dbInst_create $block $master sram_diode_$index]
    $diode setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    lappend created [list $diode $iterm]
  }
  puts "sram diodes: [llength $created] placed, $full pins on nets at the fanout limit"
  return $created
}

# Legalizes the new diodes alone and reports how far each ended from its pin.
proc legalize_sram_diodes {created} {
  set block [ord::get_db_block]
  set new [dict create]
  foreach entry $created {
    dict set new [[lindex $entry 0] getName] 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $new [$inst getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set farthest 0.0
  set far_pin ""
  foreach entry $created {
    lassign $entry diode iterm
    lassign [$iterm getAvgXY] found x y
    lassign [[$diode findITerm A] getAvgXY] found diode_x diode_y
    set distance [ord::dbu_to_microns [expr {abs($diode_x - $x) + abs($diode_y - $y)}]]
    if {$distance > $farthest} {
      set farthest $distance
      set far_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  puts [format "sram diodes: farthest %.1f um from its pin (%s)" $farthest $far_pin]
  return [lsort -unique [lmap entry $created {[[[lindex $entry 0] findITerm A] getNet] getName}]]
}
