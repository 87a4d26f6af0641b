# Release 2.1 spare-cell map on release 2.0's routed database, as doc/eco_map.rst
# Run as: ECO_MAP_DB=... ECO_MAP_SPEF_DIR=... openroad -no_init -no_splash -threads 4 -exit scripts/eco_map_report.tcl
source flow/settings/common.tcl
source flow/settings/scan.tcl
source flow/settings/spares.tcl
source flow/settings/placement.tcl

proc setting {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}
set odb [setting ECO_MAP_DB build/flow/eco2/6_final.odb]
set spef_dir [setting ECO_MAP_SPEF_DIR build/signoff/full/parasitics]
set map_file [setting ECO_MAP_FILE eco/map.txt]
set doc_file [setting ECO_MAP_DOC doc/eco_map.rst]
set work_dir build/eco_map
set spefs [dict create slow $spef_dir/slow_1p08V_125C.spef fast $spef_dir/fast_1p32V_m40C.spef]
foreach file [list $odb $map_file {*}[dict values $spefs]] {
  if {![file exists $file]} {
    puts "eco_map_report: FAIL ($file is missing)"
    exit 1
  }
}
file mkdir $work_dir

# Limits, the map's rules and release 2.0's worst path
set data_slew_limit 1.0
set sram_slew_limit 0.595
set fanout_limit 8
set spare_wire_limit 150.0
set antenna_ratio_limit 200.0
set reference_path_pin {u_core.u_profile.g_pair?1?.u_sram_a.u_macro/A_DIN?16?}
set reference_path_slack 0.131

# ---------------------------------------------------------------- views

set_thread_count 4
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $corner_libs($corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $odb
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -signal -layer $wire_rc_signal_layer
set_wire_rc -clock -layer $wire_rc_clock_layer
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set cap_per_micron [expr {[est::wire_signal_capacitance [sta::find_scene slow]] * 1e-6}]

# Antenna gate area of every input pin of the standard cells
set gate_area [dict create]
foreach lef $cell_lefs {
  set channel [open $lef]
  set macro ""
  set pin ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} continue
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
    if {[regexp {ANTENNAGATEAREA\s+([0-9.]+)} $line -> area]} {
      dict set gate_area $macro/$pin $area
    }
  }
  close $channel
}

# ---------------------------------------------------------------- map

set directives {}
set notes [dict create]
set channel [open $map_file]
while {[gets $channel line] >= 0} {
  set note ""
  set hash [string first "#" $line]
  if {$hash >= 0} {
    set note [string trim [string range $line [expr {$hash + 1}] end]]
    set line [string range $line 0 [expr {$hash - 1}]]
  }
  set fields [regexp -all -inline {\S+} $line]
  if {![llength $fields]} continue
  lappend directives $fields
  if {[lindex $fields 0] in {tap net} && $note ne ""} {
    dict set notes [lindex $fields 1] $note
  }
}
close $channel

proc split_pin {text} {
  set slash [string last "/" $text]
  list [string range $text 0 [expr {$slash - 1}]] [string range $text [expr {$slash + 1}] end]
}

proc find_iterm {text} {
  global block
  lassign [split_pin $text] inst_name pin_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "no pin $text"
  }
  return $iterm
}

# Taps, claims, new nets and the nets that a move takes a pin from
set taps {}
set claimed {}
set new_nets {}
set cut_nets {}
set moved_pins {}
set diodes {}
foreach fields $directives {
  lassign $fields directive first second
  switch $directive {
    tap {
      set net [[find_iterm $second] getNet]
      if {$net eq "NULL" || [$net getName] ne $first} {
        puts "eco_map_report: FAIL ($second is not on $first)"
        exit 1
      }
      lappend taps $first
    }
    claim {
      lappend claimed $first
    }
    net {
      lappend new_nets $first
    }
    move {
      set net [[find_iterm $first] getNet]
      if {$net ne "NULL" && [$net getName] ni $taps && [$net getName] ni $cut_nets} {
        lappend cut_nets [$net getName]
      }
      foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
          lappend diodes "[[$iterm getInst] getName] on [$net getName]"
        }
      }
      lappend moved_pins $first
    }
  }
}
set existing_nets [concat $taps $cut_nets]

