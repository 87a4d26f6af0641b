#!/bin/bash
# Four-state simulation of the chip RTL in Icarus, with the kit's cell and SRAM models
# usage: scripts/four_state.sh WORK_DIR [RTL_FILE...]   (default: the files in design.json)
set -uo pipefail

fail() {
  echo "four_state: FAIL ($1)"
  exit 1
}

[[ $# -ge 1 ]] || fail "usage: scripts/four_state.sh WORK_DIR [RTL_FILE...]"
work=$1
shift
if [[ $# -gt 0 ]]; then
  rtl=("$@")
else
  read -r -a rtl <<< "$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')"
fi
[[ ${#rtl[@]} -gt 0 ]] || fail "no RTL files"
mkdir -p "$work" || fail "cannot create $work"
for tool in iverilog vvp yosys; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
pad_lib=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
for file in "${rtl[@]}" "${models[@]}" "$pad_lib" tb/four_state_tb.sv; do
  [[ -f $file ]] || fail "$file is missing"
done

# The kit's pad models have an inout pad, which Icarus cannot join to the
# chip's output variables, so the pads are modelled from their Liberty.
TMPDIR=/tmp yosys -q -l "$work/pads.log" -p "read_liberty -ignore_miss_func $pad_lib; write_verilog -noattr $work/pads.v" \
  > /dev/null 2>&1 || fail "yosys could not model the pads, see $work/pads.log"

# The kit models' specify blocks are left out, so every cell is zero delay.
iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -o "$work/four_state.vvp" -s four_state_tb \
  tb/four_state_tb.sv "${rtl[@]}" "${models[@]}" "$work/pads.v" > "$work/build.log" 2>&1 ||
  fail "iverilog could not build the simulation, see $work/build.log"

vvp -n "$work/four_state.vvp" > "$work/sim.log" 2>&1
status=$?
grep -v "^ERROR: rtl\|^       Time:\|\$finish called" "$work/sim.log"
errors=$(grep -c "^ERROR:" "$work/sim.log")
echo "$errors RTL assertion messages, see $work/sim.log"
grep -q "^four_state: PASS" "$work/sim.log" && [[ $status -eq 0 ]] && exit 0
grep -q "^four_state: FAIL" "$work/sim.log" || echo "four_state: FAIL (the simulation ended without a verdict, status $status)"
exit 1
