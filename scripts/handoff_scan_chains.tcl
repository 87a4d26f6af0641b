# Flop order of each scan chain of the final layout, one file a chain
# Run as: CHECK_DB=... HANDOFF_SCAN_DIR=... openroad -exit scripts/handoff_scan_chains.tcl
source flow/settings/common.tcl
source flow/settings/scan.tcl

set odb $::env(CHECK_DB)
set out $::env(HANDOFF_SCAN_DIR)
if {![file exists $odb]} {
  puts "handoff_scan_chains: FAIL ($odb is missing)"
  exit 1
}
read_db $odb
set block [ord::get_db_block]
set failures {}

proc finish {} {
  global failures
  if {[llength $failures]} {
    puts "handoff_scan_chains: FAIL ([join $failures {; }])"
    exit 1
  }
}

# The database escapes brackets in names, and the netlist does not.
proc plain {name} {
  regsub -all {\\(.)} $name {\1}
}

proc label {inst} {
  return "[plain [$inst getName]]([[$inst getMaster] getName])"
}

proc signal_terms {inst direction} {
  set terms {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[[$iterm getMTerm] getIoType] eq $direction} {
      lappend terms $iterm
    }
  }
  return $terms
}

proc is_latch {inst} {
  string match {sg13g2_dl[hl]*} [[$inst getMaster] getName]
}

# inverters, and gates whose names mark an inverting output
proc inverts {inst} {
  regexp {^sg13g2_(inv|nand|nor|a\d+oi|o\d+ai)} [[$inst getMaster] getName]
}

# The output that a chain takes through a cell entered on ITERM: the core side
# of a pad, Q of a lockup latch, the output of a buffer, delay cell or
# inverter. Anything else ends the path.
proc pass_output {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isPad]} {
    set sides {pad p2c c2p pad}
    return [expr {[dict exists $sides $pin] ? [$inst findITerm [dict get $sides $pin]] : "NULL"}]
  }
  if {[is_latch $inst]} {
    return [expr {$pin eq "D" ? [$inst findITerm Q] : "NULL"}]
  }
  set outputs [signal_terms $inst OUTPUT]
  if {[llength [signal_terms $inst INPUT]] == 1 && [llength $outputs] == 1 && [$inst findITerm SCD] eq "NULL"} {
    return [lindex $outputs 0]
  }
  return NULL
}

# The loads of a net that a chain can go on to, behind any pass-through cells:
# a list of ITERM and the cells crossed to reach it.
proc chain_loads {net crossed} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} continue
    set output [pass_output $iterm]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend loads {*}[chain_loads [$output getNet] [concat $crossed [list [$iterm getInst]]]]
    } else {
      lappend loads [list $iterm $crossed]
    }
  }
  return $loads
}

# The gate in front of a scan_out pad, found back through the pad and any
# buffers: its instance and the cells from it to the pad.
proc output_gate {pad} {
  set tail [list $pad]
  set driver [[[$pad findITerm c2p] getNet] getFirstOutput]
  while {$driver ne "NULL"} {
    set inst [$driver getInst]
    set inputs [signal_terms $inst INPUT]
    if {[llength $inputs] == 1 && [pass_output [lindex $inputs 0]] eq $driver} {
      set tail [concat [list $inst] $tail]
      set driver [[[lindex $inputs 0] getNet] getFirstOutput]
    } else {
      return [list $inst $tail]
    }
  }
  return {}
}

proc pad_on_port {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    return NULL
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
  }
}

set on_chains [dict create]
set files [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set in_pad [pad_on_port "scan_in\[$chain\]"]
  set out_pad [pad_on_port "scan_out\[$chain\]"]
  if {$in_pad eq "NULL" || $out_pad eq "NULL"} {
    lappend failures "no pad on scan_in\[$chain\] or scan_out\[$chain\]"
    continue
  }
  set end [output_gate $out_pad]
  if {$end eq {}} {
    lappend failures "nothing drives the pad of scan_out\[$chain\]"
    continue
  }
  lassign $end gate tail

  # from the scan_in pad, flop by flop, to an input of the gate
  set lines {}
  set crossed {}
  set net [[$in_pad findITerm pad] getNet]
  set gate_input ""
  while 1 {
    set next {}
    foreach load [chain_loads $net {}] {
      lassign $load iterm path
      if {[$iterm getInst] eq $gate} {
        set gate_input [[$iterm getMTerm] getName]
        set last_path $path
      } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend next $load
      }
    }
    if {$gate_input ne ""} break
    if {[llength $next] != 1} {
      lappend failures "chain $chain [expr {[llength $next] ? {forks} : {stops}}] after [llength $lines] flops"
      break
    }
    lassign [lindex $next 0] iterm path
    set flop [$iterm getInst]
    if {[dict exists $on_chains $flop]} {
      lappend failures "chain $chain reaches [plain [$flop getName]] a second time"
      break
    }
    dict set on_chains $flop $chain
    lappend crossed {*}$path
    lappend lines [join [concat [list [expr {[llength $lines] + 1}] [plain [$flop getName]] [[$flop getMaster] getName]] \
      [lmap inst $path {label $inst}]]]
    set net [[$flop findITerm Q] getNet]
  }
  if {$gate_input eq ""} continue

  # what the path crosses besides the flops
  set tail [concat $last_path [list $gate] $tail]
  set inversions 0
  set count [dict create latch 0 inverter 0 buffer 0]
  foreach inst [concat $crossed $tail] {
    incr inversions [inverts $inst]
    if {[is_latch $inst]} {
      dict incr count latch
    } elseif {[inverts $inst] && $inst ne $gate} {
      dict incr count inverter
    } elseif {![[$inst getMaster] isPad] && $inst ne $gate} {
      dict incr count buffer
    }
  }
  set polarity [expr {$inversions % 2 ? {inverting} : {not inverting}}]
  set side {}
  foreach iterm [signal_terms $gate INPUT] {
    if {[[$iterm getMTerm] getName] ne $gate_input} {
      lappend side "[[$iterm getMTerm] getName] from [plain [[$iterm getNet] getName]]"
    }
  }

  set text [format "# %s scan chain %d from scan_in\[%d\] to scan_out\[%d\]: %d flops, %s, %d lockup latches, %d inverters, %d buffers and delay cells (scripts/handoff_scan_chains.tcl on %s)" \
    $design $chain $chain $chain [llength $lines] $polarity \
    [dict get $count latch] [dict get $count inverter] [dict get $count buffer] $odb]
  append text "\n# after the last flop: [join [lmap inst $tail {label $inst}]]"
  append text "\n# [plain [$gate getName]] takes the chain on $gate_input, with [join $side {, }]"
  append text "\n# position, flop, master, then the cells between the previous flop's Q (or scan_in) and this flop's SCD"
  append text "\n[join $lines \n]"
  dict set files $out/scan_chain_$chain.txt $text
  puts "handoff_scan_chains: chain $chain [llength $lines] flops, first [lindex [lindex $lines 0] 1], last [lindex [lindex $lines end] 1], $polarity"
}

if {[dict size $on_chains] != $scan_flops} {
  lappend failures "[expr {$scan_flops - [dict size $on_chains]}] of $scan_flops scan flops are on no chain"
}
finish

# Nothing is written unless every chain traced.
file mkdir $out
dict for {file text} $files {
  set channel [open $file w]
  puts $channel $text
  close $channel
}
puts "handoff_scan_chains: written [dict size $on_chains] of $scan_flops scan flops on $scan_chains chains to $out"
