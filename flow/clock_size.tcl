# Sizing of the tree builder's buffers
#
# The builder puts a buf_16 everywhere, though a leaf drives at most eight
# clock pins. Each buffer takes the smallest size whose loads see at most its
# level's slew target at the slow corner, leaves first, so that an upper
# buffer is sized against the smaller inputs below it. An upper buffer also
# keeps its loads' arrival within clock_upper_delay of what a buf_16 gives,
# since each upper stage adds to the insertion of every sink below it.

proc worst_load_slew {inst} {
  set worst 0.0
  foreach output [get_pins -of_objects $inst -filter "direction == output"] {
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      set worst [expr {max($worst, [get_property $load slew_max])}]
    }
  }
  return $worst
}

# latest rising arrival one stage below the loads, where a slower input edge
# shows as a slower load
proc latest_arrival_below {inst} {
  set latest 0.0
  foreach output [get_pins -of_objects $inst -filter "direction == output"] {
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      set pins [get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "direction == output"]
      if {![string match clkbuf_* [get_full_name [get_cells -of_objects $load]]]} {
        set pins $load
      }
      foreach pin $pins {
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
      }
    }
  }
  return $latest
}

proc size_clock_buffers {sizes leaf_target upper_target upper_delay} {
  set buffers [get_cells clkbuf_*]

  # height above the sinks: a leaf drives no other builder buffer
  set height [dict create]
  set pending $buffers
  while {[llength $pending]} {
    set later {}
    foreach inst $pending {
      set level 0
      set ready 1
      foreach load [get_pins -quiet -of_objects [get_nets -of_objects [get_pins [get_full_name $inst]/X]] \
          -filter "direction == input"] {
        set below [get_full_name [get_cells -of_objects $load]]
        if {![string match clkbuf_* $below]} continue
        if {![dict exists $height $below]} {
          set ready 0
          break
        }
        set level [expr {max($level, [dict get $height $below] + 1)}]
      }
      if {$ready} {
        dict set height [get_full_name $inst] $level
      } else {
        lappend later $inst
      }
    }
    if {[llength $later] == [llength $pending]} {
      error "clock size: loop among the builder's buffers"
    }
    set pending $later
  }

  # A resized cell leaves the wires of its input net unestimated, so the
  # estimate is renewed before each level is sized.
  set counts [dict create]
  set level -1
  foreach name [lsort -command {apply {{a b} {
      upvar height height
      expr {[dict get $height $a] - [dict get $height $b]}}}} [dict keys $height]] {
    if {[dict get $height $name] != $level} {
      estimate_parasitics -placement
      set level [dict get $height $name]
    }
    set inst [get_cells $name]
    set chosen ""
    set upper [expr {[dict get $height $name] > 0}]
    set target [expr {$upper ? $upper_target : $leaf_target}]
    if {$upper} {
      replace_cell $inst [lindex $sizes end]
      set reference [latest_arrival_below $inst]
    }
    foreach size $sizes {
      replace_cell $inst $size
      if {[worst_load_slew $inst] > $target} continue
      if {$upper && [latest_arrival_below $inst] > $reference + $upper_delay} continue
      set chosen $size
      break
    }
    if {$chosen eq ""} {
      set chosen [lindex $sizes end]
      replace_cell $inst $chosen
    }
    dict incr counts "[dict get $height $name] $chosen"
  }
  # A buffer sized before its driver shrank sees a slower input edge now, so
  # the slews are checked again from the root down and sizes go back up where
  # the target is missed.
  set raised 0
  set level -1
  foreach name [lsort -command {apply {{a b} {
      upvar height height
      expr {[dict get $height $b] - [dict get $height $a]}}}} [dict keys $height]] {
    if {[dict get $height $name] != $level} {
      estimate_parasitics -placement
      set level [dict get $height $name]
    }
    set inst [get_cells $name]
    set target [expr {[dict get $height $name] > 0 ? $upper_target : $leaf_target}]
    set size [get_property $inst ref_name]
    set larger [lrange $sizes [expr {[lsearch $sizes $size] + 1}] end]
    foreach next $larger {
      if {[worst_load_slew $inst] <= $target} break
      replace_cell $inst $next
      dict incr counts "[dict get $height $name] $size" -1
      dict incr counts "[dict get $height $name] $next"
      set size $next
      incr raised
    }
  }
  puts "clock size: $raised steps up from the root down"

  # A net whose loads see more than the leaf target even from a buf_16 spans
  # too far for one buffer. Its farther half moves behind a buffer of its own
  # at its centre.
  estimate_parasitics -placement
  set split 0
  foreach name [dict keys $height] {
    set inst [get_cells $name]
    if {[worst_load_slew $inst] <= $leaf_target} continue
    lassign [[sta::sta_to_db_pin [get_pins $name/X]] getAvgXY] found driver_x driver_y
    set loads {}
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $name/X]] -filter "direction == input"] {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      lappend loads [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $pin]
    }
    if {[llength $loads] < 2} continue
    set loads [lsort -integer -index 0 $loads]
    set far [lrange $loads [expr {[llength $loads] / 2}] end]
    set sum_x 0
    set sum_y 0
    set pins {}
    foreach load $far {
      lassign $load distance x y pin
      incr sum_x $x
      incr sum_y $y
      lappend pins $pin
    }
    set location [list [ord::dbu_to_microns [expr {$sum_x / [llength $far]}]] \
      [ord::dbu_to_microns [expr {$sum_y / [llength $far]}]]]
    insert_buffer -buffer_cell [lindex $sizes end] -load_pins $pins -location $location \
      -buffer_name clk_split_$split -net_name clk_split_net_$split
    puts [format "clock size: %s missed %.3f ns with %s, %d of its loads split off" \
      $name $leaf_target [lindex $sizes end] [llength $far]]
    incr split
  }
  puts "clock size: $split nets split"
  foreach key [lsort [dict keys $counts]] {
    if {[dict get $counts $key] == 0} continue
    lassign $key level size
    puts [format "clock size: level %d, %d x %s" $level [dict get $counts $key] $size]
  }
}
