# Clock net fanout repair after the tree, and its check before routing

# Every clock net with its driver and sinks. Clock nets are the nets marked
# CLOCK and whatever they reach through pads, buffers, inverters, delay
# cells, muxes and clock gates.
proc clock_net_sinks {} {
  set pending [lmap net [[ord::get_db_block] getNets] {
    expr {[$net getSigType] eq "CLOCK" ? $net : [continue]}
  }]
  set seen [dict create]
  set found {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1

    set driver [$net getFirstOutput]
    set source [expr {$driver eq "NULL" ? "port" :
      "[[$driver getInst] getName]/[[$driver getMTerm] getName]"}]
    set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    lappend found [list $net $source $sinks]

    foreach sink $sinks {
      set inst [$sink getInst]
      set cell [[$inst getMaster] getName]
      set outputs {}
      if {[$inst findITerm p2c] ne "NULL"} {
        set outputs [list [$inst findITerm p2c]]
      } elseif {[$inst findITerm GCLK] ne "NULL"} {
        if {[[$sink getMTerm] getName] eq "CLK"} {
          set outputs [list [$inst findITerm GCLK]]
        }
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate|mux)} $cell]} {
        set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
      }
      foreach output $outputs {
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $found
}

proc check_clock_fanout {limit} {
  set over 0
  foreach entry [clock_net_sinks] {
    lassign $entry net source sinks
    if {[llength $sinks] <= $limit} continue
    puts "clock fanout: FAIL: $source drives [llength $sinks] sinks on [$net getName], at most $limit"
    incr over
  }
  if {$over} {
    error "clock fanout: $over over $limit sinks"
  }
  puts "clock fanout: every clock net has at most $limit sinks"
}

# Splits every clock net over the limit into location clusters, each behind
# a new buffer of the leaf master at its centre. A driver left with too many
# new buffers is split again on the next pass.
proc repair_clock_fanout {limit} {
  set block [ord::get_db_block]

  # leaf master
  # The commonest buffer that drives clock pins alone is taken as the leaf
  # buffer. The test mux buffers are leaves too, but far fewer.
  set leaf_counts [dict create]
  foreach entry [clock_net_sinks] {
    lassign $entry net source sinks
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![llength $sinks]} continue
    set cell [[[$driver getInst] getMaster] getName]
    if {![string match sg13g2_buf_* $cell]} continue
    set clock_pins [lmap sink $sinks {expr {[[$sink getMTerm] getSigType] eq "CLOCK" ? $sink : [continue]}}]
    if {[llength $clock_pins] == [llength $sinks]} {
      dict incr leaf_counts $cell
    }
  }
  if {![dict size $leaf_counts]} {
    error "clock fanout: no leaf clock buffer found"
  }
  set leaf_cell [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaf_counts] 0]
  set master [[ord::get_db] findMaster $leaf_cell]

  set index 0
  set repaired 0
  while {1} {
    set overloaded [lmap entry [clock_net_sinks] {
      expr {[llength [lindex $entry 2]] > $limit ? $entry : [continue]}
    }]
    if {![llength $overloaded]} break

    foreach entry $overloaded {
      lassign $entry net source sinks

      # location clusters
      # A group is halved across its wider side, and each half takes a whole
      # number of clusters, so the net ends with the fewest buffers.
      set clusters {}
      set groups [list $sinks]
      while {[llength $groups]} {
        set groups [lassign $groups group]
        set count [llength $group]
        if {$count <= $limit} {
          lappend clusters $group
          continue
        }
        set points [lmap sink $group {list $sink {*}[lrange [$sink getAvgXY] 1 2]}]
        set xs [lmap point $points {lindex $point 1}]
        set ys [lmap point $points {lindex $point 2}]
        set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set axis [expr {$width >= $height ? 1 : 2}]
        set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
        set parts [expr {($count + $limit - 1) / $limit}]
        set first [expr {($count * (($parts + 1) / 2) + $parts - 1) / $parts}]
        lappend groups [lrange $sorted 0 $first-1] [lrange $sorted $first end]
      }

      # one buffer per cluster
      set added {}
      foreach cluster $clusters {
        set x 0
        set y 0
        foreach sink $cluster {
          lassign [$sink getAvgXY] valid sink_x sink_y
          incr x $sink_x
          incr y $sink_y
        }
        set x [expr {$x / [llength $cluster] - [$master getWidth] / 2}]
        set y [expr {$y / [llength $cluster] - [$master getHeight] / 2}]
        while {[$block findInst clk_fanout_buffer_$index] ne "NULL" ||
               [$block findNet clk_fanout_net_$index] ne "NULL"} {
          incr index
        }
        set buffer [odb::dbInst_create $block $master clk_fanout_buffer_$index]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set output [odb::dbNet_create $block clk_fanout_net_$index]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        foreach sink $cluster {
          $sink disconnect
          $sink connect $output
        }
        lappend added "clk_fanout_buffer_$index ([llength $cluster])"
      }
      puts "clock fanout: $source drove [llength $sinks] sinks on [$net getName], now\
        [llength $clusters] $leaf_cell: [join $added {, }]"
      incr repaired
    }
  }

  if {!$repaired} {
    puts "clock fanout: every clock net has at most $limit sinks"
    return
  }
  detailed_placement
  puts "clock fanout: $repaired repaired, and their sinks now arrive later than the\
    balancing left them"
}
