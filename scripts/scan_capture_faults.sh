#!/bin/bash
# The scan capture run on planted faults, each of which it must fail
# usage: scripts/scan_capture_faults.sh DATABASE WORK_DIR
set -uo pipefail

if [[ $# -ne 2 ]]; then
  echo "usage: scripts/scan_capture_faults.sh DATABASE WORK_DIR"
  exit 2
fi
database=$1
work=$2
export TMPDIR=/tmp
rm -rf "$work"
mkdir -p "$work"
caught=0
missed=0

# expect NAME COMMAND...: the run must fail on mismatches, not on a broken input
expect() {
  local name=$1
  shift
  "$@" > "$work/$name.log" 2>&1
  local status=$?
  local verdict
  verdict=$(grep "^scan_capture: " "$work/$name.log" | tail -1)
  if [[ $status -ne 0 && $verdict =~ ^scan_capture:\ FAIL\ \(.*\ [1-9][0-9]*\ mismatches\)$ ]]; then
    echo "$name: caught, $verdict"
    caught=$((caught + 1))
  else
    echo "$name: missed (status $status), ${verdict:-no verdict}"
    missed=$((missed + 1))
  fi
}

# a clock gate's test pin on test_mode instead of the synchronized scan enable
env CHECK_DB="$database" CHECK_FAULT_DB="$work/test_pin.odb" \
  openroad -no_init -no_splash -threads 1 -exit scripts/scan_capture_fault.tcl > "$work/test_pin.damage.log" 2>&1
grep "^scan capture fault:" "$work/test_pin.damage.log"
expect test_pin scripts/scan_capture.sh "$work/test_pin.odb" "$work/test_pin"

# The remaining faults are in the reference's inputs, so they start from a
# clean run, which must pass.
scripts/scan_capture.sh "$database" "$work/clean" > "$work/clean.log" 2>&1
status=$?
echo "clean: $(grep "^scan_capture: " "$work/clean.log" | tail -1)"
if [[ $status -ne 0 ]]; then
  echo "scan capture faults: FAIL (the clean run did not pass, see $work/clean.log)"
  exit 1
fi
libs=$FLOW_HOME/platforms/ihp-sg13g2/lib
sram_liberty=$(ls "$PDK_ROOT"/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib)
reference=(python3 scripts/scan_capture_reference.py compare --netlist "$work/clean/netlist.v"
  --chains "$work/clean/chains.txt" --liberty "$libs/sg13g2_io_typ_1p2V_3p3V_25C.lib" --liberty "$sram_liberty")

# xor2 read as xnor2 in the reference's cell library
awk '/cell *\(sg13g2_xor2_1\)/ {inside = 1}
     inside && /function : "\(A\^B\)"/ {sub(/"\(A\^B\)"/, "\"!(A^B)\""); inside = 0; done = 1}
     {print}
     END {exit !done}' "$libs/sg13g2_stdcell_typ_1p20V_25C.lib" > "$work/xnor.lib" ||
  echo "no xor2 function found to flip"
expect xor_function "${reference[@]}" --liberty "$work/xnor.lib" --record "$work/clean/record.txt" \
  --report "$work/xor_function.txt"

# every SRAM read bit inverted in the record
awk '$1 == "sram" {gsub(/0/, "x", $4); gsub(/1/, "0", $4); gsub(/x/, "1", $4)} {print}' \
  "$work/clean/record.txt" > "$work/sram_inverted.txt"
expect sram_data "${reference[@]}" --liberty "$libs/sg13g2_stdcell_typ_1p20V_25C.lib" \
  --record "$work/sram_inverted.txt" --report "$work/sram_data.txt"

echo "scan capture faults: $caught caught, $missed missed"
[[ $missed -eq 0 ]]
