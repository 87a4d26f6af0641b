# Holds a placed database and the flow's settings to the floorplan and scan
# targets: utilization, keep-outs, pin sides, SRAM orientation, chains, spare
# islands and routing layers. Run as: CHECK_DB=... openroad -exit scripts/check_floorplan.tcl
# On a final layout (CHECK_LAYOUT=final) utilization and the chains are left
# out, since repair and ECO cells change both.
source flow/setup.tcl
source flow/settings/floorplan.tcl
source flow/settings/scan.tcl
source flow/settings/routing.tcl
source flow/settings/spares.tcl
load_stage $::env(CHECK_DB)

set failures 0
set opens 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL: $message"
}
proc um {value} {
  return [ord::dbu_to_microns $value]
}

# targets
set max_utilization 52.0
set top_signal_layer Metal5
set bottom_signal_layer Metal2
set pair_channel_um 50.0
set pair_gap_um 20.0
set column_start_um 60.0
set chain_count 2
set pin_order {
  west  {p01_iovss p02_iovdd scan_out_1 scan_in_1 p05_vss p06_vdd scan_out_0 scan_in_0
         p09_iovss p10_iovdd scan_en test_mode rst_n p14_vss p15_vdd clk}
  south {alt_irq spi_miso spi_mosi spi_cs_n spi_sclk p22_iovdd p23_iovss code_clk
         code_out tr_gate gain_stb gain_0 gain_1 gain_2 gain_3 gain_4}
  east  {p33_iovdd p34_iovss p35_vdd p36_vss adc_q_0 adc_q_1 adc_q_2 adc_q_3
         adc_q_4 p42_vdd p43_vss adc_q_5 adc_q_6 adc_q_7 adc_q_8 adc_q_9}
  north {adc_clk adc_ovr adc_i_9 adc_i_8 adc_i_7 adc_i_6 adc_i_5 p56_vss
         p57_vdd adc_i_4 adc_i_3 adc_i_2 adc_i_1 adc_i_0 p63_vss p64_vdd}
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set placed_layout [expr {![info exists ::env(CHECK_LAYOUT)] || $::env(CHECK_LAYOUT) ne "final"}]
set scan_masters [dict values $scan_map]

proc driver_inst {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  set driver [$net getFirstOutput]
  return [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
}

# ---------------------------------------------------------------- utilization

if {$placed_layout} {
  # Utilization counts the cells as the floorplan starts them, without the
  # buffers that placement and repair add, and the SRAMs, over the core. The
  # spare cells count in full, their buffers too.
  set cell_area 0.0
  set buffer_area 0.0
  set macro_area 0.0
  set spare_area 0.0
  set spare_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore] && ![$master isFiller]} {
      set spare [string match spare_* [$inst getName]]
      if {$spare} {
        set spare_area [expr {$spare_area + $area}]
        incr spare_count
      }
      if {[string match sg13g2_buf_* [$master getName]] && !$spare} {
        set buffer_area [expr {$buffer_area + $area}]
      } else {
        set cell_area [expr {$cell_area + $area}]
      }
    }
  }
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set placed_utilization [expr {100.0 * ($cell_area + $buffer_area + $macro_area) / $core_area}]
  puts [format "utilization %.2f%% at the start, %.2f%% with %.0f um2 of buffers: %.0f um2 of cells and %.0f um2 of SRAM in a %.1f x %.1f um core" \
    $utilization $placed_utilization $buffer_area $cell_area $macro_area [um [$core dx]] [um [$core dy]]]
  puts [format "spare cells: %d with %.0f um2 among the cells above, %.2f%% of the core" \
    $spare_count $spare_area [expr {100.0 * $spare_area / $core_area}]]
  # A miss listed in signoff/pending under "utilization" is reported as open up
  # to the figure that the row gives, and a listed row with nothing under it
  # fails, as in the sign-off.
  set pending_utilization ""
  if {[file exists signoff/pending]} {
    set stream [open signoff/pending]
    foreach line [split [read $stream] "\n"] {
      if {[regexp {^utilization\s+(.*)$} $line -> reason]} {
        set pending_utilization $reason
      }
    }
    close $stream
  }
  if {$utilization > $max_utilization} {
    set message [format "utilization %.2f%% is over %.1f%%" $utilization $max_utilization]
    set listed 0.0
    regexp {^([\d.]+)%} $pending_utilization -> listed
    if {$pending_utilization eq "" || $utilization > $listed + 0.05} {
      fail $message
    } else {
      puts "OPEN: $message \[pending: $pending_utilization\]"
      incr opens
    }
  } elseif {$pending_utilization ne ""} {
    fail "utilization passes, so its row in signoff/pending must go"
  }
}
if {[um [$die dx]] != [um [$die dy]]} {
  fail "the die is not square"
}

