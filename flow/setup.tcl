# Common start of every OpenROAD stage: settings, views and corners
source flow/settings/common.tcl
set_thread_count $threads

set build $::env(FLOW_BUILD)
set sdc_func constraints/func.sdc

# Timing runs at the slow corner for setup and at the fast corner for hold.
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $corner_libs($corner) {
    read_liberty -corner $corner $lib
  }
}

proc read_views {} {
  global tech_lef cell_lefs
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
}

proc load_stage {odb} {
  global platform
  read_views
  read_db $odb
  source $platform/setRC.tcl
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb
}

# Signal and clock wires are estimated on the layers that carry them.
proc set_wire_layers {} {
  global wire_rc_signal_layer wire_rc_clock_layer
  set_wire_rc -signal -layer $wire_rc_signal_layer
  set_wire_rc -clock -layer $wire_rc_clock_layer
}

proc report_stage_timing {name} {
  global build
  set report $build/reports/$name.timing.rpt
  file mkdir [file dirname $report]
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 -corner slow > $report
  report_checks -path_delay min -group_path_count 5 -digits 3 -corner fast >> $report
  set wns [sta::worst_slack_cmd max]
  set tns [sta::total_negative_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  puts [format "%s timing: wns %.3f ns, tns %.3f ns, hold %.3f ns" \
    $name [sta::time_sta_ui $wns] [sta::time_sta_ui $tns] [sta::time_sta_ui $hold]]
}

# Cells and area without buffers, pads, fill and macros.
proc report_cell_count {label} {
  set logic 0
  set buffers 0
  set area 0.0
  set macro_area 0.0
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set width [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $width * $height}]
      continue
    }
    if {![$master isCore]} continue
    if {[string match *fill* [$master getName]] || [string match *decap* [$master getName]]} continue
    set area [expr {$area + $width * $height}]
    if {[string match sg13g2_buf_* [$master getName]]} {
      incr buffers
    } else {
      incr logic
    }
  }
  puts [format "%s cells: %d without buffers, %d buffers, %.0f um2 of cells, %.0f um2 of macros" \
    $label $logic $buffers $area $macro_area]
}
