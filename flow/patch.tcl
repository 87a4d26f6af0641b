# Functional ECO on the signed-off database
#
# The patched RTL's changed registers take their fan-in cones from the
# resynthesized netlist (ECO_CONES, written by scripts/eco_cones.py). The old
# cones' gates that the change leaves dead are removed. New registers are scan
# flops on their group's clock leaves, inserted into the chain beside their
# nearest chain neighbour. Every cell of the start database is dont_touch and
# locked, so repair and legalization act on the patch alone. Like the ECO
# rounds of flow/eco.tcl, whose procedures this file uses, the session edits a
# copy without wires and writes a change list, which eco.tcl's route step
# replays on the routed database.
source flow/eco.tcl
source flow/settings/scan.tcl
source flow/settings/patch.tcl
source flow/patch_procs.tcl
source $::env(ECO_CONES)

proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "patch: no cell $name in the database"
  }
  return $inst
}

proc is_buffer {inst} {
  string match sg13g2_buf_* [[$inst getMaster] getName]
}

proc load_count {net} {
  expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}
}

proc location_of {inst} {
  lassign [$inst getLocation] x y
  list $x $y
}

# Nets that carry the same signal: the buffer tree of the net's root driver
proc equivalent_nets {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set nets {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [is_buffer [$iterm getInst]]} {
        set output [[[$iterm getInst] findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
  }
  return $nets
}

# a clock net that drives registers alone
proc is_leaf {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && ![[[$iterm getInst] getMaster] isSequential]} {
      return 0
    }
  }
  return 1
}

