# Flat pad-to-pad timing report of one mode at one corner
# Run as: CHECK_DB=... CHECK_MODE=func|shift CHECK_CORNER=slow|fast CHECK_SPEF=... CHECK_REPORT=... openroad -exit scripts/timing_report.tcl
set check_name timing
source scripts/timing_view.tcl

set report $::env(CHECK_REPORT)
set paths_per_group 5
file mkdir [file dirname $report]

set failures $view_failures
set channel [open $report w]
puts $channel "timing $mode $corner: $odb, parasitics from $parasitics"
puts $channel ""
foreach {delay check} {max setup min hold} {
  set groups [summarize $delay]
  puts $channel [format "summary %-5s %-24s %10s %12s %9s %9s" $check group wns_ns tns_ns failing endpoints]
  set overall 1e30
  set failing_groups {}
  foreach name [lsort [dict keys $groups]] {
    lassign [dict get $groups $name] worst total failing count
    puts $channel [format "summary %-5s %-24s %10.3f %12.3f %9d %9d" $check $name $worst $total $failing $count]
    set overall [expr {min($overall, $worst)}]
    if {$worst < 0} {
      lappend failing_groups $name
    }
  }
  puts $channel ""
  if {[dict size $groups] == 0} {
    lappend failures "no $check paths"
  } elseif {$overall < 0} {
    lappend failures [format "%s wns %.3f ns in %s" $check $overall [join $failing_groups ", "]]
  }
  puts [format "%-5s worst slack %.3f ns over %d path groups" $check $overall [dict size $groups]]
  set worst_slack($check) $overall
}
close $channel

# worst paths of each group
set fields {slew cap input_pins fanout}
foreach delay {max min} {
  report_checks -path_delay $delay -group_path_count $paths_per_group -endpoint_path_count 1 \
    -format full_clock_expanded -fields $fields -digits 3 >> $report
}

# paths from and to the pads
foreach delay {max min} {
  report_checks -path_delay $delay -from [all_inputs -no_clocks] -group_path_count 2 \
    -format full_clock_expanded -fields $fields -digits 3 >> $report
  report_checks -path_delay $delay -to [all_outputs] -group_path_count 2 \
    -format full_clock_expanded -fields $fields -digits 3 >> $report
}
puts "report: $report"

if {[llength $failures]} {
  puts "timing $mode $corner: FAIL ([join $failures {; }])"
  exit 1
}
puts [format "timing %s %s: PASS (setup wns %.3f ns, hold wns %.3f ns)" $mode $corner $worst_slack(setup) $worst_slack(hold)]
