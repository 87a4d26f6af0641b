#!/bin/bash
# Scan shift simulation of a database's netlist in Verilator
# usage: scripts/scan_shift.sh DATABASE WORK_DIR
set -uo pipefail

fail() {
  echo "scan_shift: FAIL ($1)"
  exit 1
}

[[ $# -eq 2 ]] || fail "usage: scripts/scan_shift.sh DATABASE WORK_DIR"
database=$1
work=$2
mkdir -p "$work" || fail "cannot create $work"
for tool in openroad yosys verilator; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done

libs=$FLOW_HOME/platforms/ihp-sg13g2/lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  tb/models/sg13g2_slgcp_1.v
)
for file in "$database" "$libs/sg13g2_stdcell_typ_1p20V_25C.lib" "$libs/sg13g2_io_typ_1p2V_3p3V_25C.lib" \
  "${models[@]}" tb/scan_shift_tb.sv; do
  [[ -f $file ]] || fail "$file is missing"
done

# netlist and chain lengths
env CHECK_DB="$database" CHECK_NETLIST="$work/netlist.v" \
  openroad -no_init -no_splash -threads 1 -exit scripts/scan_netlist.tcl > "$work/netlist.log" 2>&1
grep "^chain" "$work/netlist.log"
grep -q "^scan netlist: $work/netlist.v" "$work/netlist.log" ||
  fail "no netlist or chains: $(grep -m1 'FAIL\|Error' "$work/netlist.log")"
plusargs="$(sed -n 's/^chain \([0-9]*\): \([0-9]*\) flops.*/+chain\1=\2/p' "$work/netlist.log")
  $(sed -n 's/^chain \([0-9]*\): .*, inverting$/+invert\1/p' "$work/netlist.log")"

# Cell models come from the typical Liberty functions. The clock gate's latch
# is not among them, so it has a model of its own.
TMPDIR=/tmp yosys -q -l "$work/cells.log" -p "
  read_liberty -ignore_miss_func $libs/sg13g2_stdcell_typ_1p20V_25C.lib
  read_liberty -ignore_miss_func $libs/sg13g2_io_typ_1p2V_3p3V_25C.lib
  write_verilog -noattr $work/cells.v" > /dev/null 2>&1 || fail "yosys could not model the cells, see $work/cells.log"

rm -rf "$work/obj"
verilator --binary --timing -j 4 --top-module scan_shift_tb --Mdir "$work/obj" -o scan_shift \
  --x-initial unique -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  tb/scan_shift_tb.sv "$work/netlist.v" "$work/cells.v" "${models[@]}" > "$work/build.log" 2>&1 ||
  fail "verilator could not build the simulation, see $work/build.log"

# Every flop starts at a random value.
"$work/obj/scan_shift" +verilator+rand+reset+2 +verilator+seed+7 $plusargs > "$work/sim.log" 2>&1
status=$?
grep -v "^- " "$work/sim.log"
grep -q "^scan_shift: PASS" "$work/sim.log" && [[ $status -eq 0 ]] && exit 0
grep -q "^scan_shift: FAIL" "$work/sim.log" || echo "scan_shift: FAIL (the simulation ended without a verdict, status $status)"
exit 1
