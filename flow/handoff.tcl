# Hand-off views of the final layout at one corner
source flow/settings/common.tcl
set_thread_count $threads

set database $::env(HANDOFF_DB)
set spef $::env(HANDOFF_SPEF)
set out $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)
set corner $::env(HANDOFF_CORNER)
file mkdir $out $work

# One corner a session: with several loaded, a timing model takes the slow
# corner's delays for the fast one.
foreach lib $corner_libs($corner) {
  read_liberty $lib
}
read_db $database

# The board's driving cell would be counted into every arc of the model, so the
# constraints are read without it.
set sdc_in [open constraints/func.sdc]
set sdc_text [read $sdc_in]
close $sdc_in
set sdc_copy $work/func_no_driver.$corner.sdc
set sdc_out [open $sdc_copy w]
foreach line [split $sdc_text "\n"] {
  if {![string match "set_driving_cell*" $line]} {
    puts $sdc_out $line
  }
}
close $sdc_out
read_sdc $sdc_copy
set_propagated_clock [all_clocks]

# The sign-off's parasitics of this corner. The SPEF names its own hierarchy
# divider, and instance names hold dots.
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
read_spef $spef
sta::set_path_divider /
file copy -force $spef $out/$design.$corner.spef

# timing model
write_timing_model -library_name ${design}_$corner $out/$design.$corner.lib

# Netlist and abstract, once. Fill and decap cells, pad fillers, corners and
# bond pads have no signal pin, so the netlist leaves them out. Antenna diodes
# stay, because the SPEF names their pins on the nets that they protect.
if {$corner eq "typ"} {
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set name [$master getName]
      if {[$master isFiller] || [string match sg13g2_decap* $name] ||
          [string match sg13g2_fill_* $name] || [string match sg13g2_Filler* $name] ||
          $name in {sg13g2_Corner bondpad_70x70}} {
        lappend physical $name
      }
    }
  }
  write_verilog -remove_cells $physical $out/$design.v
  write_abstract_lef $out/$design.lef
}
puts "handoff $corner: $out/$design.$corner.lib, $out/$design.$corner.spef"
