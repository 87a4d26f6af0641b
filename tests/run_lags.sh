#!/bin/sh
# Profile run of the bench with ralt_core built at other lag counts

set -u
cd "$(dirname "$0")/.."
root=$(pwd)
build=${1:-build/run_lags}
lags_list=${LAGS_LIST:-"32 40"}

# Another copy of the RTL can be given to see the checks fail on it
rtl=${RTL:-rtl}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cases="profile_p2n2 stale_echo full_sweep"
passed=0
failed=0

mkdir -p "$build"
build=$(cd "$build" && pwd)
rtl=$(cd "$rtl" && pwd) || exit 2
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
bench_files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")

# Pad stand-ins
# The kit's pad models declare the pad inout, which Verilator rejects where a
# bench input drives it, so plain wires stand in for them.
cat > "$build/pads.sv" <<'EOF'
module sg13g2_IOPadIn (inout iovdd, inout iovss, inout vdd, inout vss, input pad, output p2c);
  assign p2c = pad;
endmodule
module sg13g2_IOPadOut16mA (inout iovdd, inout iovss, inout vdd, inout vss, output pad, input c2p);
  assign pad = c2p;
endmodule
module sg13g2_IOPadIOVss (inout iovdd, inout iovss, inout vdd, inout vss); endmodule
module sg13g2_IOPadIOVdd (inout iovdd, inout iovss, inout vdd, inout vss); endmodule
module sg13g2_IOPadVss (inout iovdd, inout iovss, inout vdd, inout vss); endmodule
module sg13g2_IOPadVdd (inout iovdd, inout iovss, inout vdd, inout vss); endmodule
EOF

count_failed() {
  for name in $cases; do
    echo "FAIL LAGS=$1 $name: $2"
    failed=$((failed + 1))
  done
}

for lags in $lags_list; do
  work=$build/lags$lags
  rm -rf "$work"
  mkdir -p "$work/rtl" "$work/tests/cases"

  # RTL with the lag count changed in ralt_core alone
  copied=yes
  for file in $files; do
    cp "$rtl/$(basename "$file")" "$work/rtl/" || copied=no
  done
  if [ "$copied" = no ]; then
    count_failed "$lags" "RTL files missing from $rtl"
    continue
  fi
  sed -i "s/parameter int LAGS = [0-9]*/parameter int LAGS = $lags/" "$work/rtl/ralt_core.sv"
  if ! grep -q "parameter int LAGS = $lags\$" "$work/rtl/ralt_core.sv"; then
    count_failed "$lags" "LAGS default not found in ralt_core.sv"
    continue
  fi

  # Cases from the model at this lag count
  if ! python3 tests/cases/gen_cases.py --lags "$lags" --out "$work/tests/cases" $cases \
       > "$work/cases.log" 2>&1; then
    count_failed "$lags" "case generator failed, see $work/cases.log"
    continue
  fi

  # Bench
  sources=""
  for file in $files; do
    sources="$sources $work/rtl/$(basename "$file")"
  done
  verilator --binary --timing -j 3 --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
    --top-module freesia_ralt_tb -I"$root" -I"$root/tb" -I"$work/rtl" \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$build/pads.sv" $sources $bench_files \
    -Mdir "$work/obj" -o bench > "$work/build.log" 2>&1
  if [ ! -x "$work/obj/bench" ]; then
    count_failed "$lags" "bench build failed, see $work/build.log"
    continue
  fi

  # The bench reads tests/cases/ from its working folder
  (cd "$work" && timeout 600 obj/bench +test=profile +period_ns=7.2727) > "$work/run.log" 2>&1
  grep -E "^FAIL" "$work/run.log" | head -20 | sed "s/^/LAGS=$lags: /"
  failed_before=$failed
  for name in $cases; do
    if grep -q "^case $name: pass" "$work/run.log"; then
      echo "pass LAGS=$lags $name"
      passed=$((passed + 1))
    else
      echo "FAIL LAGS=$lags $name"
      failed=$((failed + 1))
    fi
  done

  # A failure outside the cases, or a crash, still fails the lag count
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$work/run.log" | tail -n 1)
  if [ "$verdict" != "BENCH PASS" ] && [ "$failed" -eq "$failed_before" ]; then
    echo "FAIL LAGS=$lags: the run did not end in BENCH PASS, see $work/run.log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
