# Workload power of a stage's database at typical, with the sign-off's
# activity of an earlier run, by group and by clock network part
source flow/settings/common.tcl
set_thread_count $threads
foreach lib $corner_libs(typ) {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_db $::env(POWER_DB)
source $platform/setRC.tcl
read_sdc constraints/func.sdc
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal4
if {[info exists ::env(POWER_SPEF)]} {
  read_spef $::env(POWER_SPEF)
} else {
  estimate_parasitics -placement
}
namespace eval ::so {}
source $::env(POWER_ACTIVITY)
report_power -digits 3

# clock network parts
set parts [dict create]
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set cell [get_property $inst ref_name]
  set part ""
  if {[string match clk_trunk_* $name]} {
    set part trunk
  } elseif {[string match clkbuf_* $name]} {
    set part "builder $cell"
  } elseif {[string match clkload* $name]} {
    set part "dummy load $cell"
  } elseif {[string match clk_balance_* $name]} {
    set part "balance $cell"
  } elseif {[string match clk_mux_buffer_* $name] || [string match *clock_mux* $name]} {
    set part "test mux"
  } elseif {$cell eq "sg13g2_slgcp_1"} {
    set part "clock gate"
  }
  if {$part eq ""} continue
  set power [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
  dict incr parts "$part count"
  set old [expr {[dict exists $parts $part] ? [dict get $parts $part] : 0.0}]
  dict set parts $part [expr {$old + $power}]
}
foreach key [lsort [dict keys $parts]] {
  if {[string match "* count" $key]} continue
  puts [format "clock part: %-36s %5d %8.3f mW" $key [dict get $parts "$key count"] [expr {[dict get $parts $key] * 1e3}]]
}
