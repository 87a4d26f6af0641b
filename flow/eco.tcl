# ECO round on the routed database that keeps the routing
#
# ECO_STEP picks the session: func (electrical limits, setup and hold in func),
# shift (hold in shift alone, since the functional false paths on the scan data
# pins would hide its checks), route and antenna. The resizer stopped on routes
# that the global router derived from the detailed wires (RSZ-0074), so the
# editing sessions work on a copy without wires, on fresh global routes, and
# write their edits to a change list. The route session replays the lists on
# the routed database: only the nets that changed lose their wires and are
# routed again. Cells placed before the round are locked, and the clock network
# is dont_touch, so the trees stay as built. ECO_SPEF_DIR names the sign-off's
# parasitics of the routed source. Without it the func session extracts the
# source itself and the shift session reads that extraction.
source flow/setup.tcl
source flow/settings/placement.tcl
source flow/settings/routing.tcl
source flow/settings/eco.tcl
set step $::env(ECO_STEP)
set source_db $::env(ECO_SOURCE)
set prefix $::env(ECO_PREFIX)
set spef_dir [expr {[info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : ""}]
file mkdir $build/reports

proc read_parasitics {} {
  global spef_dir build prefix platform
  set_wire_layers
  estimate_parasitics -placement
  if {$spef_dir ne ""} {
    read_spef -corner slow $spef_dir/slow_1p08V_125C.spef
    read_spef -corner fast $spef_dir/fast_1p32V_m40C.spef
    return
  }
  # One read for each corner, or the slow corner's setup reads 2.5 ns too good.
  set spef $build/${prefix}_source.spef
  if {$::step eq "func"} {
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
    write_spef $spef
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc report_eco_timing {label} {
  puts [format "eco: %s setup %.3f ns, tns %.3f ns, hold %.3f ns" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# The resizer leaves the SRAM outputs alone, and their Liberty limit of 64 fF
# sits on the bus, which the flow's timer did not apply, so an SRAM output
# whose net comes within the margin of that limit gets a buffer at its pin.
proc repair_sram_outputs {} {
  global sram_master eco_sram_output_limit eco_sram_output_buffer
  set count 0
  foreach cell [get_cells -filter "ref_name == $sram_master" *] {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      utl::redirectStringBegin
      report_net -scene slow -digits 4 [get_full_name $net]
      set text [utl::redirectStringEnd]
      if {![regexp {Total capacitance:\s+[\d.]+-([\d.]+)} $text -> load]} {
        error "eco: no capacitance for [get_full_name $net]: [string range $text 0 300]"
      }
      if {$load <= $eco_sram_output_limit} continue
      set db_pin [sta::sta_to_db_pin $pin]
      lassign [$db_pin getAvgXY] found x y
      set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      insert_buffer -buffer_cell $eco_sram_output_buffer -net [get_full_name $net] \
        -location $location -buffer_name sram_output_buffer_$count -net_name sram_output_net_$count
      # later setup moves must not take the buffer out again
      set pin_net [$db_pin getNet]
      $pin_net setDoNotTouch 1
      foreach iterm [$pin_net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
          [$iterm getInst] setDoNotTouch 1
        }
      }
      puts [format "eco: %s loaded with %.1f fF, buffered at the pin" [get_full_name $pin] [expr {$load * 1000}]]
      incr count
    }
  }
  puts "eco: $count SRAM outputs buffered"
}

# SRAM inputs near their slew limit get a buffer at the pin
# The ECO's repair_design left three SRAM inputs of run 011 at 0.61 to 0.65 ns,
# over the macro's own 0.595 ns limit, so such a net is now buffered at its
# SRAM pin, where the buffer drives only the short stub to the pins.
proc repair_sram_inputs {} {
  global sram_master eco_sram_input_slew eco_sram_input_buffer
  set count 0
  foreach cell [get_cells -filter "ref_name == $sram_master" *] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin is_clock]} continue
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      set slew [get_property $pin slew_max]
      if {$slew <= $eco_sram_input_slew} continue
      set db_pin [sta::sta_to_db_pin $pin]
      lassign [$db_pin getAvgXY] found x y
      set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      insert_buffer -buffer_cell $eco_sram_input_buffer -net [get_full_name $net] \
        -location $location -buffer_name sram_input_buffer_$count -net_name sram_input_net_$count
      # later setup moves must not take the buffer out again
      set pin_net [$db_pin getNet]
      $pin_net setDoNotTouch 1
      [[$pin_net getFirstOutput] getInst] setDoNotTouch 1
      puts [format "eco: %s at a %.3f ns slew, buffered at the pin" [get_full_name $pin] $slew]
      incr count
    }
  }
  puts "eco: $count SRAM inputs buffered"
}

