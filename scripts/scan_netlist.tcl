# Netlist of a database for simulation, and the length of each scan chain
# Run as: CHECK_DB=... CHECK_NETLIST=... [CHECK_CHAINS=...] openroad -exit scripts/scan_netlist.tcl
source flow/settings/common.tcl
source flow/settings/scan.tcl

set odb $::env(CHECK_DB)
set netlist $::env(CHECK_NETLIST)
if {![file exists $odb]} {
  puts "scan netlist: FAIL ($odb is missing)"
  exit 1
}
read_db $odb
set block [ord::get_db_block]

# Fill, decap and antenna cells have no function.
set physical {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    if {[$cell isFiller] || [string match sg13g2_antenna* [$cell getName]] ||
        [string match sg13g2_decap* [$cell getName]] || [string match sg13g2_Filler* [$cell getName]] ||
        [$cell getName] in {sg13g2_Corner bondpad_70x70}} {
      lappend physical [$cell getName]
    }
  }
}

# Verilog keeps instances and nets in one name space, so an instance that
# shares its name with a net is renamed here, in this session only.
set renamed 0
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    $inst rename [$inst getName]_cell
    incr renamed
  }
}
if {$renamed} {
  puts "renamed $renamed instances named like a net"
}
file mkdir [file dirname $netlist]
write_verilog -remove_cells $physical $netlist

# Chains are traced from each scan_in pad through buffers, delay cells and
# inverters to a scan data pin, and on from that flop's Q, until the AND
# gate that drives the scan_out pad. An odd count of inverters is reported.
proc loads_through_buffers {net inverted} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set outputs [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}]
    set inputs [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
    set cell [[$inst getMaster] getName]
    if {[llength $inputs] == 1 && [llength $outputs] == 1 && [$inst findITerm SCD] eq "NULL" &&
        [[lindex $outputs 0] getNet] ne "NULL"} {
      set flip [expr {[string match sg13g2_inv* $cell] ? !$inverted : $inverted}]
      lappend loads {*}[loads_through_buffers [[lindex $outputs 0] getNet] $flip]
    } else {
      lappend loads [list $iterm $inverted]
    }
  }
  return $loads
}

set failures {}
set lengths {}
set on_chains [dict create]
set chain_lines {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set in_pad [$block findInst u_pad_scan_in_$chain]
  set out_pad [$block findInst u_pad_scan_out_$chain]
  if {$in_pad eq "NULL" || $out_pad eq "NULL"} {
    lappend failures "chain $chain has no scan pads"
    continue
  }
  # the scan output AND, behind any buffers
  set gate [[[[$out_pad findITerm c2p] getNet] getFirstOutput] getInst]
  for {set step 0} {$step < 8 && [[$gate getMaster] getName] ne "sg13g2_and2_1"} {incr step} {
    set gate [[[[$gate findITerm A] getNet] getFirstOutput] getInst]
  }
  if {[[$gate getMaster] getName] ne "sg13g2_and2_1"} {
    lappend failures "no AND gate drives scan_out $chain"
    continue
  }

  set net [[$in_pad findITerm p2c] getNet]
  set length 0
  set inversions 0
  while 1 {
    set next {}
    set ended 0
    foreach load [loads_through_buffers $net 0] {
      lassign $load iterm inverted
      set name [[$iterm getMTerm] getName]
      if {$name eq "SCD"} {
        lappend next [list [$iterm getInst] $inverted]
      } elseif {[$iterm getInst] eq $gate} {
        set ended 1
        set inversions [expr {$inversions + $inverted}]
      }
    }
    if {$ended} break
    if {[llength $next] != 1} {
      lappend failures "chain $chain forks or stops after $length flops"
      break
    }
    lassign [lindex $next 0] flop inverted
    if {[dict exists $on_chains $flop]} {
      lappend failures "chain $chain passes [$flop getName] a second time"
      break
    }
    dict set on_chains $flop 1
    incr length
    set inversions [expr {$inversions + $inverted}]
    lappend chain_lines "$chain $length $inversions [$flop getName]"
    set net [[$flop findITerm Q] getNet]
  }
  lappend lengths $length
  lappend chain_lines "$chain end $inversions"
  puts "chain $chain: $length flops, [expr {$inversions % 2 ? {inverting} : {not inverting}}]"
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
if {$scan_flops != [dict size $on_chains]} {
  lappend failures "[expr {$scan_flops - [dict size $on_chains]}] of $scan_flops scan flops are on no chain"
}

# Chain order for the capture run: chain, position from scan_in, inverters
# from scan_in to the flop's SCD, and the flop
if {[info exists ::env(CHECK_CHAINS)]} {
  set file [open $::env(CHECK_CHAINS) w]
  puts $file [join $chain_lines \n]
  close $file
}

if {[llength $failures]} {
  puts "scan netlist: FAIL ([join $failures {; }])"
  exit 1
}
puts "scan netlist: $netlist, chain lengths $lengths"
