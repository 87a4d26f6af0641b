#!/usr/bin/env bash
# The power split once on each planted fault in a copy of a sign-off's power output
set -eu -o pipefail

if [ $# -lt 4 ]; then
  echo "usage: $0 SIGNOFF_OUT LAYOUT_DB FAULT_DIR LIBERTY..." >&2
  exit 2
fi
source_out=$(realpath "$1")
database=$(realpath "$2")
faults=$3
shift 3
liberty=("$@")

# split FOLDER TABLE LIBERTY...
split() {
  local folder=$1 table=$2
  shift 2
  openroad -python -no_init -no_splash -exit -threads 4 scripts/power_split.py \
    --signoff "$folder" --db "$database" --table "$table" --liberty "$@"
}

# a folder that reads as the sign-off's output, each file a link until a fault replaces it
copy_out() {
  local folder=$faults/$1
  rm -rf "$folder"
  mkdir -p "$folder/power" "$folder/activity"
  ln -s "$source_out/report.json" "$folder/report.json"
  ln -s "$source_out/power/instances.tsv" "$folder/power/instances.tsv"
  ln -s "$source_out/activity/activity.tcl" "$folder/activity/activity.tcl"
  echo "$folder"
}

replace() {
  rm "$1"
  cat > "$1"
}

mkdir -p "$faults"
caught=0
missed=0

# The fault must make the split fail with its own message and leave no table.
# expect_fail NAME PATTERN FOLDER [LIBERTY...]
expect_fail() {
  local name=$1 pattern=$2 folder=$3
  shift 3
  local views=("$@")
  [ ${#views[@]} -gt 0 ] || views=("${liberty[@]}")
  local log=$faults/$name.log table=$faults/$name.rst
  touch "$table"
  if split "$folder" "$table" "${views[@]}" > "$log" 2>&1; then
    echo "power split faults: MISSED: $name passed"
    missed=$((missed + 1))
  elif ! grep -q "power split: FAIL: .*$pattern" "$log"; then
    echo "power split faults: MISSED: $name failed without '$pattern':"
    grep "power split: FAIL" "$log" | head -3
    missed=$((missed + 1))
  elif [ -e "$table" ]; then
    echo "power split faults: MISSED: $name failed but left its table"
    missed=$((missed + 1))
  else
    echo "power split faults: caught $name: $(grep -m1 "power split: FAIL" "$log")"
    caught=$((caught + 1))
  fi
}

# clean copy
folder=$(copy_out clean)
if ! split "$folder" "$faults/clean.rst" "${liberty[@]}" > "$faults/clean.log" 2>&1; then
  echo "power split faults: FAIL: the clean copy does not pass ($faults/clean.log)"
  tail -3 "$faults/clean.log"
  exit 1
fi
grep "power split: PASS" "$faults/clean.log"

# a clock buffer's row dropped from the power table
folder=$(copy_out dropped_row)
grep -v -P "^clk_trunk_0\t" "$source_out/power/instances.tsv" | replace "$folder/power/instances.tsv"
expect_fail dropped_row "in the layout only" "$folder"

# a row whose power fields are cut short
folder=$(copy_out cut_row)
awk -F'\t' 'BEGIN { OFS = FS } $1 == "clk_trunk_1" { NF = 4 } { print }' \
  "$source_out/power/instances.tsv" | replace "$folder/power/instances.tsv"
expect_fail cut_row "unparsed line" "$folder"

# the report's clock figure 0.5 mW high
folder=$(copy_out clock_figure)
python3 -c '
import json, sys
report = json.load(open(sys.argv[1]))
report["figures"]["clock_power_mw"] += 0.5
json.dump(report, open(sys.argv[2], "w"), indent=1)
' "$source_out/report.json" "$faults/clock_figure.json"
rm "$folder/report.json"
mv "$faults/clock_figure.json" "$folder/report.json"
expect_fail clock_figure "clock recomputed" "$folder"

# no activity file
folder=$(copy_out no_activity)
rm "$folder/activity/activity.tcl"
expect_fail no_activity "no activity file" "$folder"

# the activity of one clock gate's enable pin missing
folder=$(copy_out no_enable_activity)
grep -v -F 'u_core.u_regs.u_ctrl_gate.u_cell.GATE)' "$source_out/activity/activity.tcl" \
  | replace "$folder/activity/activity.tcl"
expect_fail no_enable_activity "no activity for u_core.u_regs.u_ctrl_gate.u_cell.GATE" "$folder"

# a kit cell missing from the views, so its instances have no group
folder=$(copy_out missing_cell)
sed 's/cell (sg13g2_inv_1)/cell (sg13g2_inv_1_removed)/' "${liberty[0]}" > "$faults/missing_cell.lib"
expect_fail missing_cell "unclassified" "$folder" "$faults/missing_cell.lib" "${liberty[@]:1}"

echo "power split faults: $caught caught, $missed missed"
[ "$missed" -eq 0 ]
