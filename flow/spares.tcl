# Spare cell islands for metal-only ECOs
source flow/settings/floorplan.tcl
source flow/settings/spares.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]

# The net at the head of a buffer tree
proc tree_root {net} {
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# The nets of a buffer tree, each with the location of its driver
proc tree_nets {net} {
  set driver [$net getFirstOutput]
  lassign [expr {$driver eq "NULL" ? {0 0} : [[$driver getInst] getLocation]}] x y
  set nets [list [list $net $x $y]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend nets {*}[tree_nets [[$inst findITerm X] getNet]]
    }
  }
  return $nets
}

# The root that most of the pins hang from, with their count
proc common_root {pins} {
  set counts [dict create]
  foreach iterm $pins {
    if {[$iterm getNet] ne "NULL"} {
      dict incr counts [tree_root [$iterm getNet]]
    }
  }
  return [lrange [lsort -stride 2 -index 1 -integer -decreasing $counts] 0 1]
}

# Timing-driven placement has buffered the scan enable and the resets. A spare
# flop joins the branch of the tree nearest its island that still has room
# under the fanout limit of 8, rather than the root across the die, and takes
# the root only where every branch is full.
proc nearest_branch {branches x y} {
  set best [lindex $branches 0 0]
  set best_distance -1
  foreach branch $branches {
    lassign $branch net branch_x branch_y
    set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
    if {$loads >= 8} continue
    set distance [expr {abs($branch_x - $x) + abs($branch_y - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# nets of the spare flops
set clock_net [[[$block findInst u_pad_clk] findITerm p2c] getNet]
set scan_masters [dict values $scan_map]
set enable_pins {}
set reset_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} continue
  lappend enable_pins [$inst findITerm SCE]
  if {[[$inst findITerm CLK] getNet] eq $clock_net} {
    lappend reset_pins [$inst findITerm RESET_B]
  }
}
lassign [common_root $enable_pins] enable_root enable_count
lassign [common_root $reset_pins] reset_root reset_count
puts "spares: scan enable [$enable_root getName] behind $enable_count of [llength $enable_pins] scan flops"
puts "spares: clk reset [$reset_root getName] from [[[$reset_root getFirstOutput] getInst] getName],\
  behind $reset_count of [llength $reset_pins] scan flops on [$clock_net getName]"
set enable_branches [tree_nets $enable_root]
set reset_branches [tree_nets $reset_root]

# islands
set row_height_dbu [ord::microns_to_dbu $row_height]
set site_dbu [ord::microns_to_dbu $site_width]
set block_width [ord::microns_to_dbu 30.0]
set created 0
set area 0
set kept {}
foreach {island island_x island_y mix} $spare_islands {
  set x [expr {[$core xMin] + [ord::microns_to_dbu $island_x]}]
  set y [expr {[$core yMin] + [ord::microns_to_dbu $island_y]}]

  # cells, with every input to be tied gathered in order
  set cells {}
  set tied {}
  dict for {kind count} [dict get $spare_mixes $mix] {
    set master [[ord::get_db] findMaster [dict get $spare_masters $kind]]
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master spare_${island}_${kind}_$index]
      lappend cells $inst
      if {$kind eq "flop"} {
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm SCE] connect [nearest_branch $enable_branches $x $y]
        [$inst findITerm RESET_B] connect [nearest_branch $reset_branches $x $y]
        lappend tied [$inst findITerm D]
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend tied $iterm
        }
      }
    }
  }

  # tie cells, at most one fanout group each
  set ties {}
  for {set first 0} {$first < [llength $tied]} {incr first $tie_group_size} {
    set index [llength $ties]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $spare_masters tie]] \
      spare_${island}_tie_$index]
    set net [odb::dbNet_create $block spare_${island}_low_$index]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $tied $first [expr {$first + $tie_group_size - 1}]] {
      $iterm connect $net
    }
    lappend ties $tie
  }
  lappend cells {*}$ties

  # A block of rows centred on the point, which detailed placement later
  # legalizes. Rows alternate R0 and MX from the core's south edge.
  set rows {{}}
  set row_width 0
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    if {$row_width > 0 && $row_width + $width > $block_width} {
      lappend rows {}
      set row_width 0
    }
    lset rows end [concat [lindex $rows end] [list $inst]]
    incr row_width $width
    incr area [expr {$width * [[$inst getMaster] getHeight]}]
  }
  set row_index [expr {round(double($y - [$core yMin]) / $row_height_dbu - [llength $rows] / 2.0)}]
  set left [expr {[$core xMin] + ($x - [$core xMin] - $block_width / 2) / $site_dbu * $site_dbu}]
  foreach row $rows {
    set cell_x $left
    foreach inst $row {
      $inst setOrient [expr {$row_index % 2 ? "MX" : "R0"}]
      $inst setLocation $cell_x [expr {[$core yMin] + $row_index * $row_height_dbu}]
      $inst setPlacementStatus PLACED
      incr cell_x [[$inst getMaster] getWidth]
    }
    incr row_index
  }

  foreach inst $cells {
    if {[$inst findITerm CLK] eq "NULL"} {
      lappend kept $inst
    }
  }
  foreach tie $ties {
    lappend kept [[$tie findITerm L_LO] getNet]
  }
  incr created [llength $cells]
}

# Gates and ties keep their inputs low and their outputs open until an ECO
# claims them. global_connect passes over dont_touch cells, so the supplies
# go on first. The flops stay free, because the tree builder stops at a
# dont_touch sink.
global_connect
foreach object $kept {
  $object setDoNotTouch 1
}
puts [format "spares: %d cells in %d islands, %.0f um2" \
  $created [expr {[llength $spare_islands] / 4}] [expr {$area / double([ord::microns_to_dbu 1.0]) ** 2}]]

# The constraints hold the scan enable low by pin and were read before the
# spare flops existed, so they are read again to reach them.
read_sdc $sdc_func
