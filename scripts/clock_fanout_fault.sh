#!/bin/bash
# Plants a clock net over the fanout limit in a copy of the clock tree database
# and expects the check to stop on it, then the repair to clear it.
# usage: scripts/clock_fanout_fault.sh CLOCK_TREE_DB
set -uo pipefail

source_db=$(realpath "$1")
work=$(realpath -m "$FLOW_BUILD/clock_fanout_fault")
rm -rf "$work"
mkdir -p "$work"
cp "$source_db" "$work/4_clock_tree.odb" || exit 1
openroad="openroad -no_init -no_splash -exit"

# run NAME DB TCL: loads DB with the guard's code, then runs TCL
run() {
  cat > "$work/$1.tcl" <<EOF
source flow/setup.tcl
source flow/settings/clock_tree.tcl
source flow/clock_fanout.tcl
load_stage $2
set block [ord::get_db_block]
$3
EOF
  FLOW_BUILD=$work $openroad "$work/$1.tcl" > "$work/$1.log" 2>&1
}

# merged leaf nets
# Two neighbouring leaf buffers of the tree become one, so that one buffer
# drives the registers of both.
if ! run plant "$work/4_clock_tree.odb" '
  proc leaf_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {![string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} { return {} }
      lappend sinks $iterm
    }
    return $sinks
  }
  set leaves {}
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} continue
    if {![string match clkbuf_* [[$driver getInst] getName]]} continue
    if {[llength [leaf_sinks $net]] >= 5} {
      lappend leaves $net
    }
  }
  set kept [lindex $leaves 0]
  lassign [[$kept getFirstOutput] getAvgXY] valid kept_x kept_y
  set nearest ""
  foreach net [lrange $leaves 1 end] {
    lassign [[$net getFirstOutput] getAvgXY] valid x y
    set distance [expr {abs($x - $kept_x) + abs($y - $kept_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $net
      set nearest_distance $distance
    }
  }
  set removed [[$nearest getFirstOutput] getInst]
  foreach sink [leaf_sinks $nearest] {
    $sink disconnect
    $sink connect $kept
  }
  odb::dbInst_destroy $removed
  odb::dbNet_destroy $nearest
  set count [llength [leaf_sinks $kept]]
  if {$count <= $clock_fanout_limit} {
    error "plant: [$kept getName] has only $count sinks"
  }
  puts "plant: [$kept getName] $count"
  write_db '"$work"'/merged.odb'; then
  echo "clock_fanout_fault: could not plant the fault, see $work/plant.log"
  exit 1
fi
read -r merged count < <(grep "^plant: " "$work/plant.log" | cut -d' ' -f2-)
echo "clock_fanout_fault: planted $merged with $count sinks"
failed=0

# check on the fault
run check_fault "$work/merged.odb" 'check_clock_fanout $clock_fanout_limit'
status=$?
caught=$(grep -F "clock fanout: FAIL: " "$work/check_fault.log" | grep -F " $count sinks on $merged,")
if (( status != 0 )) && [[ -n $caught ]]; then
  echo "clock_fanout_fault: check caught it ($caught)"
else
  echo "clock_fanout_fault: check did not stop on $merged (exit $status), see $work/check_fault.log"
  failed=1
fi

# repair, then the check again
if run repair "$work/merged.odb" '
  repair_clock_fanout $clock_fanout_limit
  check_placement -verbose
  write_db '"$work"'/repaired.odb' && grep -qF "on $merged, now" "$work/repair.log"; then
  echo "clock_fanout_fault: repair passed ($(grep -F "on $merged, now" "$work/repair.log"))"
else
  echo "clock_fanout_fault: repair failed, see $work/repair.log"
  failed=1
fi
if run check_repaired "$work/repaired.odb" 'check_clock_fanout $clock_fanout_limit'; then
  echo "clock_fanout_fault: check passed on the repaired database"
else
  echo "clock_fanout_fault: check failed on the repaired database, see $work/check_repaired.log"
  failed=1
fi

(( failed == 0 ))
