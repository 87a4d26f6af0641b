# SRAM clock pins against the clock pins of their pair's channel registers
# Run as: CHECK_DB=... CHECK_MODE=func CHECK_CORNER=slow|fast CHECK_SPEF=... openroad -exit scripts/sram_clock.tcl
set check_name sram_clock
source scripts/timing_view.tcl

# An SRAM clock may lie at most this far outside its channel registers' range.
set max_offset 0.2

# latency from the clk pad, without the derates of the timing check
unset_timing_derate
sta::find_timing
proc latency {pin} {
  set worst ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\d+ \S+ [\^v]max clk \^ \(clock} [$path tag]]} continue
    set value [expr {[$path arrival] * 1e9}]
    if {$worst eq "" || $value > $worst} {
      set worst $value
    }
  }
  $paths finish
  return $worst
}

set register_clocks [all_registers -edge_triggered -clock_pins]
set failures $view_failures
puts [format "%-5s %-6s %9s %9s %9s %9s" pair sram sram_ns regs_min regs_max offset]
for {set pair 0} {$pair < 4} {incr pair} {
  set register_latencies {}
  foreach pin $register_clocks {
    if {![regexp "g_pair\\\\?\\\[$pair\\\\?\\\]\\.u_pair\\." [get_full_name $pin]]} continue
    set value [latency $pin]
    if {$value ne ""} {
      lappend register_latencies $value
    }
  }
  if {[llength $register_latencies] == 0} {
    lappend failures "pair $pair: no clocked channel register found"
    continue
  }
  set low [tcl::mathfunc::min {*}$register_latencies]
  set high [tcl::mathfunc::max {*}$register_latencies]
  foreach side {a b} {
    set pin ""
    foreach cell [get_cells -filter "ref_name == $sram_master" *] {
      if {[regexp "g_pair\\\\?\\\[$pair\\\\?\\\]\\.u_sram_$side\\." [get_full_name $cell]]} {
        set pin [$cell find_pin A_CLK]
      }
    }
    set value [expr {$pin eq "" ? "" : [latency $pin]}]
    if {$value eq ""} {
      lappend failures "pair $pair SRAM $side: no clk at A_CLK"
      continue
    }
    set offset [expr {$value < $low ? $value - $low : ($value > $high ? $value - $high : 0.0)}]
    puts [format "%-5d %-6s %9.3f %9.3f %9.3f %9.3f" $pair $side $value $low $high $offset]
    if {abs($offset) > $max_offset} {
      lappend failures [format "pair %d SRAM %s clock %.3f ns outside its registers' %.3f to %.3f ns" \
        $pair $side $value $low $high]
    }
  }
}

if {[llength $failures]} {
  puts "sram_clock $mode $corner: FAIL ([join $failures {; }])"
  exit 1
}
puts "sram_clock $mode $corner: PASS (every SRAM clock within $max_offset ns of its channel registers)"
