# Balancing of the clk tree's groups after the tree builder
#
# The builder balances each listed net on its own. Its tap tree ends on three
# kinds of entry pins: the root buffer of the ungated registers, the clock
# gates and SRAMs, and the test muxes. The sinks behind each entry pin form a
# group. A group that arrives early gets delay stages right in front of its
# entry pin, a buffer first and delay cells ahead of it, until every group
# lies within clock_balance_window of the latest one. The muxes pass clk only
# in shift, so their groups are judged by the clk arrival at the mux plus the
# mux's own path to its flops.

proc pin_arrival {pin} {
  return [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

proc latest_sink {pins} {
  set latest 0.0
  foreach pin $pins {
    set latest [expr {max($latest, [pin_arrival $pin])}]
  }
  return $latest
}

# sinks behind a pin, through buffers, inverters and clock gates
proc sinks_behind {pin} {
  set found {}
  set inst [get_cells -of_objects $pin]
  set cell [get_property $inst ref_name]
  if {[get_property $pin direction] eq "input" &&
      ([string match sg13g2_*df* $cell] || $cell eq $::sram_master)} {
    return [list $pin]
  }
  foreach output [get_pins -of_objects $inst -filter "direction == output"] {
    foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $output] -filter "direction == input"] {
      lappend found {*}[sinks_behind $load]
    }
  }
  return $found
}

# entry pins of the groups
set block [ord::get_db_block]
set entries {}
set tap_tree [get_nets $tap_net_name]
foreach load [get_pins -of_objects $tap_tree -filter "direction == input"] {
  if {[string match *regs* [get_full_name $load]]} {
    lappend entries [list register $load]
  }
}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {$cell eq "sg13g2_slgcp_1"} {
    lappend entries [list gate [get_pins [$inst getName]/CLK]]
  } elseif {$cell eq $sram_master} {
    lappend entries [list sram [get_pins [$inst getName]/A_CLK]]
  } elseif {[string match *clock_mux* [$inst getName]]} {
    set clk_input [get_pins [$inst getName]/A1]
    set clk_driver [get_pins -of_objects [get_nets -of_objects $clk_input] -filter "direction == output"]
    if {[string match clk* [get_full_name $clk_driver]]} {
      lappend entries [list mux $clk_input]
    }
  }
}

# latency of the active (rising) edge at a sink, counted from the clock edge
# that launches it: a sink behind an inversion takes the falling edge
proc sink_latency {pin half_period} {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival >= $half_period} {
    set arrival [expr {$arrival - $half_period}]
  }
  return $arrival
}

proc group_latency {kind pin sinks} {
  if {$kind eq "branch"} {
    set latest 0.0
    foreach sink $sinks {
      set latest [expr {max($latest, [sink_latency $sink $::spi_half_period])}]
    }
    return $latest
  }
  if {$kind eq "mux"} {
    set inst [get_cells -of_objects $pin]
    set func_input [get_pins [get_full_name $inst]/A0]
    return [expr {[pin_arrival $pin] + [latest_sink $sinks] - [pin_arrival $func_input]}]
  }
  if {$kind eq "sram"} {
    return [pin_arrival $pin]
  }
  return [latest_sink $sinks]
}

# Delay stages in front of every group that arrives more than the window
# before the latest group, in rounds.
proc balance_entries {entries} {
  global clock_balance_rounds clock_balance_window clock_balance_buffer \
    clock_balance_small clock_balance_delays
  set group_sinks [dict create]
  foreach entry $entries {
    lassign $entry kind pin
    dict set group_sinks [get_full_name $pin] [sinks_behind $pin]
  }
  for {set round 0} {$round < $clock_balance_rounds} {incr round} {
    set latencies [dict create]
    set target 0.0
    foreach entry $entries {
      lassign $entry kind pin
      set latency [group_latency $kind $pin [dict get $group_sinks [get_full_name $pin]]]
      dict set latencies [get_full_name $pin] $latency
      set target [expr {max($target, $latency)}]
    }
    if {$round == 0} {
      foreach entry $entries {
        lassign $entry kind pin
        puts [format "clock balance: %s %s at %.3f ns" $kind [get_full_name $pin] \
          [dict get $latencies [get_full_name $pin]]]
      }
    }

    set changed 0
    foreach entry $entries {
      lassign $entry kind pin
      set name [get_full_name $pin]
      set missing [expr {$target - [dict get $latencies $name]}]
      if {$missing <= $clock_balance_window} continue

      # The first stage is a buffer at the entry pin. Later stages go in front
      # of the chain, so they drive one buffer input.
      set chain_head $pin
      while {1} {
        set driver [get_pins -of_objects [get_nets -of_objects $chain_head] -filter "direction == output"]
        if {![string match clk_balance_* [get_full_name $driver]]} break
        set chain_head [get_pins [get_full_name [get_cells -of_objects $driver]]/A]
      }
      set cell $clock_balance_buffer
      if {$chain_head ne $pin} {
        set cell $clock_balance_small
        foreach {delay_cell delay} $clock_balance_delays {
          if {$missing > $delay} {
            set cell $delay_cell
            break
          }
        }
      }
      insert_buffer -buffer_cell $cell -load_pins $chain_head \
        -buffer_name clk_balance_$::clock_balance_added -net_name clk_balance_net_$::clock_balance_added
      incr ::clock_balance_added
      incr changed
    }
    puts [format "clock balance: round %d, target %.3f ns, %d groups delayed" $round $target $changed]
    if {!$changed} break
    detailed_placement
    estimate_parasitics -placement
  }

  foreach entry $entries {
    lassign $entry kind pin
    set name [get_full_name $pin]
    puts [format "clock balance: %s %s ends at %.3f ns" $kind $name \
      [group_latency $kind $pin [dict get $group_sinks $name]]]
  }
}

set clock_balance_added 0
balance_entries $entries

# spi_sclk: the rising-edge registers and the MISO registers behind the clock
# inverter are one tree. Its branches are balanced at the net where the
# inverter's path leaves the rest of the tree, inverter included, each sink
# measured from the edge that clocks it. The input pad passes the falling edge
# about 0.55 ns slower than the rising one (run 005), so the rising branch
# takes the delay.
set inverted [get_nets -quiet -of_objects [get_pins -quiet {u_core.u_spi.g_miso[0].u_clock_mux.u_cell/A0}]]
if {$inverted eq ""} {
  error "clock balance: no spi_sclk inverter net at the MISO clock muxes"
}
set branch_pin [get_pins -of_objects [get_cells -of_objects \
  [get_pins -of_objects $inverted -filter "direction == output"]] -filter "direction == input"]
while {1} {
  set net [get_nets -of_objects $branch_pin]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  if {[llength $loads] > 1} break
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$driver eq ""} {
    error "clock balance: spi_sclk inverter has no branching point"
  }
  set branch_pin [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
}
set spi_half_period [expr {[lindex [[lindex [get_clocks spi_sclk] 0] waveform] 1] * 1e9}]
set spi_entries {}
foreach load $loads {
  lappend spi_entries [list branch $load]
}
balance_entries $spi_entries
puts "clock balance: $clock_balance_added stages added"
