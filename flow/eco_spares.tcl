# Metal-only ECO: the map of eco/ rewires spare cells on the routed database
#
# ECO_STEP picks the session. route reads the map (ECO_MAP) on a copy of the
# signed-off database (ECO_SOURCE), rewires the spares and the nets that the
# map names, and routes only those nets again. antenna repairs antenna
# violations by routing alone. Neither session adds, removes, moves, flips or
# resizes a cell, fillers and decaps included.
source flow/setup.tcl
source flow/settings/routing.tcl
source flow/settings/scan.tcl
source flow/settings/spares.tcl
source flow/settings/eco_spares.tcl
set step $::env(ECO_STEP)
set source_db $::env(ECO_SOURCE)
set prefix $::env(ECO_PREFIX)
file mkdir $build/reports

load_stage $source_db
set_routing_layers -signal $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set cells_file $build/${prefix}_cells.txt

# every cell with its master, place and orientation
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# The start's cells are written by the route session before its first edit.
proc check_cells {} {
  global cells_file
  set stream [open $cells_file]
  set start [read $stream]
  close $stream
  set now [cell_places]
  set changed 0
  dict for {name place} $start {
    if {![dict exists $now $name]} {
      set found removed
    } elseif {[dict get $now $name] ne $place} {
      set found [dict get $now $name]
    } else {
      continue
    }
    if {[incr changed] <= 10} {
      puts "eco_spares: $name was $place, now $found"
    }
  }
  dict for {name place} $now {
    if {![dict exists $start $name]} {
      if {[incr changed] <= 10} {
        puts "eco_spares: $name is new, $place"
      }
    }
  }
  if {$changed} {
    error "eco_spares: $changed cells differ from the start in presence, master, place or orientation"
  }
  puts "eco_spares: [dict size $now] cells, each with the start's master, place and orientation"
}