# ---------------------------------------------------------------- SRAM column

set pairs [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  if {![regexp {g_pair\\?\[([0-9]+)\\?\]\.u_sram_([ab])\.} [$inst getName] -> pair buffer]} {
    fail "SRAM [$inst getName] is outside the g_pair wrappers"
    continue
  }
  dict set pairs $pair $buffer $inst
}
if {[dict size $pairs] != 4} {
  fail "found [dict size $pairs] SRAM pairs, expected 4"
}
set previous_top ""
for {set pair 0} {$pair < [dict size $pairs]} {incr pair} {
  set lower [dict get $pairs $pair a]
  set upper [dict get $pairs $pair b]
  set lower_box [$lower getBBox]
  set upper_box [$upper getBBox]
  if {[$lower getOrient] ne "MX"} {
    fail "pair $pair buffer A is [$lower getOrient], not MX with its pins up"
  }
  if {[$upper getOrient] ne "R0"} {
    fail "pair $pair buffer B is [$upper getOrient], not R0 with its pins down"
  }
  if {[$lower_box xMin] != [$core xMin] || [$upper_box xMin] != [$core xMin]} {
    fail "pair $pair is not on the core's west edge"
  }
  set channel [um [expr {[$upper_box yMin] - [$lower_box yMax]}]]
  if {abs($channel - $pair_channel_um) > 0.01} {
    fail "pair $pair channel is $channel um, not $pair_channel_um"
  }
  if {$pair == 0} {
    set start [um [expr {[$lower_box yMin] - [$core yMin]}]]
    if {abs($start - $column_start_um) > 0.01} {
      fail "the column starts $start um above the core, not $column_start_um"
    }
  } else {
    set gap [um [expr {[$lower_box yMin] - $previous_top}]]
    if {abs($gap - $pair_gap_um) > 0.01} {
      fail "gap below pair $pair is $gap um, not $pair_gap_um"
    }

    # a hard blockage fills the gap
    set covered 0
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
      if {[$box yMin] <= $previous_top && [$box yMax] >= [$lower_box yMin] &&
          [$box xMin] <= [$lower_box xMin] && [$box xMax] >= [$lower_box xMax]} {
        set covered 1
      }
    }
    if {!$covered} {
      fail "no placement blockage fills the gap below pair $pair"
    }
  }
  set previous_top [$upper_box yMax]
}

# no cell in a gap or on an SRAM
set keepouts {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    lappend keepouts [$blockage getBBox]
  }
}
foreach pair [dict values $pairs] {
  foreach inst [dict values $pair] {
    lappend keepouts [$inst getBBox]
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach keepout $keepouts {
    if {[$box xMin] < [$keepout xMax] && [$keepout xMin] < [$box xMax] &&
        [$box yMin] < [$keepout yMax] && [$keepout yMin] < [$box yMax]} {
      incr intruders
      if {$intruders <= 5} {
        fail "[$inst getName] lies in a keep-out at ([um [$box xMin]], [um [$box yMin]])"
      }
    }
  }
}
if {$intruders > 5} {
  fail "$intruders cells lie in keep-outs"
}

# ---------------------------------------------------------------- pads and pins

# Pins count counterclockwise from the north end of the west side.
proc pad_position {inst} {
  set die [[ord::get_db_block] getDieArea]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list \
    west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  switch $side {
    west {set along [expr {-$y}]}
    south {set along $x}
    east {set along $y}
    north {set along [expr {-$x}]}
  }
  return [list $side $along]
}

set settings_order [dict create west $pads_west south $pads_south east $pads_east north $pads_north]
dict for {side names} $pin_order {
  set expected [lmap name $names {string cat u_pad_ $name}]
  if {[list {*}[dict get $settings_order $side]] ne $expected} {
    fail "the settings' $side pad order differs from the package"
  }
  set placed {}
  foreach name $expected {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "pad $name is missing"
      continue
    }
    lassign [pad_position $inst] found along
    if {$found ne $side} {
      fail "pad $name is on the $found side, not $side"
    }
    lappend placed [list $along $name]
  }
  set order [lmap entry [lsort -integer -index 0 $placed] {lindex $entry 1}]
  if {$order ne $expected} {
    fail "the $side pads are not in pin order: $order"
  }
}

