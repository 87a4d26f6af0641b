# Reads the hand-off netlist back on its own, with the kit's views, its SDC and each corner's SPEF
# Run as: HANDOFF_DIR=... openroad -exit scripts/handoff_check_netlist.tcl
source flow/settings/common.tcl

set views $::env(HANDOFF_DIR)
set failures {}

proc finish {} {
  global failures
  if {[llength $failures]} {
    puts "handoff_check netlist: FAIL ([join $failures {; }])"
    exit 1
  }
}

# kit views of the slow corner, then the netlist
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib $corner_libs(slow) {
  read_liberty $lib
}
if {[catch {read_verilog $views/$design.v; link_design $design} error]} {
  lappend failures "the netlist does not link: $error"
  finish
}

# ports against the LEF abstract, read into the same session as a master
read_lef $views/$design.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  lappend failures "no LEF abstract to compare the ports with"
  finish
}
set lef_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    lappend lef_pins [$mterm getName]
    set lef_direction([$mterm getName]) [string tolower [$mterm getIoType]]
  }
}
set ports [lmap port [get_ports *] {get_full_name $port}]
foreach name $lef_pins {
  if {$name ni $ports} {
    lappend failures "the netlist has no port $name"
  } elseif {[set direction [get_property [get_ports $name] direction]] ne $lef_direction($name)} {
    lappend failures "port $name is $direction in the netlist, $lef_direction($name) in the LEF"
  }
}
foreach name $ports {
  if {$name ni $lef_pins} {
    lappend failures "the netlist port $name is not in the LEF"
  }
}

# Every instance is of a cell with a timing view, and the scan flops are there.
set cells [get_cells *]
set unmodelled [lsort -unique [lmap cell $cells {
  expr {[llength [get_lib_cells -quiet [get_property $cell ref_name]]] ? [continue] : [get_property $cell ref_name]}
}]]
if {[llength $unmodelled]} {
  lappend failures "cells without a timing view: [join $unmodelled {, }]"
}
set scan_flops [llength [get_cells -quiet -filter "ref_name =~ sg13g2_sdf*" *]]
if {$scan_flops == 0} {
  lappend failures "no scan flops in the netlist"
}
finish

# Each corner's SPEF must annotate every net that it names in full. The slow
# corner is read last, so its timing follows.
read_sdc $views/func.sdc
set_propagated_clock [all_clocks]
set spef_summary {}
foreach corner {typ fast slow} {
  set spef $views/$design.$corner.spef
  if {[catch {
    sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
    read_spef $spef
    sta::set_path_divider /
  } error]} {
    lappend failures "the $corner SPEF does not read: $error"
    continue
  }
  sta::with_output_to_variable annotation { report_parasitic_annotation }
  regexp {Found (\d+) unannotated} $annotation -> unannotated
  regexp {Found (\d+) partially unannotated} $annotation -> partial
  if {![info exists partial] || $partial > 0} {
    lappend failures "the $corner SPEF leaves nets partly annotated"
  }
  lappend spef_summary "$corner $unannotated unannotated drivers"
}
finish

# The netlist, its SDC and the slow SPEF must give the hand-off report's setup WNS.
set wns [expr {[sta::worst_slack_cmd max] * 1e9}]
set report $views/timing/func_slow.rpt
set reported ""
if {[file exists $report]} {
  set channel [open $report]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^summary setup +\S.*?\s+(-?[0-9.]+)\s+-?[0-9.]+\s+\d+\s+\d+$} $line -> slack]} {
      set reported [expr {$reported eq "" ? $slack : min($reported, $slack)}]
    }
  }
  close $channel
}
if {$reported eq ""} {
  lappend failures "no setup summary in $report"
} elseif {abs($wns - $reported) > 0.002} {
  lappend failures [format "setup WNS %.3f ns on the netlist, %.3f ns in the report" $wns $reported]
}
finish
puts [format "handoff_check netlist: PASS (%d cells, %d scan flops, ports as in the LEF, %s; func slow setup WNS %.3f ns as reported)" \
  [llength $cells] $scan_flops [join $spef_summary {, }] $wns]