proc drc_count {report} {
  if {![file exists $report]} {
    return 0
  }
  set stream [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  return $count
}

proc antenna_nets {report} {
  set stream [open $report]
  set found [regexp -all -line -inline {^Net: (\S+)} [read $stream]]
  close $stream
  return [lsort -unique [lmap {line name} $found {set name}]]
}

proc route_details {label} {
  global route_iterations build prefix
  set report $build/reports/${prefix}_${label}_drc.rpt
  detailed_route -droute_end_iter $route_iterations -output_drc $report -verbose 1
  return [drc_count $report]
}

proc elapsed {start} {
  return [expr {[clock seconds] - $start}]
}

proc report_counts {antennas drc_violations} {
  global build prefix
  set counts {}
  foreach name {claimed new touched} {
    set stream [open $build/${prefix}_$name.txt]
    lappend counts [llength [regexp -all -inline {\S+} [read $stream]]]
    close $stream
  }
  puts "eco_spares: [lindex $counts 0] claimed, [lindex $counts 1] new nets, [lindex $counts 2] touched nets,\
    $antennas antenna nets, $drc_violations DRC violations"
}

if {$step eq "route"} {
  set stream [open $cells_file w]
  puts -nonewline $stream [cell_places]
  close $stream

  # ---------------------------------------------------------------- map

  set map_file $::env(ECO_MAP)
  set stream [open $map_file]
  set lines [split [read $stream] "\n"]
  close $stream

  set problems {}
  proc problem {number message} {
    global problems map_file
    lappend problems "$map_file:$number: $message"
  }

  # the pin named INSTANCE/PIN, or an empty string with a problem noted
  proc find_pin {number text} {
    global block
    set split [string last / $text]
    set inst [$block findInst [string range $text 0 [expr {$split - 1}]]]
    if {$split < 1 || $inst eq "NULL"} {
      problem $number "no cell for $text"
      return ""
    }
    set iterm [$inst findITerm [string range $text [expr {$split + 1}] end]]
    if {$iterm eq "NULL" || (![$iterm isInputSignal] && ![$iterm isOutputSignal])} {
      problem $number "[[$inst getMaster] getName] [$inst getName] has no signal pin for $text"
      return ""
    }
    return $iterm
  }

  set fields_of {tap 2 claim 1 net 1 connect 2 move 2}
  set taps [dict create]
  set new_nets [dict create]
  set claimed [dict create]
  set edits {}
  set drivers [dict create]
  set loads [dict create]
  set pins_named [dict create]
  set used [dict create]
  set number 0
  foreach line $lines {
    incr number
    set arguments [lassign [regexp -all -inline {\S+} [regsub {#.*} $line {}]] directive]
    if {$directive eq ""} continue
    if {![dict exists $fields_of $directive]} {
      problem $number "unknown directive $directive"
      continue
    }
    if {[llength $arguments] != [dict get $fields_of $directive]} {
      problem $number "$directive takes [dict get $fields_of $directive] fields"
      continue
    }

    switch $directive {
      tap {
        lassign $arguments name text
        if {[dict exists $taps $name] || [dict exists $new_nets $name]} {
          problem $number "$name is declared twice"
          continue
        }
        set iterm [find_pin $number $text]
        if {$iterm eq ""} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
          problem $number "$text has no signal net to tap"
          continue
        }
        dict set taps $name $net
        puts "eco_spares: $name is [$net getName], [llength [$net getITerms]] pins"
      }
      claim {
        set name [lindex $arguments 0]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
          problem $number "no cell $name"
          continue
        }
        if {![regexp {^spare_(.+)_([a-z0-9]+)_[0-9]+$} $name -> island kind] ||
            ![dict exists $spare_masters $kind] || $kind eq "tie"} {
          problem $number "$name is not a spare gate or flop"
          continue
        }
        # The clock tree may have sized a spare flop.
        set master [[$inst getMaster] getName]
        set masters [expr {$kind eq "flop" ? [dict values $scan_map] : [dict get $spare_masters $kind]}]
        if {$master ni $masters} {
          problem $number "$name is $master, not a spare $kind"
          continue
        }
        if {[dict exists $claimed $name]} {
          problem $number "$name is claimed twice"
          continue
        }
        dict set claimed $name [list $inst $number]
      }
      net {
        set name [lindex $arguments 0]
        if {![string match $eco_net_prefix* $name]} {
          problem $number "new net $name does not start with $eco_net_prefix"
          continue
        }
        if {[dict exists $taps $name] || [dict exists $new_nets $name] || [$block findNet $name] ne "NULL"} {
          problem $number "net $name is declared twice or exists already"
          continue
        }
        dict set new_nets $name $number
      }
      connect -
      move {
        lassign $arguments text name
        set iterm [find_pin $number $text]
        if {$iterm eq ""} continue
        if {[dict exists $pins_named $text]} {
          problem $number "$text is rewired twice"
          continue
        }
        dict set pins_named $text 1
        set inst_name [[$iterm getInst] getName]
        set pin [[$iterm getMTerm] getName]
        if {$directive eq "move"} {
          if {![dict exists $taps $name] && ![dict exists $new_nets $name]} {
            problem $number "$name is not declared by tap or net above"
            continue
          }
          if {[string match spare_* $inst_name]} {
            problem $number "$inst_name is a spare cell, which takes connect"
            continue
          }
          if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            problem $number "only an input pin on a net can move"
            continue
          }
        } else {
          if {![dict exists $taps $name] && ![dict exists $new_nets $name]} {
            problem $number "$name is not declared by tap or net above"
            continue
          }
          if {[regexp {^spare_.+_flop_[0-9]+$} $inst_name] && $pin in $eco_flop_kept_pins} {
            problem $number "spare flop $inst_name keeps its $pin"
            continue
          }
        }
        if {[$iterm isOutputSignal]} {
          if {![dict exists $new_nets $name]} {
            problem $number "output $text can drive only a new net, and $name is tapped"
            continue
          }
          if {[dict exists $drivers $name]} {
            problem $number "$name is driven by [dict get $drivers $name] already"
            continue
          }
          dict set drivers $name $text
        } else {
          dict lappend loads $name $text
        }
        lappend edits [list $number $directive $iterm $name]
      }
    }
  }

  foreach edit $edits {
    lassign $edit number directive iterm
    set inst_name [[$iterm getInst] getName]
    if {$directive eq "connect" && ![dict exists $claimed $inst_name]} {
      problem $number "$inst_name is not claimed"
    }
    dict set used $inst_name 1
  }
  dict for {name number} $new_nets {
    if {![dict exists $drivers $name]} {
      problem $number "new net $name has no driver"
    }
    if {![dict exists $loads $name]} {
      problem $number "new net $name has no load"
    }
  }
  dict for {name claim} $claimed {
    if {![dict exists $used $name]} {
      problem [lindex $claim 1] "$name is claimed but nothing connects to it"
    }
  }
  if {[llength $problems]} {
    puts [join $problems "\n"]
    error "eco_spares: [llength $problems] problems in $map_file, nothing changed"
  }

  # ---------------------------------------------------------------- edits

  set start [clock seconds]
  global_route -start_incremental

  dict for {name claim} $claimed {
    [lindex $claim 0] setDoNotTouch 0
  }
  set nets $taps
  dict for {name number} $new_nets {
    dict set nets $name [odb::dbNet_create $block $name]
  }

  # The spares' tie nets are dont_touch and refuse a change, so each net's
  # flag is lifted only around the edit and then set as it was.
  set touched [dict create]
  foreach edit $edits {
    lassign $edit number directive iterm name
    set net [dict get $nets $name]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      set kept [$old isDoNotTouch]
      $old setDoNotTouch 0
      $iterm disconnect
      $old setDoNotTouch $kept
      dict set touched [$old getName] $old
    }
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $kept
    dict set touched [$net getName] $net
  }

  set released 0
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr released
    }
  }
  global_route -end_incremental -congestion_report_file $build/reports/${prefix}_congestion.rpt
  puts "eco_spares: [dict size $claimed] claimed, [dict size $new_nets] new nets,\
    [dict size $touched] nets touched, $released of them lost their wires, global route [elapsed $start] s"

  # the map's cells and nets, for the summaries and the picture
  set lists [dict create \
    claimed [dict keys $claimed] \
    new [dict keys $new_nets] \
    tapped [lmap net [dict values $taps] {$net getName}] \
    touched [dict keys $touched]]
  dict for {name names} $lists {
    set stream [open $build/${prefix}_$name.txt w]
    puts $stream [join [lsort -unique $names] "\n"]
    close $stream
  }

  # ---------------------------------------------------------------- detailed route

  set start [clock seconds]
  set drc_violations [route_details route]
  set unrouted 0
  dict for {name net} $touched {
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
      puts "eco_spares: $name has no wires"
      incr unrouted
    }
  }
  set antennas [check_antennas -report_file $build/reports/${prefix}_route_antenna.rpt]
  puts "eco_spares: detailed route [elapsed $start] s, $unrouted touched nets without wires"
  check_cells
  report_counts $antennas $drc_violations
  save_stage ${prefix}_route
}

