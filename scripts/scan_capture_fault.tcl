# Copy of a database with one clock gate's test pin on test_mode
# Run as: CHECK_DB=... CHECK_FAULT_DB=... [CHECK_GATE=...] openroad -exit scripts/scan_capture_fault.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# the first clock gate by name, unless one is given
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gates [$inst getName]
  }
}
set name [expr {[info exists ::env(CHECK_GATE)] ? $::env(CHECK_GATE) : [lindex [lsort $gates] 0]}]
set gate [$block findInst $name]
if {$gate eq "NULL" || [[$gate getMaster] getName] ne "sg13g2_slgcp_1"} {
  puts "scan capture fault: no clock gate $name"
  exit 1
}

# The pad's own net, ahead of the test_mode synchronizer
set test_mode [[[$block findInst u_pad_test_mode] findITerm p2c] getNet]
set pin [$gate findITerm SCE]
puts "scan capture fault: test pin of $name moved from [[$pin getNet] getName] to [$test_mode getName]"
$pin disconnect
$pin connect $test_mode
write_db $::env(CHECK_FAULT_DB)