# The net of a signal nearest to a place whose load count leaves room
proc pick_net {nets x y {leaves_only 0}} {
  global patch_max_fanout
  set best ""
  set best_distance 1e18
  foreach net $nets {
    if {[load_count $net] >= $patch_max_fanout} continue
    if {$leaves_only && ![is_leaf $net]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [location_of [$driver getInst]] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

set changed_nets [dict create]
proc mark_changed {net} {
  dict set ::changed_nets [$net getName] $net
}

start_session $sdc_func
report_eco_timing "patch before"
set before [snapshot]
set block [ord::get_db_block]
set db [ord::get_db]

# new registers first, since the cones read them
set new_registers {}
set new_register_nets [dict create]
foreach register $eco_registers {
  lassign $register name master
  if {[$block findInst [db_name $name]] ne "NULL"} continue
  set scan_master [dict get $scan_map $master]
  set inst [odb::dbInst_create $block [$db findMaster $scan_master] [db_name $name]]
  set net [odb::dbNet_create $block [db_name [lindex [split $name \$] 0]]]
  [$inst findITerm Q] connect $net
  lappend new_registers $inst
  dict set new_register_nets $name $net
  puts "patch: new register $name ($scan_master)"
}

# Cone cells read the start database's outputs on a net of the signal's
# buffer tree that has room for all their loads. Such nets take the new loads
# and stay dont_touch. A signal with no such net gets a tap buffer at its
# driver, on a net with room for one load, or else in place of one load of the
# tree's root net, and the new loads hang on the tap's new net, which the
# resizer may repair. Run 014 tapped every signal, and its 248 tap nets and the
# routes moved around the taps took the rerouted nets over their goal.
set new_load_counts [dict create]
foreach cell $eco_cells {
  foreach {pin reference} [lindex $cell 2] {
    if {[lindex $reference 0] eq "pin"} {
      dict incr new_load_counts [lrange $reference 1 2]
    }
  }
}
foreach register $eco_registers {
  set reference [lindex $register 2]
  if {[lindex $reference 0] eq "pin"} {
    dict incr new_load_counts [lrange $reference 1 2]
  }
}
set tap_cells {}
proc boundary_net {name pin} {
  global boundary_nets patch_max_fanout patch_tap_buffer tap_cells db new_register_nets
  if {[dict exists $new_register_nets $name]} {
    return [dict get $new_register_nets $name]
  }
  set key [list $name $pin]
  if {[dict exists $boundary_nets $key]} {
    return [dict get $boundary_nets $key]
  }
  set root [[[find_inst $name] findITerm $pin] getNet]
  if {$root eq "NULL"} {
    error "patch: $name/$pin has no net"
  }
  set loads [dict get $::new_load_counts $key]
  foreach net [equivalent_nets $root] {
    if {[load_count $net] + $loads <= $patch_max_fanout} {
      dict set boundary_nets $key $net
      return $net
    }
  }
  set source ""
  foreach net [equivalent_nets $root] {
    if {[load_count $net] < $patch_max_fanout} {
      set source $net
      break
    }
  }
  set moved ""
  if {$source eq ""} {
    set source $root
    foreach iterm [$root getITerms] {
      if {[$iterm getIoType] eq "INPUT" && ![is_buffer [$iterm getInst]]} {
        set moved $iterm
        break
      }
    }
    puts "patch: no room on any net of $name/$pin, the tap takes [[$moved getInst] getName]/[[$moved getMTerm] getName]"
  }
  set index [llength $tap_cells]
  set tap [odb::dbInst_create [ord::get_db_block] [$db findMaster $patch_tap_buffer] eco_tap_$index]
  set tap_net [odb::dbNet_create [ord::get_db_block] eco_tap_net_$index]
  [$tap findITerm A] connect $source
  [$tap findITerm X] connect $tap_net
  if {$moved ne ""} {
    $moved disconnect
    $moved connect $tap_net
  }
  set driver [[$source getFirstOutput] getInst]
  lassign [location_of $driver] x y
  $tap setLocation $x $y
  lappend tap_cells $tap
  dict set ::new_nets eco_tap_net_$index $tap_net
  dict set boundary_nets $key $tap_net
  return $tap_net
}
set boundary_nets [dict create]

proc net_of {reference} {
  global new_nets
  lassign $reference kind name pin
  if {$kind eq "new"} {
    if {![dict exists $new_nets $name]} {
      dict set new_nets $name [odb::dbNet_create [ord::get_db_block] $name]
    }
    return [dict get $new_nets $name]
  }
  boundary_net $name $pin
}

set new_nets [dict create]
set cone_cells {}
foreach cell $eco_cells {
  lassign $cell name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach {pin reference} $pins {
    [$inst findITerm $pin] connect [net_of $reference]
  }
  lappend cone_cells $inst
}

# each register's D takes its new cone, and the old one is swept
set dead_queue {}
foreach register $eco_registers {
  lassign $register name master reference
  set d_pin [[find_inst $name] findITerm D]
  set old [$d_pin getNet]
  if {$old ne "NULL"} {
    $d_pin disconnect
    lappend dead_queue $old
  }
  $d_pin connect [net_of $reference]
}

proc sweep_dead {queue} {
  set removed {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[load_count $net] > 0} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || ![$master isCore]} continue
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {$input eq "NULL" || [$input isSpecial] || $input eq $net} continue
      if {[$iterm getIoType] eq "INPUT"} {
        lappend queue $input
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  return $removed
}
set removed [sweep_dead $dead_queue]
puts "patch: [llength $eco_cells] cone cells and [llength $tap_cells] tap buffers added,\
  [llength $removed] dead cells removed"

# new registers: clock, reset and scan enable from their group's trees, and
# a place in the chain after the nearest flop that feeds a scan input directly
proc insert_register {inst} {
  global block
  set group "[regsub {\\\[\d+\\\].*$} [$inst getName] ""]\\\["
  set sibling ""
  foreach candidate [$block getInsts] {
    if {$candidate ne $inst && [string first $group [$candidate getName]] == 0} {
      set sibling $candidate
      break
    }
  }
  if {$sibling eq ""} {
    error "patch: no register of [$inst getName]'s group"
  }
  lassign [location_of $sibling] x y
  $inst setLocation $x $y
  $inst setOrient [$sibling getOrient]

  set clock [pick_net [equivalent_nets [[$sibling findITerm CLK] getNet]] $x $y 1]
  set reset [pick_net [equivalent_nets [[$sibling findITerm RESET_B] getNet]] $x $y]
  set enable [pick_net [equivalent_nets [[$sibling findITerm SCE] getNet]] $x $y]
  foreach {pin net} [list CLK $clock RESET_B $reset SCE $enable] {
    if {$net eq ""} {
      error "patch: no $pin net with room near [$inst getName]"
    }
    # the clock nets are dont_touch for the rest of the session
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$inst findITerm $pin] connect $net
    $net setDoNotTouch $held
  }

  set neighbour ""
  set best 1e18
  set clock_nets [equivalent_nets $clock]
  foreach candidate [$block getInsts] {
    if {$candidate eq $inst || ![string match sg13g2_sdf* [[$candidate getMaster] getName]]} continue
    if {[[$candidate findITerm CLK] getNet] ni $clock_nets} continue
    set q_net [[$candidate findITerm Q] getNet]
    if {$q_net eq "NULL"} continue
    set successor ""
    foreach iterm [$q_net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        set successor $iterm
      }
    }
    if {$successor eq ""} continue
    lassign [location_of $candidate] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best} {
      set best $distance
      set neighbour [list $candidate $successor]
    }
  }
  lassign $neighbour previous successor
  set chain_net [$successor getNet]
  $successor disconnect
  $successor connect [[$inst findITerm Q] getNet]
  [$inst findITerm SCD] connect $chain_net
  lappend ::successors [$successor getInst]
  puts "patch: [$inst getName] in the chain between [$previous getName] and [[$successor getInst] getName],\
    clock [$clock getName], reset [$reset getName]"
}

