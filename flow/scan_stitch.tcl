# Scan chains, stitched by location after global placement
#
# The scan flops are ordered along a serpentine of horizontal bands across the
# core and cut into chains of equal length. Chain c starts at the scan_in[c]
# pad and ends on the free input of the AND that drives scan_out[c].

set block [ord::get_db_block]
set scan_masters [dict values $scan_map]

set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters} {
    lassign [$inst getLocation] x y
    set band [expr {$y / [ord::microns_to_dbu $scan_band_height]}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend flops [list $band $key $inst]
  }
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]
set flops [lmap entry $flops {lindex $entry 2}]

# the AND gate at each scan_out pad and its input that is free for the chain
proc chain_end_pin {chain} {
  set block [ord::get_db_block]
  set pad [$block findInst u_pad_scan_out_$chain]
  set net [[$pad findITerm c2p] getNet]
  set gate [[$net getFirstOutput] getInst]
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal]} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq "sg13g2_tielo"} {
      return $iterm
    }
  }
  error "scan_out\[$chain\] is not driven by an AND with an input tied low"
}

proc output_net {inst} {
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $q connect $net
  }
  return [$q getNet]
}

# A synchronizer's first stage feeds only the D pin of its second stage.
proc feeds_one_register {inst} {
  set loads 0
  set registers 0
  foreach iterm [[output_net $inst] getITerms] {
    if {[$iterm isOutputSignal]} continue
    incr loads
    if {[[$iterm getMTerm] getName] eq "D"} {
      incr registers
    }
  }
  return [expr {$loads == 1 && $registers == 1}]
}

set total [llength $flops]
set length [expr {($total + $scan_chains - 1) / $scan_chains}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]

  # No chain may end on a register that could be a synchronizer's first
  # stage, so the nearest other register moves to the end.
  for {set index [expr {[llength $members] - 1}]} {[feeds_one_register [lindex $members $index]]} {incr index -1} {}
  set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]

  set source [[[$block findInst u_pad_scan_in_$chain] findITerm p2c] getNet]
  foreach flop $members {
    set scan_data [$flop findITerm SCD]
    $scan_data disconnect
    $scan_data connect $source
    set source [output_net $flop]
  }

  # the tie cell that held the chain end goes
  set end [chain_end_pin $chain]
  set tie [[[$end getNet] getFirstOutput] getInst]
  $end disconnect
  $end connect $source
  if {[llength [[[$tie findITerm L_LO] getNet] getITerms]] == 1} {
    set tie_net [[$tie findITerm L_LO] getNet]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  puts "scan chain $chain: [llength $members] flops, from scan_in\[$chain\] to [[$end getInst] getName]"
}
