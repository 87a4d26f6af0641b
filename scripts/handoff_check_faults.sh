#!/bin/bash
# Damages one hand-off view at a time, in a copy, and expects the read-back check to fail on it
# usage: scripts/handoff_check_faults.sh HANDOFF_DIR FAULT_DIR
set -uo pipefail

if [[ $# -ne 2 ]]; then
  echo "usage: scripts/handoff_check_faults.sh HANDOFF_DIR FAULT_DIR"
  exit 2
fi
views=$(realpath "$1")
work=$2
design=freesia_ralt
rm -rf "$work"
mkdir -p "$work"
caught=0
missed=0

# copy NAME: a folder of links to every view, in which one view is then replaced
copy() {
  mkdir -p "$work/$1"
  for file in "$views"/*; do
    ln -s "$file" "$work/$1/"
  done
}

# expect NAME CHECK PATTERN: the check must fail, with PATTERN in the verdict of CHECK
expect() {
  local name=$1 check=$2 pattern=$3
  scripts/handoff_check.sh "$work/$name" "$work/$name.check" > "$work/$name.log" 2>&1
  local status=$?
  local verdict
  verdict=$(grep -E "^$check +handoff_check" "$work/$name.log" | sed "s/^$check *//")
  if [[ $status -ne 0 && $verdict == *FAIL* ]] && grep -Eq "$pattern" <<< "$verdict"; then
    echo "$name: caught, $verdict"
    caught=$((caught + 1))
  else
    echo "$name: missed (status $status, '$pattern' not in the $check verdict), ${verdict:-no verdict}"
    missed=$((missed + 1))
  fi
}

# The LEF ends halfway through its pins.
copy truncated_lef
rm "$work/truncated_lef/$design.lef"
head -c $(( $(stat -c %s "$views/$design.lef") / 2 )) "$views/$design.lef" > "$work/truncated_lef/$design.lef"
expect truncated_lef abstract_slow "LEF"

# The slow Liberty lost its one cell.
copy liberty_without_cell
rm "$work/liberty_without_cell/$design.slow.lib"
python3 - "$views/$design.slow.lib" "$work/liberty_without_cell/$design.slow.lib" <<'PYTHON'
import sys

source, target = sys.argv[1:]
text = open(source).read()
start = text.index('  cell ("')
depth = 0
for end in range(text.index("{", start), len(text)):
    depth += {"{": 1, "}": -1}.get(text[end], 0)
    if depth == 0:
        break
open(target, "w").write(text[:start] + text[end + 1:])
PYTHON
expect liberty_without_cell abstract_slow "no cell"

# The GDS holds a second top cell beside the chip.
copy second_top_cell
rm "$work/second_top_cell/$design.gds"
"${PYTHON_EXE:-python3}" - "$views/$design.gds" "$work/second_top_cell/$design.gds" <<'PYTHON'
import sys

import klayout.db as db

source, target = sys.argv[1:]
layout = db.Layout()
layout.read(source)
stray = layout.create_cell("stray_test_structure")
stray.shapes(layout.layer(8, 0)).insert(db.Box(0, 0, 10000, 10000))
layout.write(target)
PYTHON
expect second_top_cell gds "top cells"

# The netlist lost the declaration of one output port.
copy netlist_without_port
rm "$work/netlist_without_port/$design.v"
grep -v "^ *output alt_irq;" "$views/$design.v" > "$work/netlist_without_port/$design.v"
expect netlist_without_port netlist "alt_irq"

# Flops 100 and 101 of chain 0 trade places in its file.
copy swapped_flops
rm "$work/swapped_flops/scan_chain_0.txt"
python3 - "$views/scan_chain_0.txt" "$work/swapped_flops/scan_chain_0.txt" <<'PYTHON'
import sys

source, target = sys.argv[1:]
lines = open(source).read().splitlines()
rows = {line.split()[0]: index for index, line in enumerate(lines) if not line.startswith("#")}
first, second = lines[rows["100"]].split(), lines[rows["101"]].split()
first[1:3], second[1:3] = second[1:3], first[1:3]
lines[rows["100"]], lines[rows["101"]] = " ".join(first), " ".join(second)
open(target, "w").write("\n".join(lines) + "\n")
PYTHON
expect swapped_flops scan_chains "line [0-9]+: flop 100 is "

echo "handoff check faults: $caught caught, $missed missed"
[[ $missed -eq 0 ]]
