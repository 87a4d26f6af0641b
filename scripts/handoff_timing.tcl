# Flat pad-to-pad timing report of one mode at one corner, for the hand-off
# Run as: CHECK_DB=... CHECK_MODE=func|shift CHECK_CORNER=slow|fast CHECK_SPEF=... HANDOFF_TIMING_DIR=... openroad -exit scripts/handoff_timing.tcl
set check_name handoff_timing
source scripts/timing_view.tcl

set out $::env(HANDOFF_TIMING_DIR)
file mkdir $out
set report $out/${mode}_$corner.rpt
set port_file $out/${mode}_$corner.ports.csv
set fields {slew cap input_pins fanout}
set failures $view_failures

proc ns {value} {
  return [format %.3f [expr {$value * 1e9}]]
}

proc pin_name {pin} {
  return [get_full_name $pin]
}

proc section {title} {
  set channel [open $::report a]
  puts $channel "\n==== $title\n"
  close $channel
}

# Worst path end of a search, by slack: the list of slack, group, start and end
proc worst_end {ends} {
  set worst {}
  foreach end $ends {
    set slack [$end slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      # The path's pins run back from the endpoint through the launch clock's
      # tree, so the startpoint is the register clock pin nearest the source.
      set pins [[$end path] pins]
      set start [lindex $pins end]
      foreach pin [lreverse $pins] {
        if {[get_property $pin is_register_clock]} {
          set start $pin
          break
        }
      }
      set clock [$end target_clk]
      set group [expr {[$end is_path_delay] ? "max_delay" : ($clock eq "NULL" ? "unclocked" : [get_name $clock])}]
      set worst [list $slack $group [pin_name $start] [pin_name [lindex $pins 0]] $start [lindex $pins 0]]
    }
  }
  return $worst
}

set channel [open $report w]
puts $channel "timing $mode $corner: $odb, parasitics from $parasitics"
puts $channel ""

# totals per group
set totals {}
foreach {delay check} {max setup min hold} {
  set groups [summarize $delay]
  puts $channel [format "summary %-5s %-24s %10s %12s %9s %9s" $check group wns_ns tns_ns failing endpoints]
  set overall 1e30
  set failing_endpoints 0
  foreach name [lsort [dict keys $groups]] {
    lassign [dict get $groups $name] worst total failing count
    puts $channel [format "summary %-5s %-24s %10.3f %12.3f %9d %9d" $check $name $worst $total $failing $count]
    set overall [expr {min($overall, $worst)}]
    incr failing_endpoints $failing
  }
  puts $channel ""
  if {[dict size $groups] == 0} {
    lappend failures "no $check paths"
  }
  lappend totals [format "%s wns %.3f ns, %d failing endpoints" $check $overall $failing_endpoints]
}

# Budgets as the timer holds them: the SDC written back names one port a line.
set work [expr {[info exists ::env(HANDOFF_WORK)] ? $::env(HANDOFF_WORK) : $out}]
file mkdir $work
set written_sdc $work/${mode}_$corner.written.sdc
write_sdc -no_timestamp $written_sdc
set budgets [dict create]
set sdc_in [open $written_sdc]
foreach line [split [read $sdc_in] "\n"] {
  if {![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\](.*)\[get_ports \{(\S+)\}\]$} \
          $line -> kind value clock options port]} {
    continue
  }
  set edge [expr {[string match "*-clock_fall*" $options] ? "fall" : "rise"}]
  dict set budgets $port clock $clock
  dict set budgets $port edge $edge
  dict set budgets $port kind $kind
  foreach bound {max min} {
    if {[string match "*-$bound *" "$options "] || ![regexp -- {-(min|max) } "$options "]} {
      dict set budgets $port $bound $value
    }
  }
}
close $sdc_in

# Exceptions, as written in the constraints. The arguments of each are
# evaluated at the top level, where read_sdc left the SDC's own variables.
set exceptions {}
set sdc_in [open $sdc]
set number 0
set text ""
foreach line [split [read $sdc_in] "\n"] {
  incr number
  if {$text eq ""} {
    set first $number
  }
  append text [string trimright $line "\\"]
  if {[string index $line end] eq "\\"} continue
  if {[regexp {^(set_max_delay|set_multicycle_path)\s} $text -> command]} {
    lappend exceptions [list $first $command [string trim $text]]
  }
  set text ""
}
close $sdc_in