set successors {}
foreach inst $new_registers {
  if {[catch {insert_register $inst} message]} {
    puts $::errorInfo
    error $message
  }
}

# Starting places: each new cell at the mean of the cells that it connects,
# repeated so that cells inside a cone settle between their neighbours.
set placed [dict create]
foreach inst $cone_cells {
  dict set placed [$inst getName] {}
}
for {set round 0} {$round < $patch_place_rounds} {incr round} {
  foreach inst $cone_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set others [$net getITerms]
      if {![dict exists $new_nets [$net getName]] && [$net getFirstOutput] ne "NULL" &&
          [$net getFirstOutput] ne $iterm} {
        set others [list [$net getFirstOutput]]
      }
      foreach other $others {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        if {[dict exists $placed [$neighbour getName]] && [dict get $placed [$neighbour getName]] eq ""} continue
        lassign [location_of $neighbour] nx ny
        set sum_x [expr {$sum_x + $nx}]
        set sum_y [expr {$sum_y + $ny}]
        incr count
      }
    }
    if {$count > 0} {
      set x [expr {$sum_x / $count}]
      set y [expr {$sum_y / $count}]
      $inst setLocation $x $y
      dict set placed [$inst getName] [list $x $y]
    }
  }
}
foreach inst $cone_cells {
  if {[dict get $placed [$inst getName]] eq ""} {
    error "patch: [$inst getName] connects to nothing placed"
  }
}
foreach inst [concat $cone_cells $tap_cells $new_registers] {
  $inst setPlacementStatus PLACED
}
global_connect

# repair acts on the patch's nets and cells alone
foreach inst $new_registers {
  mark_changed [[$inst findITerm Q] getNet]
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[dict exists $changed_nets [$net getName]] || [dict exists $new_nets [$net getName]]} continue
  $net setDoNotTouch 1
}
set new_cells [dict create]
foreach inst [concat $cone_cells $tap_cells $new_registers] {
  dict set new_cells [$inst getName] 1
}
# The changed registers and the chain successors of the new ones are loads of
# new nets, which the resizer cannot buffer past a dont_touch pin.
foreach register $eco_registers {
  dict set new_cells [db_name [lindex $register 0]] 1
}
foreach inst $successors {
  dict set new_cells [$inst getName] 1
}
foreach inst [$block getInsts] {
  if {![dict exists $new_cells [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
# estimates for the new nets, the sign-off's extraction for the rest
read_parasitics
report_eco_timing "patch after the cones"
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $build/reports/${prefix}_patch_before.electrical.rpt

repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
report_eco_timing "patch after repair_design"
report_checks -path_delay max -fields {slew cap fanout input_pins} -digits 3 -corner slow \
  > $build/reports/${prefix}_patch_repair_design.timing.rpt
repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp -sequence $patch_setup_moves
report_eco_timing "patch after setup"
repair_timing -hold -hold_margin $eco_hold_margin -skip_last_gasp
report_eco_timing "patch after hold"

name_new_cells $before repair

# how far legalization moved the new cells from their starting places
set starts [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists [lindex $before 1] [$inst getName]]} {
    dict set starts [$inst getName] [location_of $inst]
  }
}
# The averaged starts put the read multiplexer's cells of all twelve bits into
# one spot, and legalized side by side under the start database's wires they
# left the router over a thousand violations after five iterations of five
# minutes. Padding spreads them.
set_placement_padding -instances [get_cells eco_*] -left $patch_padding -right $patch_padding
finish_session $before func
set largest 0
set total 0
dict for {name start} $starts {
  lassign $start x y
  lassign [location_of [$block findInst $name]] final_x final_y
  set distance [expr {abs($final_x - $x) + abs($final_y - $y)}]
  set total [expr {$total + $distance}]
  set largest [expr {max($largest, $distance)}]
}
puts [format "patch: %d new cells legalized, %.1f um on average and %.1f um at most from their starts" \
  [dict size $starts] [expr {[ord::dbu_to_microns $total] / max(1, [dict size $starts])}] \
  [ord::dbu_to_microns $largest]]
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $build/reports/${prefix}_patch_after.electrical.rpt
set stream [open $build/${prefix}_removed.txt w]
puts $stream [join [lsort $removed] "\n"]
close $stream
save_stage ${prefix}_func