# Hold repair adds buffers and removes none, so the SRAM input buffers need
# no protection from it. With one of them dont_touch as its driver's only
# load, the repair stopped (RSZ-3009, no loads to buffer ahead of, run 026).
proc release_sram_input_buffers {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sram_input_buffer_* [$inst getName]]} {
      $inst setDoNotTouch 0
    }
  }
}

# nets and the pins on them, and cells with their master and place
proc snapshot {} {
  set nets [dict create]
  set cells [dict create]
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
  }
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return [list $nets $cells]
}

# the edits since a snapshot, as a change list
proc write_changes {before file} {
  lassign $before nets_before cells_before
  lassign [snapshot] nets_after cells_after
  set stream [open $file w]
  set counts [dict create cell 0 remove 0 net 0 drop 0]
  dict for {name state} $cells_after {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
      puts $stream [list cell $name {*}$state]
      dict incr counts cell
    }
  }
  dict for {name state} $cells_before {
    if {![dict exists $cells_after $name]} {
      puts $stream [list remove $name]
      dict incr counts remove
    }
  }
  dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
      puts $stream [list net $name $pins]
      dict incr counts net
    }
  }
  dict for {name pins} $nets_before {
    if {![dict exists $nets_after $name]} {
      puts $stream [list drop $name]
      dict incr counts drop
    }
  }
  close $stream
  puts "eco: changes [dict get $counts cell] cells new or changed, [dict get $counts remove] removed,\
    [dict get $counts net] nets rewired, [dict get $counts drop] dropped"
}

# Replays a change list and returns the nets whose wires no longer fit.
proc replay_changes {file} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set stream [open $file]
  set records [split [string trim [read $stream]] "\n"]
  close $stream
  set touched [dict create]
  foreach record $records {
    if {[lindex $record 0] ne "cell"} continue
    lassign $record - name master location orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    } elseif {[[$inst getMaster] getName] ne $master} {
      $inst swapMaster [$db findMaster $master]
    }
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }
  foreach record $records {
    if {[lindex $record 0] ne "net"} continue
    lassign $record - name pins
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
    }
    set wanted [dict create]
    foreach pin $pins {
      dict set wanted $pin 1
    }
    foreach iterm [$net getITerms] {
      if {![dict exists $wanted [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]]} {
        $iterm disconnect
      }
    }
    foreach pin $pins {
      lassign $pin inst_name pin_name
      set iterm [[$block findInst $inst_name] findITerm $pin_name]
      if {[$iterm getNet] ne $net} {
        if {[$iterm getNet] ne "NULL"} {
          dict set touched [[$iterm getNet] getName] 1
          $iterm disconnect
        }
        $iterm connect $net
      }
    }
    dict set touched $name 1
  }
  foreach record $records {
    switch [lindex $record 0] {
      remove {
        set inst [$block findInst [lindex $record 1]]
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            dict set touched [[$iterm getNet] getName] 1
          }
        }
        odb::dbInst_destroy $inst
      }
      drop {
        set net [$block findNet [lindex $record 1]]
        if {$net ne "NULL"} {
          odb::dbNet_destroy $net
        }
        dict unset touched [lindex $record 1]
      }
    }
  }
  puts "eco: [llength $records] changes replayed from [file tail $file]"
  return [dict keys $touched]
}