# each signal port on its own pad's bond pad
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  set name [string map {[ _ ] {}} [$bterm getName]]
  set pad [$block findInst u_pad_$name]
  if {$pad eq "NULL"} {
    fail "port [$bterm getName] has no pad"
    continue
  }
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq "" || [$pin getPlacementStatus] in {NONE UNPLACED}} {
    fail "port [$bterm getName] has no placed pin"
    continue
  }
  set pin_box [lindex [$pin getBoxes] 0]
  set pad_side [lindex [pad_position $pad] 0]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set pad_box [$pad getBBox]
  set beside [switch $pad_side {
    west {expr {$pin_x < [$pad_box xMin] && $pin_y > [$pad_box yMin] && $pin_y < [$pad_box yMax]}}
    east {expr {$pin_x > [$pad_box xMax] && $pin_y > [$pad_box yMin] && $pin_y < [$pad_box yMax]}}
    south {expr {$pin_y < [$pad_box yMin] && $pin_x > [$pad_box xMin] && $pin_x < [$pad_box xMax]}}
    north {expr {$pin_y > [$pad_box yMax] && $pin_x > [$pad_box xMin] && $pin_x < [$pad_box xMax]}}
  }]
  if {!$beside} {
    fail "port [$bterm getName] is not on the bond pad outside u_pad_$name"
  }
}

# ---------------------------------------------------------------- scan chains

if {$placed_layout} {
  set scan_flops {}
  set plain_flops {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $scan_masters} {
      lappend scan_flops $inst
    } elseif {[dict exists $scan_map $master]} {
      lappend plain_flops $inst
    }
  }

  # the four plain flops are the synchronizers of scan_en and test_mode
  set synchronizer_flops {}
  foreach port {scan_en test_mode} {
    set first {}
    foreach iterm [[[[$block findInst u_pad_$port] findITerm p2c] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend first [$iterm getInst]
      }
    }
    foreach inst $first {
      lappend synchronizer_flops $inst
      foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "D"} {
          lappend synchronizer_flops [$iterm getInst]
        }
      }
    }
  }
  if {[lsort $plain_flops] ne [lsort $synchronizer_flops] || [llength $plain_flops] != 4} {
    fail "flops off the chains: [lmap inst $plain_flops {$inst getName}], expected the two stages of each test synchronizer"
  }

  # The pins that a net reaches directly or through the buffers that repair
  # put on it.
  proc reached_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend pins {*}[reached_pins [[$inst findITerm X] getNet]]
      } else {
        lappend pins $iterm
      }
    }
    return $pins
  }

  set visited [dict create]
  set lengths {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[[$block findInst u_pad_scan_in_$chain] findITerm p2c] getNet]
    set gate [driver_inst [[[$block findInst u_pad_scan_out_$chain] findITerm c2p] getNet]]
    set length 0
    set last NULL
    while 1 {
      set next {}
      set end NULL
      foreach iterm [reached_pins $net] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          lappend next [$iterm getInst]
        }
        if {[$iterm getInst] eq $gate} {
          set end $iterm
        }
      }
      if {$end ne "NULL"} break
      if {[llength $next] != 1} {
        fail "chain $chain forks or stops after $length flops"
        break
      }
      set flop [lindex $next 0]
      if {[dict exists $visited $flop]} {
        fail "chain $chain passes [$flop getName] twice"
        break
      }
      dict set visited $flop $chain
      incr length
      set last $flop
      set net [[$flop findITerm Q] getNet]
    }
    lappend lengths $length
    puts "chain $chain: $length flops"

    # The last flop must not be a synchronizer's first stage, whose only load
    # besides the scan output is its second stage.
    if {$last ne "NULL"} {
      set loads {}
      foreach iterm [reached_pins [[$last findITerm Q] getNet]] {
        if {$iterm ne $end} {
          lappend loads [[$iterm getMTerm] getName]
        }
      }
      if {$loads eq "D"} {
        fail "chain $chain ends on [$last getName], which feeds only another register"
      }
    }
  }
  if {[dict size $visited] != [llength $scan_flops]} {
    fail "[expr {[llength $scan_flops] - [dict size $visited]}] scan flops are on no chain"
  }
  if {[llength $lengths] == 2} {
    set difference [expr {abs([lindex $lengths 0] - [lindex $lengths 1])}]
    if {$difference > 0.01 * ([lindex $lengths 0] + [lindex $lengths 1])} {
      fail "chain lengths $lengths differ by over 1%"
    }
  }
}

# ---------------------------------------------------------------- spare cells

