# Second ECO round on the routed database, against the sign-off's extracted
# parasitics. ECO2_STEP picks the session: func, shift, route or antenna.
source flow/setup.tcl
source flow/settings/placement.tcl
source flow/settings/routing.tcl
source flow/settings/eco.tcl
set step $::env(ECO2_STEP)
set spef_dir $::env(ECO2_SPEF_DIR)

# Changed nets are estimated from placement and every other net keeps the
# sign-off's extraction. That one scales capacitance by 1.12 at the slow
# corner, where it read setup 0.9 ns worse than the flow's own extraction.
proc read_signoff_parasitics {} {
  global spef_dir
  set_wire_layers
  estimate_parasitics -placement
  read_spef -corner slow $spef_dir/slow_1p08V_125C.spef
  read_spef -corner fast $spef_dir/fast_1p32V_m40C.spef
}

proc report_eco_timing {label} {
  puts [format "eco2: %s setup %.3f ns, tns %.3f ns, hold %.3f ns" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

proc report_electrical {label} {
  global build
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $build/reports/eco2_$label.electrical.rpt
}

# A driver over the fanout limit gets a twin on the same input, which takes
# the eastern half of its loads.
proc split_driver {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set master [$inst getMaster]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set output $iterm }
    if {[$iterm isInputSignal]} { set input $iterm }
  }
  set net [$output getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $output} continue
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $iterm $x $y]
  }
  set loads [lsort -real -index 1 $loads]
  set half [expr {[llength $loads] / 2}]
  set far [lrange $loads $half end]

  set twin [odb::dbInst_create $block $master ${name}_split]
  set twin_net [odb::dbNet_create $block "[$net getName]_split"]
  $twin_net setSigType [$net getSigType]
  [$twin findITerm [[$input getMTerm] getName]] connect [$input getNet]
  [$twin findITerm [[$output getMTerm] getName]] connect $twin_net
  set x_sum 0
  set y_sum 0
  foreach load $far {
    lassign $load iterm x y
    $iterm disconnect
    $iterm connect $twin_net
    incr x_sum $x
    incr y_sum $y
  }
  set count [llength $far]
  $twin setLocation [expr {$x_sum / $count}] [expr {$y_sum / $count}]
  $twin setPlacementStatus PLACED
  puts "eco2: $name split, $count of [llength $loads] loads moved to ${name}_split"
}

