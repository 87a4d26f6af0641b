#!/bin/bash
# Scan capture run on a database's netlist, checked against an independent reference
# usage: scripts/scan_capture.sh DATABASE WORK_DIR
set -uo pipefail

fail() {
  echo "scan_capture: FAIL ($1)"
  exit 1
}

[[ $# -eq 2 ]] || fail "usage: scripts/scan_capture.sh DATABASE WORK_DIR"
database=$1
work=$2
mkdir -p "$work" || fail "cannot create $work"
for tool in openroad yosys verilator python3; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done

libs=$FLOW_HOME/platforms/ihp-sg13g2/lib
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
sram_master=$(sed -n 's/^set sram_master \([A-Za-z0-9_]*\)$/\1/p' flow/settings/common.tcl)
[[ -n $sram_master ]] || fail "no sram_master in flow/settings/common.tcl"
liberty=(
  "$libs/sg13g2_stdcell_typ_1p20V_25C.lib"
  "$libs/sg13g2_io_typ_1p2V_3p3V_25C.lib"
  "$kit/lib/${sram_master}_typ_1p20V_25C.lib"
)
models=(
  "$kit/verilog/$sram_master.v"
  "$kit/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  tb/models/sg13g2_slgcp_1.v
)
for file in "$database" "${liberty[@]}" "${models[@]}" tb/scan_capture_tb.sv scripts/scan_capture_reference.py; do
  [[ -f $file ]] || fail "$file is missing"
done

# netlist and chain order
rm -f "$work"/{netlist.v,chains.txt,patterns.txt,record.txt,compare.txt}
env CHECK_DB="$database" CHECK_NETLIST="$work/netlist.v" CHECK_CHAINS="$work/chains.txt" \
  openroad -no_init -no_splash -threads 1 -exit scripts/scan_netlist.tcl > "$work/netlist.log" 2>&1
grep "^chain" "$work/netlist.log"
grep -q "^scan netlist: $work/netlist.v" "$work/netlist.log" && [[ -s $work/chains.txt ]] ||
  fail "no netlist or chains: $(grep -m1 'FAIL\|Error' "$work/netlist.log")"
plusargs=$(sed -n 's/^chain \([0-9]*\): \([0-9]*\) flops.*/+chain\1=\2/p' "$work/netlist.log")

# The bench reads each SRAM's output through a hierarchical name.
sed -n "s/^ *$sram_master \\\\\([^ ]*\) .*/\1/p" "$work/netlist.v" > "$work/srams.txt"
[[ -s $work/srams.txt ]] || fail "no $sram_master in the netlist"
while read -r sram; do
  printf 'srams[pattern].push_back($sformatf("sram %%s A_DOUT %%b", "%s", dut.\\%s .A_DOUT));\n' "$sram" "$sram"
done < "$work/srams.txt" > "$work/scan_capture_srams.svh"
echo "SRAMs recorded: $(wc -l < "$work/srams.txt")"

# Zeros, ones, four random loads, and loads that turn each clock gate the
# way those leave out, chosen by the reference
reference=(python3 scripts/scan_capture_reference.py --netlist "$work/netlist.v" --chains "$work/chains.txt"
  "${liberty[@]/#/--liberty=}")
"${reference[@]}" patterns --patterns "$work/patterns.txt" > "$work/patterns.log" 2>&1 ||
  fail "no patterns: $(tail -1 "$work/patterns.log")"
grep "^patterns:\|: no pattern" "$work/patterns.log"

# Cell models from the typical Liberty functions, and the clock gate's own model
TMPDIR=/tmp yosys -q -l "$work/cells.log" -p "
  read_liberty -ignore_miss_func ${liberty[0]}
  read_liberty -ignore_miss_func ${liberty[1]}
  write_verilog -noattr $work/cells.v" > /dev/null 2>&1 || fail "yosys could not model the cells, see $work/cells.log"

rm -rf "$work/obj"
start=$SECONDS
verilator --binary --timing -j 4 --top-module scan_capture_tb --Mdir "$work/obj" -o scan_capture \
  --x-initial unique -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL "+incdir+$work" \
  tb/scan_capture_tb.sv "$work/netlist.v" "$work/cells.v" "${models[@]}" > "$work/build.log" 2>&1 ||
  fail "verilator could not build the simulation, see $work/build.log"
echo "bench built in $((SECONDS - start)) s"

# Every flop and SRAM word starts at a random value.
start=$SECONDS
"$work/obj/scan_capture" +verilator+rand+reset+2 +verilator+seed+11 $plusargs "+patterns=$work/patterns.txt" \
  "+record=$work/record.txt" > "$work/sim.log" 2>&1
status=$?
grep -v "^- " "$work/sim.log"
[[ $status -eq 0 && -s $work/record.txt ]] || fail "the simulation ended with status $status and no record"
echo "simulation ran in $((SECONDS - start)) s"

start=$SECONDS
"${reference[@]}" compare --record "$work/record.txt" --report "$work/compare.txt" > "$work/reference.log" 2>&1
status=$?
grep "^clock gates\|^captures" "$work/reference.log"
grep "^left out" "$work/reference.log" | head -20
grep "^mismatch\|more mismatches" "$work/reference.log" | head -11
echo "reference took $((SECONDS - start)) s"
verdict=$(grep "^scan_capture: " "$work/reference.log" | tail -1)
[[ -n $verdict ]] || fail "the reference gave no verdict, status $status, see $work/reference.log"
echo "$verdict"
[[ $status -eq 0 && $verdict == "scan_capture: PASS"* ]]