# Spare cells are named spare_<island>_<kind>_<index>.
set spare_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  if {![regexp {^spare_(.+)_([a-z0-9]+)_[0-9]+$} $name -> island kind] || ![dict exists $spare_masters $kind]} {
    fail "$name is named as a spare cell of no kind in the settings"
    continue
  }
  dict lappend spare_cells $island [list $kind $inst]
}

# The cell that a clock pin's net comes from, traced back through buffers and
# inverters
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set inputs [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
    if {[[$inst getMaster] isPad] || [llength $inputs] != 1} {
      return $inst
    }
    set net [[lindex $inputs 0] getNet]
  }
  return NULL
}

proc tied_in_island {iterm island} {
  global spare_masters
  set driver [driver_inst [$iterm getNet]]
  return [expr {$driver ne "NULL" && [[$driver getMaster] getName] eq [dict get $spare_masters tie] &&
    [string match spare_${island}_tie_* [$driver getName]]}]
}

# A spare is claimed once an input has left its tie net or its output has
# loads (a flop's Q besides its chain). Only the spares that the ECO map of
# CHECK_ECO_MAP claims may be claimed, and without a map none may.
set mapped [dict create]
if {[info exists ::env(CHECK_ECO_MAP)] && $::env(CHECK_ECO_MAP) ne ""} {
  set stream [open $::env(CHECK_ECO_MAP)]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*claim\s+(\S+)} [regsub {#.*} $line {}] -> name]} {
      dict set mapped $name 1
    }
  }
  close $stream
}
set claimed_spares [dict create]
set scan_out_gates {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend scan_out_gates [driver_inst [[[$block findInst u_pad_scan_out_$chain] findITerm c2p] getNet]]
}

# Hold repair may put buffers and delay cells on a chain net, so one-input
# cells other than spares are followed to their own loads.
proc has_loads {iterm} {
  global scan_out_gates
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach load [$net getITerms] {
    if {![$load isInputSignal] || [[$load getMTerm] getName] eq "SCD"} continue
    set inst [$load getInst]
    if {$inst in $scan_out_gates} continue
    set pins [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] || [$pin isOutputSignal] ? $pin : [continue]}}]
    if {[llength $pins] == 2 && ![string match spare_* [$inst getName]]} {
      set output [lindex [lmap pin $pins {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0]
      if {$output ne "" && ![has_loads $output]} continue
    }
    return 1
  }
  return [llength [$net getBTerms]]
}

proc driven {iterm} {
  set net [$iterm getNet]
  return [expr {$net ne "NULL" && ([$net getFirstOutput] ne "NULL" || [llength [$net getBTerms]])}]
}

proc claim_spare {inst} {
  global mapped claimed_spares
  set name [$inst getName]
  dict set claimed_spares $name 1
  set pins {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    lappend pins "[[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "open" : [$net getName]}]"
  }
  puts "spare claimed: $name [[$inst getMaster] getName] $pins"
  if {![dict exists $mapped $name]} {
    fail "spare $name is claimed, but no ECO map claims it"
  }
}