# Some nets detour around the SRAMs, so their routed load is several times
# the placement estimate and repair_design leaves them. Each driver left over
# its slew or capacitance limit is therefore mended by hand: a buffer is
# sized up, and a gate or an SRAM output gets a strong buffer beside it. The
# SRAM's registers stay where they are, because moving them lengthens their
# clock leaves.
proc repair_long_nets {} {
  global build eco2_long_net_buffer
  set report $build/reports/eco2_long_nets.rpt
  report_check_types -max_slew -max_capacitance -violators > $report
  set stream [open $report]
  set nets {}
  while {[gets $stream line] >= 0} {
    if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} continue
    if {[string match u_pad_* $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    dict set nets [get_full_name $net] 1
  }
  close $stream

  set block [ord::get_db_block]
  set count 0
  foreach name [dict keys $nets] {
    set db_net [$block findNet $name]
    if {$db_net eq "NULL"} {
      set db_net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    set name [$db_net getName]
    set driver ""
    foreach iterm [$db_net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    lassign [$driver getAvgXY] found x y

    if {[string match sg13g2_buf_* $master]} {
      replace_cell [$inst getName] $eco2_long_net_buffer
      puts "eco2: [$inst getName] $master sized to $eco2_long_net_buffer"
    } else {
      set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      insert_buffer -buffer_cell $eco2_long_net_buffer -net $name -location $location \
        -buffer_name long_net_buffer_$count -net_name long_net_$count
      puts "eco2: $name buffered at the driver [$inst getName]"
    }
    incr count
  }
  puts "eco2: $count long nets mended"
}

# A register hung on a clock trunk, far from its driver, breaks the clock pin
# slew limit. It moves to the nearest leaf buffer on that trunk that has a
# free load, which gives it the latency of its neighbours.
proc move_to_leaf {name} {
  set block [ord::get_db_block]
  set sink [[$block findInst $name] findITerm CLK]
  set trunk [$sink getNet]
  lassign [$sink getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach iterm [$trunk getITerms] {
    set inst [$iterm getInst]
    if {![string match clkbuf_leaf_* [$inst getName]]} continue
    set output [$inst findITerm X]
    set leaf [$output getNet]
    if {[llength [$leaf getITerms]] > 8} continue
    lassign [$output getAvgXY] found leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    puts "eco2: no leaf with a free load for $name"
    return
  }
  $sink disconnect
  $sink connect $best
  puts "eco2: $name moved from [$trunk getName] to [$best getName]"
}

file mkdir $build/reports

if {$step eq "func"} {
  load_stage $::env(ECO2_SOURCE)
  set ::clock_tree_built 1
  read_sdc $sdc_func
  set_propagated_clock [all_clocks]
  set_dont_use $dont_use
  remove_fillers
  split_driver clkbuf_0_u_core.u_detector.detector_clk
  move_to_leaf {u_core.u_profile.g_pair\[3\].u_pair.write_power\[6\]$_DFF_PN0_}
  read_signoff_parasitics
  report_eco_timing "func before"
  report_electrical func_before

  repair_design -slew_margin $eco2_slew_margin -cap_margin $eco2_cap_margin
  report_eco_timing "func after repair_design"
  repair_long_nets
  report_eco_timing "func after long nets"

  repair_timing -setup -setup_margin $eco2_setup_margin -skip_last_gasp \
    -sequence $eco2_setup_moves
  report_eco_timing "func after setup"

  set chained [get_cells -quiet rebuffer*]
  puts "eco2: [llength $chained] rebuffer cells"

  repair_timing -hold -hold_margin $eco_hold_margin -skip_last_gasp
  report_eco_timing "func after hold"

  detailed_placement
  check_placement -verbose
  report_electrical func_after
  report_checks -path_delay max -group_path_count 10 -format end -corner slow \
    > $build/reports/eco2_func.timing.rpt
  save_stage 5_4_func
}

# Shift mode alone: with the functional constraints underneath, their false
# path on the scan data pins hid the hold check from scan_in into the chain.
if {$step eq "shift"} {
  load_stage $build/5_4_func.odb
  set ::clock_tree_built 1
  read_sdc constraints/shift.sdc
  set_propagated_clock [all_clocks]
  set_dont_use $dont_use
  read_signoff_parasitics
  report_eco_timing "shift before"

  repair_timing -hold -hold_margin $eco_hold_margin -skip_last_gasp
  report_eco_timing "shift after hold"

  detailed_placement
  check_placement -verbose
  save_stage 5_4_shift
}

if {$step eq "route"} {
  load_stage $build/5_4_shift.odb
  set_dont_use $dont_use
  set_routing_layers -signal $min_signal_layer-$max_signal_layer
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }

  # Every signal wire goes and the design is routed afresh, as in the first
  # round, because the router does not read the old jogs at the SRAM and pad
  # pins back (DRT-1010).
  set removed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr removed
    }
  }
  puts "eco2: wires of $removed nets removed"

  # The SRAM channel mouths stay slightly over capacity, as at the global
  # route stage, and antenna repair waits for the routed wires because its
  # reroutes there run the overflow iterations again.
  global_route -congestion_iterations 50 -allow_congestion \
    -congestion_report_file $build/reports/eco2_congestion.rpt
  filler_placement $fill_cells
  check_placement -verbose
  global_connect

  detailed_route -droute_end_iter $route_iterations -output_drc $build/reports/eco2_drc.rpt -verbose 1
  check_antennas -report_file $build/reports/eco2_route_antenna.rpt
  save_stage 5_4_route
}

# The nets over the antenna limit get diodes against their routed wires and
# the router runs once more. This takes a session of its own: in the routing
# session the router refused the repaired guides as congested (DRT-0352).
if {$step eq "antenna"} {
  load_stage $build/5_4_route.odb
  set_dont_use $dont_use
  set_routing_layers -signal $min_signal_layer-$max_signal_layer
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set violations [check_antennas]
  for {set round 1} {$violations > 0 && $round <= $eco2_antenna_rounds} {incr round} {
    remove_fillers
    repair_antennas $antenna_diode -iterations 1 -ratio_margin $eco2_antenna_margin
    filler_placement $fill_cells
    global_connect
    detailed_route -droute_end_iter $route_iterations -output_drc $build/reports/eco2_drc.rpt -verbose 1
    set violations [check_antennas -report_file $build/reports/eco2_antenna.rpt]
    puts "eco2: antenna round $round, $violations nets left"
  }
  save_stage 5_4_eco2
}
