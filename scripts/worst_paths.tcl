# Ten worst setup paths of each clock group, with where their cells sit
# Run as: CHECK_DB=... CHECK_MODE=func|shift CHECK_CORNER=slow|fast [CHECK_IDEAL_CLOCKS=1]
#   CHECK_SPEF=... | CHECK_PARASITICS=estimate  CHECK_REPORT=... openroad -exit scripts/worst_paths.tcl
set check_name worst_paths
source scripts/timing_view.tcl

# before the clock tree is built the clocks are ideal
if {[info exists ::env(CHECK_IDEAL_CLOCKS)]} {
  unset_propagated_clock [all_clocks]
  set parasitics "$parasitics, ideal clocks"
}

set report $::env(CHECK_REPORT)
set stream [open $report w]
puts $stream "worst paths $mode $corner: $odb, parasitics from $parasitics"
puts $stream "x and y in um; cells: the bounding box of every cell on the path"
puts $stream ""

proc cell_location {pin} {
  set inst [sta::sta_to_db_inst [lindex [get_cells -of_objects $pin] 0]]
  lassign [$inst getLocation] x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

set groups {}
foreach clock [all_clocks] {
  lappend groups [get_name $clock]
}
foreach group $groups {
  set paths [find_timing_paths -path_delay max -path_group $group -group_path_count 10 \
    -endpoint_path_count 1 -sort_by_slack]
  puts $stream [format "%-8s %8s  %-64s %-18s %-64s %-18s %s" group slack_ns startpoint at endpoint at cells]
  foreach path $paths {
    set points [get_property $path points]
    set xs {}
    set ys {}
    foreach point $points {
      set pin [get_property $point pin]
      if {[get_cells -quiet -of_objects $pin] eq ""} continue
      lassign [cell_location $pin] x y
      lappend xs $x
      lappend ys $y
    }
    set start_pin [get_property [lindex $points 0] pin]
    set end_pin [get_property [lindex $points end] pin]
    set start_at [expr {[get_cells -quiet -of_objects $start_pin] eq "" ? "port" : [format "%.0f,%.0f" {*}[cell_location $start_pin]]}]
    set end_at [expr {[get_cells -quiet -of_objects $end_pin] eq "" ? "port" : [format "%.0f,%.0f" {*}[cell_location $end_pin]]}]
    set box "-"
    if {[llength $xs]} {
      set box [format "%.0f..%.0f x %.0f..%.0f" [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
        [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
    }
    puts $stream [format "%-8s %8.3f  %-64s %-18s %-64s %-18s %s" $group \
      [get_property $path slack] [get_full_name $start_pin] $start_at \
      [get_full_name $end_pin] $end_at $box]
  }
  puts $stream ""
}
close $stream
if {[llength $view_failures]} {
  puts "worst_paths $mode $corner: FAIL ([join $view_failures {; }])"
  exit 1
}
puts "worst_paths $mode $corner: PASS (report in $report)"
