#!/bin/bash
# Reads the hand-off views back as a user would and prints a verdict for each
# usage: scripts/handoff_check.sh HANDOFF_DIR WORK_DIR
set -uo pipefail

if [[ $# -ne 2 ]]; then
  echo "usage: scripts/handoff_check.sh HANDOFF_DIR WORK_DIR"
  exit 2
fi
views=$1
work=$2
design=freesia_ralt
export FLOW_BUILD=${FLOW_BUILD:-build/flow}
export TMPDIR=/tmp
openroad="openroad -no_init -no_splash -threads 1 -exit"
mkdir -p "$work"
failed=0

# verdict NAME: the last verdict line of a check's log, and whether it passed
verdict() {
  local name=$1 status=$2
  local line
  line=$(grep -E '^handoff_check .*: (PASS|FAIL)' "$work/$name.log" | tail -1)
  if [[ $status -eq 0 && $line == *PASS* ]]; then
    printf '%-20s %s\n' "$name" "$line"
  else
    printf '%-20s %s\n' "$name" "${line:-FAIL (exit status $status, no verdict)}"
    echo "  see $work/$name.log"
    failed=$((failed + 1))
  fi
}

# every view is there
missing=()
for file in $design.v $design.lef $design.gds func.sdc shift.sdc pads.csv clock_tree.csv \
  $design.{slow,typ,fast}.lib $design.{slow,typ,fast}.spef timing/{func,shift}_{slow,fast}.rpt \
  scan_chain_{0,1}.txt; do
  [[ -s $views/$file ]] || missing+=("$file")
done
if [[ ${#missing[@]} -gt 0 ]]; then
  echo "handoff_check files: FAIL (missing or empty: ${missing[*]})" > "$work/files.log"
else
  echo "handoff_check files: PASS (every view in $views)" > "$work/files.log"
fi
verdict files $([[ ${#missing[@]} -eq 0 ]]; echo $?)

# LEF and Liberty as a block in an empty top, one corner a session
for corner in slow typ fast; do
  env HANDOFF_DIR="$views" HANDOFF_CORNER=$corner HANDOFF_CHECK_WORK="$work" \
    $openroad scripts/handoff_check_abstract.tcl > "$work/abstract_$corner.log" 2>&1
  verdict abstract_$corner $?
done

# the netlist on its own, with its SDC and SPEF
env HANDOFF_DIR="$views" $openroad scripts/handoff_check_netlist.tcl > "$work/netlist.log" 2>&1
verdict netlist $?

# Scan chain files against the netlist. The flow's typical Liberty files give
# the pin directions, functions and scan pins.
echo 'source flow/settings/common.tcl; puts "libraries [join $corner_libs(typ)]"' > "$work/libraries.tcl"
libraries=$($openroad "$work/libraries.tcl" 2>&1 | sed -n 's/^libraries //p')
python3 scripts/handoff_check_scan.py "$views" $libraries > "$work/scan_chains.log" 2>&1
verdict scan_chains $?

# GDS in KLayout
die=$(awk '/^set die_size/ {print $3}' flow/settings/floorplan.tcl)
"${PYTHON_EXE:-python3}" scripts/handoff_gds.py "$views/$design.gds" $design "$die" > "$work/gds.log" 2>&1
verdict gds $?

if [[ $failed -gt 0 ]]; then
  echo "handoff check: FAIL ($failed checks failed on $views)"
  exit 1
fi
echo "handoff check: PASS on $views"
