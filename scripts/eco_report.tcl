# Nets and paths of the metal-only ECO at one corner and mode
# Run as: CHECK_DB=... CHECK_MODE=func|shift CHECK_CORNER=slow|fast CHECK_SPEF=... \
#   ECO_LISTS=build/eco/7 CHECK_REPORT=... openroad -exit scripts/eco_report.tcl
set check_name eco_report
source scripts/timing_view.tcl

set report $::env(CHECK_REPORT)
set lists $::env(ECO_LISTS)
file mkdir [file dirname $report]
set failures $view_failures

proc read_list {file} {
  if {![file exists $file]} {
    puts "eco_report: FAIL ($file is missing)"
    exit 1
  }
  set stream [open $file]
  set names [split [string trim [read $stream]] "\n"]
  close $stream
  return $names
}

set block [ord::get_db_block]
set channel [open $report w]
puts $channel "eco nets, $mode mode, $corner corner: $odb, parasitics from $parasitics"
puts $channel ""
puts $channel [format "%-28s %-7s %6s %10s  %s" net kind loads slew_ns worst_pin]
set worst_slew 0.0
foreach kind {tapped new} {
  foreach name [read_list $lists\_$kind.txt] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      lappend failures "net $name is missing"
      continue
    }
    set slew 0.0
    set where -
    set loads 0
    foreach iterm [$net getITerms] {
      set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$pin eq ""} {
        continue
      }
      if {[$iterm isInputSignal]} {
        incr loads
      }
      set value [get_property $pin slew_max]
      if {$value ne "" && $value > $slew} {
        set slew $value
        set where [get_full_name $pin]
      }
    }
    set worst_slew [expr {max($worst_slew, $slew)}]
    puts $channel [format "%-28s %-7s %6d %10.3f  %s" $name $kind $loads $slew $where]
  }
}
puts $channel ""
puts "eco_report: worst slew on the map's nets [format %.3f $worst_slew] ns"

# paths through the new nets
set new_nets [get_nets [read_list $lists\_new.txt]]
foreach delay {max min} {
  set paths [find_timing_paths -path_delay $delay -through $new_nets -group_path_count 1]
  if {[llength $paths] == 0} {
    lappend failures "no $delay path through the new nets"
    continue
  }
  set slack [get_property [lindex $paths 0] slack]
  puts [format "eco_report: worst %s slack through the new nets %.3f ns" $delay $slack]
  report_checks -path_delay $delay -through $new_nets -group_path_count 3 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 >> $report
}
foreach delay {max min} {
  report_checks -path_delay $delay -group_path_count 1 -fields {slew cap fanout} -digits 3 >> $report
}
close $channel
puts "report: $report"

if {[llength $failures]} {
  puts "eco_report $mode $corner: FAIL ([join $failures {; }])"
  exit 1
}
puts "eco_report $mode $corner: done"
