# Hand-off views of the final layout at one corner
source flow/settings/common.tcl
set_thread_count $threads

set build $::env(FLOW_BUILD)
set out $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
file mkdir $out

# One corner a session: with several loaded, a timing model takes the slow
# corner's delays for the fast one.
foreach lib $corner_libs($corner) {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_db $build/6_final.odb

# The board's driving cell would be counted into every arc of the model, so the
# constraints are read without it.
set sdc_in [open constraints/func.sdc]
set sdc_text [read $sdc_in]
close $sdc_in
set sdc_copy $out/func_no_driver.$corner.sdc
set sdc_out [open $sdc_copy w]
foreach line [split $sdc_text "\n"] {
  if {![string match "set_driving_cell*" $line]} {
    puts $sdc_out $line
  }
}
close $sdc_out
read_sdc $sdc_copy

# parasitics
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $out/$design.$corner.spef

# timing model
write_timing_model -library_name ${design}_$corner $out/$design.$corner.lib

# netlist and abstract, once
if {$corner eq "typ"} {
  write_verilog $out/$design.v
  write_abstract_lef $out/$design.lef
}
