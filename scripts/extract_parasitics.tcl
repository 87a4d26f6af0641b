# Parasitics of a routed database at one corner
# Run as: CHECK_DB=... CHECK_CORNER=slow|fast CHECK_SPEF=... openroad -exit scripts/extract_parasitics.tcl
source flow/settings/common.tcl
set corner $::env(CHECK_CORNER)
set spef $::env(CHECK_SPEF)
set rules $platform/IHP_rcx_patterns.rules
foreach file [list $::env(CHECK_DB) $rules] {
  if {![file exists $file]} {
    puts "extraction $corner: FAIL ($file is missing)"
    exit 1
  }
}

# The platform's rules are nominal. The kit's maximum and minimum rule sets
# put the capacitance 12% above and below their nominal set, with the wire
# resistance within 2%, so the corners scale the capacitance alone.
set capacitance [dict get {slow 1.12 fast 0.88} $corner]

read_db $::env(CHECK_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
adjust_rc -cc_factor $capacitance -gndc_factor $capacitance
file mkdir [file dirname $spef]
write_spef $spef
if {![file exists $spef] || [file size $spef] == 0} {
  puts "extraction $corner: FAIL (no SPEF written, is the database routed?)"
  exit 1
}
puts "extraction $corner: $spef, nominal rules with capacitance times $capacitance"