# Antenna repair without diodes: only the net's guides change, so it keeps
# its pins and every cell stays where it is.
proc lift_guides {net} {
  global tech eco_antenna_lift max_signal_layer
  set stack {}
  for {set level 1} {$level <= [[$tech findLayer $max_signal_layer] getRoutingLevel]} {incr level} {
    lappend stack [[$tech findRoutingLayer $level] getName]
  }
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isConnectedToTerm]]
  }
  $net clearGuides
  set made [dict create]
  foreach guide $guides {
    lassign $guide layer x0 y0 x1 y1 term
    if {$term} {
      set layers [lrange $stack [lsearch $stack $layer] end]
    } elseif {[dict exists $eco_antenna_lift $layer]} {
      set layers [list [dict get $eco_antenna_lift $layer]]
    } else {
      set layers [list $layer]
    }
    foreach name $layers {
      if {[dict exists $made [list $name $x0 $y0 $x1 $y1]]} continue
      dict set made [list $name $x0 $y0 $x1 $y1] 1
      set layer_object [$tech findLayer $name]
      set created [odb::dbGuide_create $net $layer_object $layer_object [odb::new_Rect $x0 $y0 $x1 $y1] 0]
      $created setIsConnectedToTerm $term
    }
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

if {$step eq "antenna"} {
  set report $build/reports/${prefix}_antenna_0.rpt
  set antennas [check_antennas -report_file $report]
  set drc_violations [drc_count $build/reports/${prefix}_route_drc.rpt]
  set lifted [dict create]
  for {set round 1} {$antennas > 0 && $round <= $eco_antenna_rounds} {incr round} {
    set start [clock seconds]
    foreach name [antenna_nets $report] {
      lift_guides [$block findNet $name]
      dict set lifted $name 1
    }
    set drc_violations [route_details antenna_$round]
    set report $build/reports/${prefix}_antenna_$round.rpt
    set antennas [check_antennas -report_file $report]
    puts "eco_spares: antenna round $round, [dict size $lifted] nets lifted so far, $antennas antenna nets left,\
      $drc_violations DRC violations, [elapsed $start] s"
  }
  if {[dict size $lifted]} {
    puts "eco_spares: nets routed on Metal4 and Metal5 against antennas: [lsort [dict keys $lifted]]"
  }
  check_cells
  report_counts $antennas $drc_violations
  save_stage ${prefix}_eco
}