set clock_pad [$block findInst u_pad_clk]
foreach {island island_x island_y mix} $spare_islands {
  if {![dict exists $spare_cells $island]} {
    fail "spare island $island has no cells"
    continue
  }
  set point_x [expr {[$core xMin] + [ord::microns_to_dbu $island_x]}]
  set point_y [expr {[$core yMin] + [ord::microns_to_dbu $island_y]}]
  set counts [dict create]
  foreach entry [dict get $spare_cells $island] {
    lassign $entry kind inst
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    dict incr counts $kind
    set box [$inst getBBox]
    set distance [um [expr {abs(([$box xMin] + [$box xMax]) / 2 - $point_x) + abs(([$box yMin] + [$box yMax]) / 2 - $point_y)}]]
    if {$distance > $spare_island_radius} {
      fail [format "spare %s is %.1f um from its island point, over %.1f" $name $distance $spare_island_radius]
    }

    # Flops are ordinary scan flops on the clk tree, which may size them.
    if {$kind eq "flop"} {
      if {$master ni $scan_masters} {
        fail "spare flop $name is $master, not a scan flop"
        continue
      }
      if {[$inst isDoNotTouch]} {
        fail "spare flop $name is dont_touch"
      }
      set source [clock_source [$inst findITerm CLK]]
      if {$source ne $clock_pad} {
        fail "spare flop $name has its CLK on [expr {$source eq "NULL" ? "no driver" : [$source getName]}], not the clk tree"
      }
      set data [$inst findITerm D]
      if {![tied_in_island $data $island] || [has_loads [$inst findITerm Q]]} {
        claim_spare $inst
        if {![driven $data]} {
          fail "claimed spare flop $name has D undriven"
        }
      }
      foreach pin {SCD SCE RESET_B} {
        set driver [driver_inst [[$inst findITerm $pin] getNet]]
        if {$driver eq "NULL" || [string match sg13g2_tie* [[$driver getMaster] getName]]} {
          fail "spare flop $name has $pin open or tied"
        }
      }
      continue
    }

    # Ties and unclaimed gates are dont_touch, the gates with every input tied
    # low and the output open. A claimed gate's inputs are tied or driven.
    if {$master ne [dict get $spare_masters $kind]} {
      fail "spare $name is $master, not [dict get $spare_masters $kind]"
    }
    if {$kind eq "tie"} {
      if {![$inst isDoNotTouch]} {
        fail "spare $name is not dont_touch"
      }
      set net [[$inst findITerm L_LO] getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] - 1 > $tie_group_size} {
        fail "spare $name drives no net or over $tie_group_size pins"
      }
      continue
    }
    set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set untied [lmap iterm $inputs {expr {[tied_in_island $iterm $island] ? [continue] : $iterm}}]
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    if {![llength $untied] && ![has_loads $output]} {
      if {![$inst isDoNotTouch]} {
        fail "spare $name is not dont_touch"
      }
      continue
    }
    claim_spare $inst
    foreach iterm $untied {
      if {![driven $iterm]} {
        fail "claimed spare $name has [[$iterm getMTerm] getName] undriven"
      }
    }
  }
  dict for {kind count} [dict get $spare_mixes $mix] {
    set found [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    if {$found != $count} {
      fail "spare island $island has $found $kind, expected $count"
    }
  }
}
foreach name [dict keys $mapped] {
  if {![dict exists $claimed_spares $name]} {
    fail "the ECO map claims $name, which is not claimed here"
  }
}
puts "spare cells: [dict size $claimed_spares] claimed, [dict size $mapped] claimed by the ECO map"
set island_names [lmap {island island_x island_y mix} $spare_islands {set island}]
foreach island [dict keys $spare_cells] {
  if {$island ni $island_names} {
    fail "spare cells of island $island, which the settings do not list"
  }
}

# Reach: the Manhattan distance from each logic cell to its nearest island
# point
set points {}
foreach {island island_x island_y mix} $spare_islands {
  lappend points [list $island [expr {[$core xMin] + [ord::microns_to_dbu $island_x]}] \
    [expr {[$core yMin] + [ord::microns_to_dbu $island_y]}]]
}
set reach 0
set farthest ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master isFiller] || [regexp {fill|decap|tap|antenna} [$master getName]] ||
      [string match spare_* [$inst getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  foreach point $points {
    lassign $point island point_x point_y
    set distance [expr {abs($x - $point_x) + abs($y - $point_y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set nearest_island $island
    }
  }
  if {$nearest > $reach} {
    set reach $nearest
    set farthest [list [$inst getName] [um [expr {$x - [$core xMin]}]] [um [expr {$y - [$core yMin]}]] $nearest_island]
  }
}
if {$points eq ""} {
  fail "the settings list no spare islands"
} else {
  lassign $farthest far_name far_x far_y far_island
  puts [format "spare reach: %.1f um at most, from %s at (%.1f, %.1f) in the core to island %s" \
    [um $reach] $far_name $far_x $far_y $far_island]
  if {[um $reach] > $spare_max_distance} {
    fail [format "%s is %.1f um from the nearest spare island, over %.1f" $far_name [um $reach] $spare_max_distance]
  }
}

# ---------------------------------------------------------------- routing layers

if {$min_signal_layer ne $bottom_signal_layer || $max_signal_layer ne $top_signal_layer} {
  fail "signals are set to $min_signal_layer-$max_signal_layer, not $bottom_signal_layer-$top_signal_layer"
}
set top_level [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]
set high_wires 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  $decoder begin [$net getWire]
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
      incr high_wires
    }
  }
}
if {$high_wires} {
  fail "$high_wires signal wire segments above $top_signal_layer"
}

if {$failures} {
  puts "check_floorplan: $failures failures on $::env(CHECK_DB)"
  exit 1
}
if {$opens} {
  puts "check_floorplan: passed with $opens open item listed in signoff/pending on $::env(CHECK_DB)"
} else {
  puts "check_floorplan: passed on $::env(CHECK_DB)"
}
