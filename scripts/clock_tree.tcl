# Clock insertion delay and skew from each clock pad to every flop and SRAM
# Run as: CHECK_DB=... CHECK_MODE=func|shift CHECK_CORNER=slow|fast CHECK_SPEF=... openroad -exit scripts/clock_tree.tcl
set check_name clock_tree
source scripts/timing_view.tcl

set max_insertion 3.5
set max_skew 0.6
set shown_pins 5

# Every sink is a rising-edge register clock pin. A sink reached through an
# inversion counts from the falling edge of its clock.
set sinks [all_registers -edge_triggered -clock_pins]
foreach cell [get_cells -filter "ref_name == $sram_master" *] {
  lappend sinks [$cell find_pin A_CLK]
}
set sinks [lsort -unique $sinks]

# Insertion delay and skew belong to the tree, so they are measured without
# the SDC's 5% derates, which the timing check applies.
unset_timing_derate
sta::find_timing
set latencies [dict create]
set unclocked {}
foreach pin $sinks {
  set arrivals [dict create]
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\d+ \S+ [\^v]max (\S+) ([\^v]) \(clock} [$path tag] -> name edge]} continue
    set clock [get_clocks $name]
    set edge_time [lindex [$clock waveform] [expr {$edge eq "v"}]]
    set latency [expr {([$path arrival] - $edge_time) * 1e9}]
    if {![dict exists $arrivals $name] || $latency > [lindex [dict get $arrivals $name] 0]} {
      dict set arrivals $name [list $latency $edge]
    }
  }
  $paths finish
  if {[dict size $arrivals] == 0} {
    lappend unclocked $pin
  }
  dict for {name arrival} $arrivals {
    lassign $arrival latency edge
    dict lappend latencies $name [list $latency [get_full_name $pin] $edge]
  }
}

set failures $view_failures
set figures {}
puts [format "%-10s %7s %9s %9s %9s" clock sinks min_ns max_ns skew_ns]
foreach name [lsort [dict keys $latencies]] {
  set sorted [lsort -real -index 0 [dict get $latencies $name]]
  set earliest [lindex $sorted 0 0]
  set latest [lindex $sorted end 0]
  set skew [expr {$latest - $earliest}]
  puts [format "%-10s %7d %9.3f %9.3f %9.3f" $name [llength $sorted] $earliest $latest $skew]
  lappend figures [format "%s %.3f ns insertion, %.3f ns skew" $name $latest $skew]

  # sinks clocked from the falling edge, listed apart
  set falling [lsearch -all -inline -index 2 $sorted v]
  if {[llength $falling] && [llength $falling] < [llength $sorted]} {
    set rising [lsearch -all -inline -index 2 $sorted ^]
    foreach {label group} [list "rising" $rising "falling" $falling] {
      puts [format "  %-8s %7d %9.3f %9.3f %9.3f" $label [llength $group] [lindex $group 0 0] \
        [lindex $group end 0] [expr {[lindex $group end 0] - [lindex $group 0 0]}]]
    }
  }
  if {$latest > $max_insertion} {
    lappend failures [format "%s insertion %.3f ns over %.1f" $name $latest $max_insertion]
  }
  if {$skew > $max_skew} {
    lappend failures [format "%s skew %.3f ns over %.1f" $name $skew $max_skew]
  }
  set over 0
  foreach entry $sorted {
    if {[lindex $entry 0] > $max_insertion} {
      incr over
    }
  }
  puts "  $over sinks over $max_insertion ns"
  puts "  latest:"
  foreach entry [lrange [lreverse $sorted] 0 [expr {$shown_pins - 1}]] {
    puts [format "    %7.3f  %s" {*}[lrange $entry 0 1]]
  }
  puts "  earliest:"
  foreach entry [lrange $sorted 0 [expr {$shown_pins - 1}]] {
    puts [format "    %7.3f  %s" {*}[lrange $entry 0 1]]
  }
}

# A sink with no clock at all cannot be measured, so it fails the check.
if {[llength $unclocked]} {
  lappend failures "[llength $unclocked] sinks receive no clock"
  foreach pin [lrange $unclocked 0 [expr {$shown_pins - 1}]] {
    puts "  no clock: [get_full_name $pin]"
  }
}
if {[dict size $latencies] == 0} {
  lappend failures "no clock reaches any sink"
}

if {[llength $failures]} {
  puts "clock_tree $mode $corner: FAIL ([join $failures {; }])"
  exit 1
}
puts "clock_tree $mode $corner: PASS ([join $figures {; }], [llength $sinks] sinks)"
