# Flat timing view of one mode at one corner, for the clock and timing checks
source flow/settings/common.tcl

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set odb $::env(CHECK_DB)
set sdc constraints/$mode.sdc
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set estimate [expr {[info exists ::env(CHECK_PARASITICS)] && $::env(CHECK_PARASITICS) eq "estimate"}]

# The caller names its check in check_name for the verdict line.
foreach file [list $odb $sdc {*}$corner_libs($corner)] {
  if {![file exists $file]} {
    puts "$check_name $mode $corner: FAIL ($file is missing)"
    exit 1
  }
}
if {!$estimate && ($spef eq "" || ![file exists $spef])} {
  puts "$check_name $mode $corner: FAIL (no parasitics, SPEF '$spef' is missing)"
  exit 1
}

foreach lib $corner_libs($corner) {
  read_liberty $lib
}
read_db $odb
read_sdc $sdc
set_propagated_clock [all_clocks]

# An unrouted database is timed on placement estimates instead.
set view_failures {}
if {$estimate} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
} else {
  # The SPEF names its own hierarchy divider, and instance names hold dots.
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  read_spef $spef
  sta::set_path_divider /
  set parasitics $spef
  if {[file mtime $spef] < [file mtime $odb]} {
    lappend view_failures "the SPEF is older than the database"
  }

  # A net that the SPEF covers only in part, for example where an instance
  # shares its name, would time as if its wire were short.
  sta::with_output_to_variable annotation { report_parasitic_annotation }
  puts [string trim $annotation]
  if {[regexp {Found (\d+) partially unannotated} $annotation -> partial] && $partial > 0} {
    lappend view_failures "$partial nets only partly annotated"
  }
}
puts "timing view: $mode mode, $corner corner, $odb, parasitics from $parasitics"

# Worst slack, total negative slack and failing endpoints for each capture
# clock and kind of check, from the worst path to every endpoint.
proc summarize {delay} {
  set groups [dict create]
  foreach end [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set clock [$end target_clk]
    set name [expr {$clock eq "NULL" ? "unclocked" : [get_name $clock]}]
    set role [$end check_role]
    if {[$end is_path_delay]} {
      set name "$name max_delay"
    } elseif {$role ni {setup hold}} {
      set name "$name $role"
    }
    set slack [expr {[$end slack] * 1e9}]
    if {![dict exists $groups $name]} {
      dict set groups $name [list 1e30 0.0 0 0]
    }
    lassign [dict get $groups $name] worst total failing count
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
    dict set groups $name [list $worst $total $failing [incr count]]
  }
  return $groups
}