# Spare cells by island and kind
set island_names [lmap {island x y mix} $spare_islands {set island}]
set spares [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(.+)_([a-z0-9]+)_[0-9]+$} [$inst getName] -> island kind]} continue
  if {$kind eq "tie"} continue
  dict lappend spares $island [list [$inst getName] $kind]
}

# ---------------------------------------------------------------- measures

proc micron {value} {
  ord::dbu_to_microns $value
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [micron $x] [micron $y]
}

proc inst_xy {inst} {
  set box [$inst getBBox]
  list [micron [expr {([$box xMin] + [$box xMax]) / 2}]] [micron [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc iterm_name {iterm} {
  string map {"\\" ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc sta_pin {iterm} {
  set name [iterm_name $iterm]
  set pins [get_pins -quiet [string map {[ ? ] ?} $name]]
  foreach pin $pins {
    if {[get_full_name $pin] eq $name} {
      return $pin
    }
  }
  error "no timing pin for $name"
}

proc pin_slew {pin} {
  utl::redirectStringBegin
  report_slews -corner slow -digits 3 $pin
  set text [utl::redirectStringEnd]
  set worst ""
  foreach {-> value} [regexp -all -inline {:([0-9.]+)} $text] {
    set worst [expr {$worst eq "" ? $value : max($worst, $value)}]
  }
  if {$worst eq ""} {
    error "no slew at [get_full_name $pin]: $text"
  }
  return $worst
}

# A trunk along the median of the pins, on whichever axis gives the shorter
# tree, for the longest straight run on one layer direction.
proc trunk_runs {points} {
  set best {}
  foreach axis {0 1} {
    set other [expr {1 - $axis}]
    set along [lsort -real [lmap point $points {lindex $point $axis}]]
    set across [lsort -real [lmap point $points {lindex $point $other}]]
    set median [lindex $across [expr {[llength $across] / 2}]]
    set trunk [expr {[lindex $along end] - [lindex $along 0]}]
    set branch 0.0
    set total $trunk
    foreach point $points {
      set length [expr {abs([lindex $point $other] - $median)}]
      set branch [expr {max($branch, $length)}]
      set total [expr {$total + $length}]
    }
    if {$best eq "" || $total < [lindex $best 0]} {
      set best [expr {$axis == 0 ? [list $total $trunk $branch] : [list $total $branch $trunk]}]
    }
  }
  return $best
}

# Figures of one net: driver, loads, lengths, slews and straight runs
proc net_figures {name} {
  global block cap_per_micron gate_area sram_master
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    return {}
  }
  set driver ""
  set loads 0
  set points {}
  set pins {}
  set smallest_gate ""
  set sram 0
  foreach iterm [$net getITerms] {
    lappend points [iterm_xy $iterm]
    set pin [sta_pin $iterm]
    lappend pins [list [iterm_name $iterm] [pin_slew $pin] [$iterm isOutputSignal]]
    if {[$iterm isOutputSignal]} {
      set driver "[[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName])"
    } else {
      incr loads
      if {[[[$iterm getInst] getMaster] getName] eq $sram_master} {
        set sram 1
      }
      set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
      if {[dict exists $gate_area $key]} {
        set area [dict get $gate_area $key]
        if {$smallest_gate eq "" || $area < $smallest_gate} {
          set smallest_gate $area
        }
      }
    }
  }
  set xs [lsort -real [lmap point $points {lindex $point 0}]]
  set ys [lsort -real [lmap point $points {lindex $point 1}]]
  set hpwl [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
  set wire_cap [sta::Net_wire_capacitance [get_nets $name] [sta::find_scene slow] max]
  lassign [trunk_runs $points] tree horizontal vertical
  set worst 0.0
  foreach pin $pins {
    set worst [expr {max($worst, [lindex $pin 1])}]
  }
  dict create driver $driver loads $loads hpwl $hpwl steiner [expr {$wire_cap / $cap_per_micron}] \
    worst_slew $worst pins $pins horizontal $horizontal vertical $vertical smallest_gate $smallest_gate sram $sram
}

# First driver behind a net that is not a buffer, inverter or delay cell
proc signal_source {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return "port [[lindex [$net getBTerms] 0] getName]"
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return "undriven [$net getName]"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      return "[$inst getName] ($master)"
    }
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return "undriven"
}

proc nearest_free_buffer {place} {
  global spares claimed block
  set best ""
  dict for {island entries} $spares {
    foreach entry $entries {
      lassign $entry name kind
      if {$kind ne "buf" || $name in $claimed} continue
      set far [distance $place [inst_xy [$block findInst $name]]]
      if {$best eq "" || $far < [lindex $best 1]} {
        set best [list $name $far]
      }
    }
  }
  return $best
}

# Worst slew of a net estimated on Metal5 alone, the fix offered for a slow one
proc upper_layer_slew {name} {
  global wire_rc_signal_layer
  set_wire_rc -signal -layer Metal5
  est::estimate_parasitic_net [get_nets $name]
  sta::delays_invalid
  set slew [dict get [net_figures $name] worst_slew]
  set_wire_rc -signal -layer $wire_rc_signal_layer
  est::estimate_parasitic_net [get_nets $name]
  sta::delays_invalid
  return $slew
}

proc slack {delay corner args} {
  set paths [find_timing_paths -path_delay $delay -corner $corner {*}$args]
  if {![llength $paths]} {
    return ""
  }
  expr {[[lindex $paths 0] slack] * 1e9}
}

# Setup at both corners and hold at both corners
proc slacks {args} {
  set result {}
  foreach {delay corner} {max slow max fast min slow min fast} {
    lappend result [slack $delay $corner {*}$args]
  }
  return $result
}

proc measure {label} {
  global existing_nets new_nets figures timing endpoints taps moved_pins block reference_path_pin
  foreach name [concat $existing_nets $new_nets] {
    dict set figures $label $name [net_figures $name]
  }
  foreach endpoint $endpoints {
    dict set timing $label to:$endpoint [slacks -to [sta_pin [find_iterm $endpoint]]]
  }
  foreach name $taps {
    foreach iterm [[$block findNet $name] getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set timing $label through:$name [slacks -through [sta_pin $iterm]]
      }
    }
  }
  foreach text $moved_pins {
    dict set timing $label through:$text [slacks -through [sta_pin [find_iterm $text]]]
  }
  dict set timing $label reference [slacks -to [get_pins $reference_path_pin]]
  dict set timing $label worst [list [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e9}] \
    [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e9}]]
}

# Endpoints whose cones the map changes: the claimed flops and what the moved
# pins reach
set endpoints {}
foreach fields $directives {
  lassign $fields directive first second
  if {$directive eq "connect" && [lindex [split_pin $first] 1] eq "D"} {
    lappend endpoints $first
  }
}

proc reached_endpoints {iterm} {
  set found {}
  foreach path [find_timing_paths -through [sta_pin $iterm] -path_delay max -group_path_count 100 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [sta::sta_to_db_pin [$path pin]]
    if {$pin ne "NULL"} {
      lappend found "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    }
  }
  return $found
}
foreach text $moved_pins {
  set iterm [find_iterm $text]
  foreach output [[$iterm getInst] getITerms] {
    if {[$output isOutputSignal]} {
      foreach endpoint [reached_endpoints $output] {
        if {$endpoint ni $endpoints} {
          lappend endpoints $endpoint
        }
      }
    }
  }
}

# ---------------------------------------------------------------- release 2.0

set figures [dict create]
set timing [dict create]
estimate_parasitics -placement
measure before_estimate

# The sign-off parasitics, each read once for its corner, as in the flow
foreach corner {slow fast} {
  set spef [dict get $spefs $corner]
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  read_spef -corner $corner $spef
  sta::set_path_divider /
}
measure before_signoff

# ---------------------------------------------------------------- map applied in memory

# Nothing below writes the database.
foreach name $claimed {
  [$block findInst $name] setDoNotTouch 0
}
set cleared {}
foreach fields $directives {
  lassign $fields directive first second
  switch $directive {
    net {
      odb::dbNet_create $block $first
    }
    connect - move {
      set iterm [find_iterm $first]
      set old [$iterm getNet]
      set net [$block findNet $second]
      foreach touched [list $old $net [$iterm getInst]] {
        if {$touched ne "NULL" && [$touched isDoNotTouch]} {
          $touched setDoNotTouch 0
          lappend cleared [$touched getName]
        }
      }
      if {$old ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $net
    }
  }
}
set changed_nets [concat $existing_nets $new_nets]

# New and changed nets on placement estimates, the rest on sign-off parasitics
foreach name $changed_nets {
  est::estimate_parasitic_net [get_nets $name]
}
sta::delays_invalid
measure after_signoff
estimate_parasitics -placement
measure after_estimate

# ---------------------------------------------------------------- report

proc number {value {digits 3}} {
  if {$value eq ""} {
    return "-"
  }
  format "%.${digits}f" $value
}

proc signed {value} {
  if {$value eq ""} {
    return "-"
  }
  format "%+.3f" $value
}

proc pair {before after {digits 0}} {
  if {$before eq ""} {
    return [number $after $digits]
  }
  return "[number $before $digits] > [number $after $digits]"
}

# Simple table, with the database's escapes taken out of the names and
# names that reStructuredText would read as markup set as literals
proc table {titles rows} {
  set rows [lmap row $rows {lmap field $row {literal [string map {"\\" ""} $field]}}]
  set widths [lmap title $titles {string length $title}]
  foreach row $rows {
    set widths [lmap width $widths field $row {expr {max($width, [string length $field])}}]
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set lines [list $rule [table_line $titles $widths] $rule]
  foreach row $rows {
    lappend lines [table_line $row $widths]
  }
  lappend lines $rule ""
  return $lines
}

proc literal {text} {
  if {[regexp {[|*`]|_($|[][\s,.;:!?/'")>-])} $text] && ![string match ``* $text]} {
    return "``$text``"
  }
  return $text
}

proc table_line {fields widths} {
  string trimright [join [lmap field $fields width $widths {format "%-*s" $width $field}] "  "]
}

proc figure {label name key} {
  global figures
  if {![dict exists $figures $label $name $key]} {
    return ""
  }
  dict get $figures $label $name $key
}

set flags {}
set lines [list ".. Generated by scripts/eco_map_report.tcl from $odb, release 2.0's final layout, and $map_file." \
  "   Edit the generator or the map, not this file." ""]
lappend lines "Release 2.1 spare-cell map" "==========================" ""
lappend lines \
  "Release 2.1 adds the interrupt re-arm and the ID revision in the metal layers" \
  "of release 2.0's routed database. The map in $map_file names the spare cells" \
  "that the ECO takes, the existing nets that they tap and the pins that change" \
  "nets. This page was made from that map before any ECO ran, with the map" \
  "applied to the database in memory." ""
lappend lines \
  "The hold counter and the gate on the ``alt_irq`` register's D sit in" \
  "``main_1_0``, the island nearest the ``IRQ_STATUS`` write decode. The island" \
  "has two flops, so bit 2 of the count lives in ``main_2_0``, with a ``buf_4``" \
  "on each leg. The gate takes the interrupt OR ahead of the release 2.0 buffer" \
  "that drives the ``alt_irq`` register, so that register's D net keeps its" \
  "route. The revision needs no gate. Two pins of the read multiplexer trade" \
  "nets: bit 0's address-0 term is replaced by ``!readout_req``, and bit 1 takes" \
  "``!(address == ID || readout_req)`` in place of ``!readout_req``." ""

# Cells
set rows {}
foreach name $claimed {
  set inst [$block findInst $name]
  set inputs {}
  set output ""
  set flop [string match *_flop_* $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    set pin [[$iterm getMTerm] getName]
    if {$flop && $pin ni {D Q}} continue
    if {[$iterm isOutputSignal]} {
      set output "$pin=[$net getName]"
    } elseif {[string match spare_*_low_* [$net getName]]} {
      lappend inputs "$pin=0"
    } else {
      lappend inputs "$pin=[$net getName]"
    }
  }
  set net_name [lindex [split $output =] 1]
  set function [expr {[dict exists $notes $net_name] ? [dict get $notes $net_name] : ""}]
  lappend rows [list $name [[$inst getMaster] getName] $function [join $inputs " "] $output]
}
lappend lines "Cells" "-----" "" \
  "Inputs that the map leaves on a tie net read 0. A flop keeps its clock," \
  "reset, scan pins and chain load, so only its D and Q are shown." ""
lappend lines {*}[table {cell master function inputs output} $rows]

# Clock and reset of the claimed flops, against a flop of the same register block
set reference_flop u_core.u_regs.alt_irq\$_DFF_PN0_
set rows {}
foreach name [concat [lmap name $claimed {expr {[string match *_flop_* $name] ? $name : [continue]}}] \
                [list $reference_flop]] {
  set inst [$block findInst $name]
  set clock [signal_source [[$inst findITerm CLK] getNet]]
  set reset [signal_source [[$inst findITerm RESET_B] getNet]]
  lappend rows [list $name $clock $reset]
  if {$name ne $reference_flop} {
    set reference [$block findInst $reference_flop]
    if {$clock ne [signal_source [[$reference findITerm CLK] getNet]]
        || $reset ne [signal_source [[$reference findITerm RESET_B] getNet]]} {
      lappend flags "``$name`` is not on the clock and reset of ``$reference_flop``."
    }
  }
}
lappend lines "The claimed flops' clock and reset pins lead, through buffers only, to the" \
  "same sources as the ``alt_irq`` register's:" ""
lappend lines {*}[table {flop {clock source} {reset source}} $rows]

# Islands near each tapped driver
set island_points [dict create]
dict for {island entries} $spares {
  set xs [lmap entry $entries {lindex [inst_xy [$block findInst [lindex $entry 0]]] 0}]
  set ys [lmap entry $entries {lindex [inst_xy [$block findInst [lindex $entry 0]]] 1}]
  dict set island_points $island [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
set rows {}
foreach name $taps {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] || [string match spare_* [[$iterm getInst] getName]]} continue
    set place [iterm_xy $iterm]
    set ranked [lsort -real -index 1 [lmap {island point} $island_points {list $island [distance $place $point]}]]
    lappend rows [list $name [iterm_name $iterm] [format "%.0f, %.0f" {*}$place] \
      "[lindex $ranked 0 0] ([number [lindex $ranked 0 1] 0])" \
      "[lindex $ranked 1 0] ([number [lindex $ranked 1 1] 0])"]
  }
}
lappend lines "Each function sits in the island nearest the drivers that it taps. The" \
  "distances run from the driver pin to the mean position of the island's" \
  "cells, in um:" ""
lappend lines {*}[table {tap driver {x, y (um)} nearest {second}} $rows]

# Islands
set kinds [dict keys [dict get $spare_mixes full]]
set rows {}
foreach island $island_names {
  set used {}
  set left {}
  foreach entry [dict get $spares $island] {
    lassign $entry name kind
    if {$name in $claimed} {
      dict incr used $kind
    } else {
      dict incr left $kind
    }
  }
  set used_text [join [lmap kind $kinds {expr {[dict exists $used $kind] ? "$kind [dict get $used $kind]" : [continue]}}] ", "]
  set left_text [join [lmap kind $kinds {expr {[dict exists $left $kind] ? "$kind [dict get $left $kind]" : [continue]}}] ", "]
  lappend rows [list $island [llength [dict get $spares $island]] \
    [expr {$used_text eq "" ? "none" : $used_text}] $left_text]
}
lappend lines "Islands" "-------" "" \
  "Cells are counted by kind, without the tie cells. A flop is an" \
  "``[dict get $spare_masters flop]``, a buf an ``[dict get $spare_masters buf]`` and every other kind" \
  "the drive-1 gate of its name. Every island that the map does not name keeps" \
  "all its cells." ""
lappend lines {*}[table {island cells used left} $rows]

# Nets
set rows {}
foreach name $changed_nets {
  set kind [expr {$name in $new_nets ? "new" : ($name in $taps ? "tap" : "cut")}]
  set driver [figure after_estimate $name driver]
  set loads_before [figure before_estimate $name loads]
  set loads_after [figure after_estimate $name loads]
  set steiner [figure after_estimate $name steiner]
  set slew [figure after_estimate $name worst_slew]
  set extracted [figure before_signoff $name worst_slew]
  set projected $slew
  if {$extracted ne ""} {
    set projected [expr {$slew * $extracted / [figure before_estimate $name worst_slew]}]
  }
  set limit [expr {[figure after_estimate $name sram] ? $sram_slew_limit : $data_slew_limit}]
  lappend rows [list $name $kind $driver [pair $loads_before $loads_after] \
    [pair [figure before_estimate $name hpwl] [figure after_estimate $name hpwl]] \
    [pair [figure before_estimate $name steiner] $steiner] \
    [pair [figure before_estimate $name worst_slew] $slew 3] [number $extracted] \
    [expr {$extracted eq "" ? "-" : [number $projected]}]]
  if {$loads_after > $fanout_limit} {
    lappend flags "``$name`` drives $loads_after loads, over the fanout limit of $fanout_limit."
  }
  if {$projected > $limit} {
    set upper [upper_layer_slew $name]
    lappend flags "``$name`` reaches [number $slew] ns on the estimate and about [number $projected] ns when scaled by its release 2.0 extraction, against the limit of $limit ns at its pins. Fix: route it on Metal4 and Metal5, where the estimate gives [number $upper] ns on Metal5."
  }
  if {$kind eq "new" && $steiner > $spare_wire_limit
      && [regexp {_1\)$} $driver] && [string match spare_* $driver]} {
    set buffer [nearest_free_buffer [inst_xy [$block findInst [lindex $driver 0]]]]
    lappend flags "``$name`` runs [number $steiner 0] um from ``[lindex $driver 0]``, a drive-1 spare, over the [number $spare_wire_limit 0] um rule for a ``buf_4``. Its slew of [number $slew] ns needs no buffer. If the routed net does, ``[lindex $buffer 0]``, [number [lindex $buffer 1] 0] um away, takes it."
  }
}
lappend lines "Nets" "----" "" \
  "Lengths are in um and slews in ns, before > after the map. HPWL is the pins'" \
  "bounding box. The Steiner length is the placement estimate's wire, which the" \
  "timer uses (wire capacitance over $wire_rc_signal_layer's capacitance per um). The slew is the worst at" \
  "any pin of the net at the slow corner, from placement parasitics, so it is an" \
  "estimate. The sign-off column gives release 2.0's slew on its extracted" \
  "parasitics. Routed wires came out longer than the estimate, so the last" \
  "column scales the slew after the map by that net's ratio of extracted to" \
  "estimated slew in release 2.0. A cut net is one that a move takes a pin from." ""
lappend lines {*}[table {net kind driver loads HPWL Steiner {slew (ns)} {sign-off} {scaled}} $rows]

# Pins
set rows {}
foreach name $changed_nets {
  set before [dict create]
  if {[figure before_estimate $name pins] ne ""} {
    foreach entry [figure before_estimate $name pins] {
      dict set before [lindex $entry 0] [lindex $entry 1]
    }
  }
  foreach entry [figure after_estimate $name pins] {
    lassign $entry pin slew output
    set old [expr {[dict exists $before $pin] ? [number [dict get $before $pin]] : "-"}]
    lappend rows [list $name $pin [expr {$output ? "driver" : "load"}] $old [number $slew]]
  }
}
lappend lines "Pin slews" "---------" "" \
  "Slow corner, placement parasitics, in ns. A pin without a figure before the" \
  "map was not on that net in release 2.0." ""
lappend lines {*}[table {net pin role before after} $rows]

# Straight runs and antennas
set rows {}
foreach name $changed_nets {
  set horizontal [figure after_estimate $name horizontal]
  set vertical [figure after_estimate $name vertical]
  set run [expr {max($horizontal, $vertical)}]
  set old_run ""
  if {$name ni $new_nets} {
    set old_run [expr {max([figure before_estimate $name horizontal], [figure before_estimate $name vertical])}]
  }
  set layers [expr {$horizontal >= $vertical ? "Metal3 or Metal5" : "Metal2 or Metal4"}]
  set gate [figure after_estimate $name smallest_gate]
  set width [micron [[$tech findLayer [lindex $layers 0]] getWidth]]
  set ratio [expr {$gate eq "" ? "" : $run * $width / $gate}]
  lappend rows [list $name [pair $old_run $run] $layers [number $gate 4] [number $ratio 0]]
  if {$ratio ne "" && $ratio > $antenna_ratio_limit && ($old_run eq "" || $run > $old_run + 1.0)} {
    lappend flags "``$name`` may run [number $run 0] um on one layer into a [number $gate 4] um2 gate, a ratio of about [number $ratio 0] against [number $antenna_ratio_limit 0]. Fix: a jumper to an upper layer near the gate in the ECO's antenna round."
  }
}
lappend lines "Straight runs and antennas" "--------------------------" "" \
  "The longest straight run of a trunk tree over the pins, on a layer of that" \
  "direction. The ratio is that run's area at minimum width over the smallest" \
  "gate on the net, the worst case in which the run meets only that gate when" \
  "its layer is etched. The kit's cumulative limit on Metal2 to Metal5 is" \
  "[number $antenna_ratio_limit 0]. Only new nets and runs that the map lengthens are flagged, since" \
  "release 2.0's routes passed the antenna check. A run over the limit is" \
  "repaired in the routing, by a jumper to an upper layer near the gate." ""
lappend lines {*}[table {net {run (um)} layers {gate (um2)} ratio} $rows]

# Reserve for repair near every endpoint
set rows {}
foreach endpoint $endpoints {
  set place [iterm_xy [find_iterm $endpoint]]
  set best_pair ""
  dict for {island entries} $spares {
    set inverters {}
    foreach entry $entries {
      lassign $entry name kind
      if {$kind eq "inv" && $name ni $claimed} {
        lappend inverters [list $name [distance $place [inst_xy [$block findInst $name]]]]
      }
    }
    if {[llength $inverters] >= 2} {
      set inverters [lrange [lsort -real -index 1 $inverters] 0 1]
      set far [lindex $inverters 1 1]
      if {$best_pair eq "" || $far < [lindex $best_pair 1]} {
        set best_pair [list [join [lmap entry $inverters {lindex $entry 0}] " "] $far]
      }
    }
  }
  set best_buffer [nearest_free_buffer $place]
  lappend rows [list $endpoint [lindex $best_pair 0] [number [lindex $best_pair 1] 0] \
    [lindex $best_buffer 0] [number [lindex $best_buffer 1] 0]]
}
lappend lines "Repair reserve" "--------------" "" \
  "The nearest free inverter pair and buf_4 for every register input whose" \
  "logic the map changes, with the Manhattan distance in um from the pin to the" \
  "farther cell." ""
lappend lines {*}[table {endpoint {inverter pair} {um} buf_4 {um}} $rows]

# Timing
set rows {}
foreach key [dict keys [dict get $timing after_estimate]] {
  if {$key eq "worst"} continue
  set label [expr {$key eq "reference" ? "pair 1 write data, A_DIN\[16\]" : $key}]
  foreach view {estimate signoff} {
    set before [dict get $timing before_$view $key]
    set after [dict get $timing after_$view $key]
    set row [list $label $view]
    foreach old $before new $after {
      lappend row "[signed $old] > [signed $new]"
    }
    lappend rows $row
    foreach {check corner} {setup slow setup fast hold slow hold fast} new $after {
      if {$new ne "" && $new < 0} {
        lappend flags "``$label`` has $check slack [signed $new] ns at the $corner corner ($view view)."
      }
    }
  }
}
foreach view {estimate signoff} {
  lassign [dict get $timing before_$view worst] setup_before hold_before
  lassign [dict get $timing after_$view worst] setup_after hold_after
  lappend rows [list "whole design" $view "[signed $setup_before] > [signed $setup_after]" "" "" \
    "[signed $hold_before] > [signed $hold_after]"]
}
lappend lines "Timing" "------" "" \
  "Slack in ns, before > after the map, to each register input that the map" \
  "changes (to:), through the driver of each tapped net and through each moved" \
  "pin (through:), and for release 2.0's worst path, which run 018 signed off" \
  "at [signed $reference_path_slack] ns at the slow corner. The estimate view times every net on" \
  "placement parasitics. The sign-off view keeps release 2.0's extracted" \
  "parasitics on every net that the map leaves alone and estimates the rest," \
  "so it is the nearer one where the two differ. A tapped net moves from" \
  "extracted to estimated parasitics in that view, so a path through it can" \
  "look slightly better after the map." \
  "Both are estimates until the ECO is routed and extracted." ""
lappend lines {*}[table {path view {setup slow} {setup fast} {hold slow} {hold fast}} $rows]

# Limits
lappend lines "Limits" "------" ""
if {[llength $diodes]} {
  lappend lines "These antenna diodes sit on nets that a move takes a pin from, and each" \
    "must stay on the side that holds the register pin: ``[join $diodes {``, ``}]``." ""
} else {
  lappend lines "No antenna diode sits on a net that a move takes a pin from." ""
}
if {[llength $cleared]} {
  lappend lines "Besides the claimed cells, the map changes these dont_touch nets and cells," \
    "whose dont_touch the ECO must clear first: ``[join [lsort -unique $cleared] {``, ``}]``." ""
}
if {![llength $flags]} {
  lappend lines "No net, pin or path of the map is over a limit in these estimates." ""
} else {
  lappend lines "These figures are over a limit or a rule in the estimates:" ""
  foreach flag $flags {
    lappend lines "- $flag"
  }
  lappend lines ""
}

# Logic
lappend lines "Logic check" "-----------" ""
set logic $work_dir/logic.txt
if {[file exists $logic] && [file mtime $logic] >= [file mtime $map_file]} {
  lappend lines "The last run of scripts/eco_map_logic.py on this map:" "" "::" ""
  set channel [open $logic]
  foreach line [split [string trimright [read $channel]] "\n"] {
    lappend lines "   $line"
  }
  close $channel
  lappend lines ""
} else {
  lappend lines "scripts/eco_map_logic.py has not run on this map." ""
}

set channel [open $doc_file w]
puts -nonewline $channel [join $lines "\n"]
close $channel
puts "eco_map_report: written $doc_file ([llength $claimed] claimed cells, [llength $new_nets] new nets, [llength $flags] flags)"