proc remove_signal_wires {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# Cells that were placed before the session and kept their master are locked
# for legalization, so that only new and resized cells move.
proc lock_placement {before} {
  set cells_before [lindex $before 1]
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {![dict exists $cells_before $name]} continue
    if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  return $locked
}

proc unlock_placement {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# The clock network is traced from the clock pads through every buffer,
# inverter, clock gate and mux up to the register and SRAM clock pins.
proc protect_clocks {} {
  set block [ord::get_db_block]
  set queue {}
  foreach port {clk adc_clk spi_sclk} {
    lappend queue [[[$block findInst u_pad_$port] findITerm p2c] getNet]
  }
  set nets 0
  set cells 0
  array set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[info exists seen([$net getName])]} continue
    set seen([$net getName]) 1
    $net setDoNotTouch 1
    incr nets
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential]} continue
      $inst setDoNotTouch 1
      incr cells
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  puts "eco: $nets clock nets and $cells clock cells dont_touch"
}

# The resizer's edits call back into the global router, which crashed (signal
# 11 in addDirtyNet) unless its incremental mode was open, so every editing
# session opens it and routes the changed nets globally at the end.
proc start_session {sdc} {
  global source_db dont_use min_signal_layer max_signal_layer layer_adjustments
  load_stage $source_db
  set_routing_layers -signal $min_signal_layer-$max_signal_layer
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  set_dont_use $dont_use
  protect_clocks
  remove_fillers
  read_parasitics
  remove_signal_wires
  global_route -start_incremental
}

proc finish_session {before label} {
  global build prefix
  set locked [lock_placement $before]
  detailed_placement
  unlock_placement $locked
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $build/reports/${prefix}_${label}_congestion.rpt
  write_changes $before $build/${prefix}_${label}_changes.txt
}

if {$step eq "func"} {
  start_session $sdc_func
  set before [snapshot]
  report_eco_timing "func before"
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $build/reports/${prefix}_func_before.electrical.rpt

  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  report_eco_timing "func after repair_design"
  repair_sram_outputs
  report_eco_timing "func after SRAM outputs"
  repair_sram_inputs
  report_eco_timing "func after SRAM inputs"
  repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp \
    -sequence $eco_setup_moves
  report_eco_timing "func after setup"
  release_sram_input_buffers
  repair_timing -hold -hold_margin $eco_hold_margin -skip_last_gasp
  report_eco_timing "func after hold"

  finish_session $before func
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $build/reports/${prefix}_func_after.electrical.rpt
  save_stage ${prefix}_func
}

if {$step eq "shift"} {
  start_session constraints/shift.sdc
  set before [snapshot]
  report_eco_timing "shift before"
  release_sram_input_buffers
  repair_timing -hold -hold_margin $eco_hold_margin -skip_last_gasp
  report_eco_timing "shift after hold"

  finish_session $before shift
  save_stage ${prefix}_shift
}

# The routed source takes both change lists. The changed nets get global routes
# in the incremental window and lose their wires, and the router keeps every
# other wire.
if {$step eq "route"} {
  load_stage $source_db
  set_dont_use $dont_use
  set_routing_layers -signal $min_signal_layer-$max_signal_layer
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  remove_fillers
  global_route -start_incremental
  set touched {}
  foreach label {func shift} {
    lappend touched {*}[replay_changes $build/${prefix}_${label}_changes.txt]
  }
  global_route -end_incremental -congestion_report_file $build/reports/${prefix}_route_congestion.rpt
  set block [ord::get_db_block]
  set released 0
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr released
    }
  }
  set unrouted 0
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  puts "eco: [llength [lsort -unique $touched]] nets changed, $unrouted of them without wires for the router"
  check_placement -verbose

  detailed_route -droute_end_iter $route_iterations -output_drc $build/reports/${prefix}_drc.rpt -verbose 1
  set violations [check_antennas -report_file $build/reports/${prefix}_antenna.rpt]
  puts "eco: $violations antenna nets after routing"
  save_stage ${prefix}_route
}