set port_bounds [dict create]
set exception_rows {}
set exception_paths {}
foreach exception $exceptions {
  lassign $exception line command text
  set words [uplevel #0 "list [string range $text [string length $command] end]"]
  set filters {}
  set delays {max min}
  set value ""
  for {set i 0} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    switch -- $word {
      -from - -through - -to {
        lappend filters $word [lindex $words [incr i]]
      }
      -setup {
        set delays max
      }
      -hold {
        set delays min
      }
      -start - -end - -ignore_clock_latency {}
      default {
        set value $word
      }
    }
  }
  if {$command eq "set_max_delay"} {
    set delays max
    foreach {option objects} $filters {
      if {$option in {-from -to}} {
        foreach object $objects {
          if {[sta::object_type $object] eq "Port"} {
            dict set port_bounds [get_full_name $object] $value
          }
        }
      }
    }
  }
  foreach delay $delays {
    set ends [find_timing_paths -path_delay $delay {*}$filters -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    # A bound only governs the paths that it names, so the worst path under
    # it is taken among those that the timer ends on the bound.
    if {$command eq "set_max_delay"} {
      set ends [lmap end $ends {expr {[$end is_path_delay] ? $end : [continue]}}]
    }
    set worst [worst_end $ends]
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    if {$worst eq ""} {
      lappend failures "no path under the exception at line $line ($check)"
      lappend exception_rows [list $line $check "none" 0 $text]
      continue
    }
    lappend exception_rows [list $line $check [ns [lindex $worst 0]] [llength $ends] $text]
    lappend exception_paths [list $line $command $delay $filters]
  }
}

# every port, with its budget and its worst setup and hold paths
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_rows {}
set port_csv [open $port_file w]
puts $port_csv "mode,corner,port,direction,clock,edge,budget_max,budget_min,max_delay,setup_slack,setup_group,setup_start,setup_end,hold_slack,hold_group,hold_start,hold_end"
foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
  set direction [get_property [get_ports $port] direction]
  if {$direction ni {input output}} continue
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  set row [list $mode $corner $port $direction]
  if {[dict exists $budgets $port]} {
    set budget [dict get $budgets $port]
    lappend row [dict get $budget clock] [dict get $budget edge]
    lappend row [expr {[dict exists $budget max] ? [dict get $budget max] : ""}]
    lappend row [expr {[dict exists $budget min] ? [dict get $budget min] : ""}]
  } elseif {$port in $clock_ports} {
    lappend row "clock source" "" "" ""
  } else {
    lappend row "" "" "" ""
  }
  lappend row [expr {[dict exists $port_bounds $port] ? [dict get $port_bounds $port] : ""}]
  set slacks {}
  foreach delay {max min} {
    set worst [worst_end [find_timing_paths -path_delay $delay $option [get_ports $port] -group_path_count 100 -endpoint_path_count 1]]
    if {$worst eq ""} {
      lappend row "" "" "" ""
      lappend slacks "untimed"
    } else {
      lassign $worst slack group start end
      lappend row [ns $slack] $group $start $end
      lappend slacks [ns $slack]
    }
  }
  puts $port_csv [join [lmap field $row {
    if {[string match {*[,"]*} $field]} {string cat \" [string map {\" \"\"} $field] \"} {string cat $field}
  }] ,]
  lappend port_rows [list $port $direction {*}[lrange $row 4 8] {*}$slacks]
}
close $port_csv

puts $channel [format "port  %-12s %-6s %-12s %-5s %8s %8s %9s %9s %9s" port dir clock edge max_ns min_ns bound_ns setup_ns hold_ns]
foreach row $port_rows {
  puts $channel [format "port  %-12s %-6s %-12s %-5s %8s %8s %9s %9s %9s" {*}[lmap field $row {if {$field eq ""} {string cat -} {string cat $field}}]]
}
puts $channel ""
puts $channel [format "exception %5s %-5s %9s %9s  %s" line check slack_ns endpoints constraint]
foreach row $exception_rows {
  puts $channel [format "exception %5s %-5s %9s %9s  %s" {*}$row]
}
puts $channel ""
close $channel

# worst paths of each group
foreach delay {max min} {
  section "worst paths of each group, [expr {$delay eq "max" ? "setup" : "hold"}]"
  report_checks -path_delay $delay -group_path_count 5 -endpoint_path_count 1 \
    -format full_clock_expanded -fields $fields -digits 3 >> $report
}

# worst path of each exception
foreach entry $exception_paths {
  lassign $entry line command delay filters
  set ends [find_timing_paths -path_delay $delay {*}$filters -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {$command eq "set_max_delay"} {
    set ends [lmap end $ends {expr {[$end is_path_delay] ? $end : [continue]}}]
  }
  section "exception at line $line of $sdc, [expr {$delay eq "max" ? "setup" : "hold"}]"
  # report_checks takes filters, not path ends, so the worst path is asked for
  # again by its start and end.
  lassign [worst_end $ends] slack group start_name end_name start end
  set through {}
  foreach {option objects} $filters {
    if {$option eq "-through"} {
      lappend through -through $objects
    }
  }
  report_checks -path_delay $delay -from $start {*}$through -to $end \
    -format full_clock_expanded -fields $fields -digits 3 >> $report
}

# worst path from or to every port
foreach row $port_rows {
  set port [lindex $row 0]
  set option [expr {[lindex $row 1] eq "input" ? "-from" : "-to"}]
  foreach delay {max min} {
    section "port $port, [expr {$delay eq "max" ? "setup" : "hold"}]"
    report_checks -path_delay $delay $option [get_ports $port] \
      -format full_clock_expanded -fields $fields -digits 3 >> $report
  }
}
puts "report: $report"
puts "ports: $port_file"

if {[llength $failures]} {
  puts "handoff_timing $mode $corner: FAIL ([join $failures {; }])"
  exit 1
}
puts "handoff_timing $mode $corner: written ([join $totals {; }])"
