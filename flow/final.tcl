# Final database and DEF, then timing on extracted parasitics
source flow/setup.tcl
# FINAL_SOURCE names another routed stage, such as 5_2_route before an ECO
# round has run.
set source 5_3_eco
if {[info exists ::env(FINAL_SOURCE)]} {
  set source $::env(FINAL_SOURCE)
}
load_stage $build/$source.odb
global_connect

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def

set_thread_count $threads
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $build/6_final.spef
# One read for each corner, or the slow corner's setup reads 2.5 ns too good.
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final.spef
}

set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
report_clock_skew > $build/reports/6_final.skew.rpt
report_cell_count final
report_stage_timing 6_final
