# Flow gates on a placed database: constraints that match nothing, unconstrained
# endpoints, illegal macros and unconnected supplies
source flow/setup.tcl
load_stage $::env(CHECK_DB)
set sdc_file $::env(CHECK_SDC)

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL: $message"
}

# Every query in the constraints must find something, so each one is wrapped
# while they are read.
foreach command {get_cells get_pins get_ports get_nets get_clocks get_lib_cells} {
  rename $command checked_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [checked_COMMAND {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      fail "COMMAND $args matches nothing"
    }
    return $found
  }]
}
read_sdc $sdc_file
foreach command {get_cells get_pins get_ports get_nets get_clocks get_lib_cells} {
  rename $command {}
  rename checked_$command $command
}

# Unconstrained endpoints. The timer counts the first stages behind the
# asynchronous pins, which only a set_max_delay bounds, and the forwarded
# clock's own pin among them, so those two kinds are let through.
set asynchronous_ports {rst_n scan_en test_mode alt_irq}
set clock_names [lmap clock [all_clocks] {get_name $clock}]
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set report [sta::redirect_string_end]
set unconstrained {}
set listing 0
foreach line [split $report "\n"] {
  if {[regexp {unconstrained endpoints} $line]} {
    set listing 1
  } elseif {$listing && [regexp {^  (\S+)} $line -> name]} {
    lappend unconstrained $name
  } else {
    set listing 0
  }
}
set block [ord::get_db_block]
foreach name $unconstrained {
  if {$name in $clock_names} continue
  set source ""
  if {[regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} {
    set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] isPad]} {
      set source [[[[$driver getInst] findITerm pad] getNet] getName]
    }
  }
  if {$source in $asynchronous_ports} continue
  fail "unconstrained endpoint $name in [file tail $sdc_file]"
}

# macros: placed, inside the core, on the manufacturing grid, apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
set pads {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master isPad]} {
    lappend pads $inst
  }
}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$macro getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$macro getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other [concat $macros $pads] {
    if {$other eq $macro} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
}
if {![llength $macros]} {
  fail "no macro in the design"
}

# supplies
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
if {$open_supplies > 10} {
  fail "$open_supplies supply pins are unconnected"
}
# The grid's own shapes must reach the pads. Whether each cell sits on a rail
# is left to the placer's legality check.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "grid $net: $message"
  }
}

if {$failures} {
  puts "check_flow: $failures failures on $::env(CHECK_DB) with [file tail $sdc_file]"
  exit 1
}
puts "check_flow: passed on $::env(CHECK_DB) with [file tail $sdc_file]"