# Gate pins whose cumulative antenna ratio on some layer comes within
# margin_percent of its limit, read from a verbose report of check_antennas
proc near_limit_pins {report margin_percent} {
  set block [ord::get_db_block]
  set stream [open $report]
  set pins [dict create]
  set pin ""
  set ratio 0.0
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} continue
    if {[regexp {^\s*Cumulative area ratio:\s+([\d.]+)} $line -> ratio]} continue
    if {[regexp {^\s*Required ratio:\s+([\d.]+) \(Cumulative area\)} $line -> limit]} {
      if {$limit > 0 && $ratio >= (1.0 - $margin_percent / 100.0) * $limit} {
        dict set pins $pin [format "%.1f of %.0f" $ratio $limit]
      }
    }
  }
  close $stream
  set found {}
  dict for {name figure} $pins {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
      error "eco: antenna report names $name, which is not in the design"
    }
    puts "eco: $name at a cumulative ratio of $figure"
    lappend found $iterm
  }
  return $found
}

# A diode beside each pin, unless its net is at the fanout limit. A diode
# already on the net does not count, since the ratio shows that none joins the
# pin's own lower metal. Returns the new cells with their pins.
proc insert_pin_diodes {iterms diode_master fanout_limit} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $diode_master]
  set index 0
  set created {}
  foreach iterm $iterms {
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    set loads [llength [lmap load [$net getITerms] {expr {[$load isInputSignal] ? 1 : [continue]}}]]
    if {$loads >= $fanout_limit} {
      puts "eco: no diode for [[$iterm getInst] getName]/[[$iterm getMTerm] getName], [$net getName] has $loads loads"
      continue
    }
    while {[$block findInst margin_diode_$index] ne "NULL"} {
      incr index
    }
    set diode [odb::dbInst_create $block $master margin_diode_$index]
    $diode setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    lappend created [list $diode $iterm]
  }
  puts "eco: [llength $created] diodes at pins near the antenna limit"
  return $created
}

# Antenna repair in a session of its own: in the routing session the router
# refused the repaired guides as congested (DRT-0352).
if {$step eq "antenna"} {
  load_stage $source_db
  set_dont_use $dont_use
  set_routing_layers -signal $min_signal_layer-$max_signal_layer
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }

  # SRAM pins that the round's edits left without a diode
  source flow/sram_diodes.tcl
  lassign [missing_sram_diodes $sram_diode_reach $sram_diode_fanout_limit] missing full
  puts "eco: [llength $missing] SRAM pins without a diode, $full more on nets at the fanout limit"

  # Pins near the limit get a diode too. The GDS counts a little more metal
  # than the router's check: run 033 left a hold cell's input at 198.1 here
  # and at 201.9 in the GDS.
  check_antennas -verbose -report_file $build/reports/${prefix}_antenna_ratios.rpt
  set near [near_limit_pins $build/reports/${prefix}_antenna_ratios.rpt $eco_antenna_near_margin]

  if {[llength $missing] || [llength $near]} {
    global_route -start_incremental
    set nets [legalize_sram_diodes [insert_sram_diodes $antenna_diode $sram_diode_reach $sram_diode_fanout_limit]]
    set before [snapshot]
    set created [insert_pin_diodes $near $antenna_diode $sram_diode_fanout_limit]
    set locked [lock_placement $before]
    detailed_placement
    unlock_placement $locked
    foreach entry $created {
      lappend nets [[[[lindex $entry 0] findITerm A] getNet] getName]
    }
    global_route -end_incremental
    set block [ord::get_db_block]
    foreach name [lsort -unique $nets] {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    detailed_route -droute_end_iter $route_iterations -output_drc $build/reports/${prefix}_drc.rpt -verbose 1
  }

  set violations [check_antennas]
  for {set round 1} {$violations > 0 && $round <= $eco_antenna_rounds} {incr round} {
    repair_antennas $antenna_diode -iterations 1 -ratio_margin $eco_antenna_margin
    detailed_route -droute_end_iter $route_iterations -output_drc $build/reports/${prefix}_drc.rpt -verbose 1
    set violations [check_antennas -report_file $build/reports/${prefix}_antenna.rpt]
    puts "eco: antenna round $round, $violations nets left"
  }
  filler_placement $fill_cells
  check_placement -verbose
  global_connect
  save_stage ${prefix}_eco
}
