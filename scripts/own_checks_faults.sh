#!/bin/bash
# Plants one fault for each own check, in a copy of its input, and expects the check to fail
# usage: scripts/own_checks_faults.sh DATABASE GDS SLOW_SPEF FAULT_DIR
set -uo pipefail

if [[ $# -ne 4 ]]; then
  echo "usage: scripts/own_checks_faults.sh DATABASE GDS SLOW_SPEF FAULT_DIR"
  exit 2
fi
database=$1
gds=$2
spef=$3
work=$4
export FLOW_BUILD=${FLOW_BUILD:-build/flow}
export TMPDIR=/tmp
openroad="openroad -no_init -no_splash -threads 1 -exit"
rm -rf "$work"
mkdir -p "$work"
caught=0
missed=0

# expect NAME PATTERN COMMAND...: the check must fail with PATTERN in its verdict
expect() {
  local name=$1 pattern=$2
  shift 2
  "$@" > "$work/$name.log" 2>&1
  local status=$?
  local verdict
  verdict=$(grep -E ': (PASS|FAIL)|^check_floorplan: |^FAIL: ' "$work/$name.log" | tail -1)
  if [[ $status -ne 0 ]] && grep -Eq "$pattern" "$work/$name.log"; then
    echo "$name: caught, $verdict"
    caught=$((caught + 1))
  else
    echo "$name: missed (status $status, '$pattern' not found), $verdict"
    missed=$((missed + 1))
  fi
}

# damage NAME TCL: a copy of the database with one change
damage() {
  cat > "$work/$1.tcl" <<EOF
read_db $database
set block [ord::get_db_block]
$2
write_db $work/$1.odb
EOF
  $openroad "$work/$1.tcl" > "$work/$1.damage.log" 2>&1
}

# A net of the adc_clk tree gets 1000 times its resistance. The tree builder
# names them clknet_LEVEL_INDEX_..., with "leaf" in some runs and not in others.
${PYTHON_EXE:-python3} - "$spef" "$work/slow.spef" <<'EOF' > "$work/spef.log" 2>&1
import re
import sys

source, target = sys.argv[1:]
names = {}
faulted = None
inside = False
section = None
with open(source) as spef, open(target, "w") as out:
    for line in spef:
        fields = line.split()
        if fields[:1] == ["*D_NET"]:
            name = names.get(fields[1], fields[1])
            inside = faulted is None and re.search(r"clknet.*adc_clk", name) is not None
            if inside:
                faulted = name
        elif len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit():
            names[fields[0]] = fields[1]
        elif inside and len(fields) == 4 and fields[0].isdigit() and ":" in line:
            if section == "*RES":
                line = f"{fields[0]} {fields[1]} {fields[2]} {float(fields[3]) * 1000}\n"
        if fields[:1] in (["*CAP"], ["*RES"], ["*CONN"], ["*END"]):
            section = fields[0]
        out.write(line)
print(f"resistance of {faulted} multiplied by 1000" if faulted else "no adc_clk tree net found")
sys.exit(0 if faulted else 1)
EOF
cat "$work/spef.log"
view=(env CHECK_DB="$database" CHECK_MODE=func CHECK_CORNER=slow CHECK_SPEF="$work/slow.spef")
expect clock_tree "clock_tree func slow: FAIL.*adc_clk" "${view[@]}" $openroad scripts/clock_tree.tcl
expect timing "timing func slow: FAIL.*adc_clk" "${view[@]}" CHECK_REPORT="$work/timing.rpt" \
  $openroad scripts/timing_report.tcl

# three delay cells in front of one SRAM's clock pin
damage sram_late '
  set sram ""
  foreach inst [$block getInsts] {
    if {[regexp {g_pair\\?\[2\\?\]\.u_sram_a\.} [$inst getName]]} { set sram $inst }
  }
  set pin [$sram findITerm A_CLK]
  set source [$pin getNet]
  $pin disconnect
  lassign [$sram getLocation] x y
  for {set index 0} {$index < 3} {incr index} {
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] sram_late_delay_$index]
    $delay setLocation [expr {$x + $index * 10000}] [expr {$y - 10000}]
    $delay setPlacementStatus PLACED
    set late [odb::dbNet_create $block sram_late_net_$index]
    [$delay findITerm A] connect $source
    [$delay findITerm X] connect $late
    set source $late
  }
  $pin connect $source'
expect sram_clock "pair 2 SRAM a clock" env CHECK_DB="$work/sram_late.odb" CHECK_MODE=func CHECK_CORNER=slow \
  CHECK_SPEF="$spef" $openroad scripts/sram_clock.tcl

# a missing report section
sed '/^summary hold/d' "$work/timing.rpt" > "$work/no_hold.rpt"
expect timing_excerpt "no hold summary" scripts/timing_excerpt.py "$work/no_hold.rpt"

damage crowded '
  set master [[ord::get_db] findMaster sg13g2_inv_16]
  for {set index 0} {$index < 3000} {incr index} {
    odb::dbInst_create $block $master extra_$index
  }'
expect utilization "utilization .* is over" env CHECK_DB="$work/crowded.odb" $openroad scripts/check_floorplan.tcl

# A 6 um TopMetal2 line 3 um beside the longest upright strap, over 200 um.
${PYTHON_EXE:-python3} - "$gds" "$work/topmetal2.gds" <<'EOF' > "$work/gds.log" 2>&1
import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cells()[0]
layer = layout.find_layer(134, 0)
metal = db.Region(top.begin_shapes_rec(layer)).merged()
straps = [polygon.bbox() for polygon in metal.each() if polygon.bbox().height() > 20 * polygon.bbox().width()]
strap = max(straps, key=lambda box: box.height())
units = lambda um: int(round(um / layout.dbu))
x = strap.right + units(3.0)
y = strap.center().y
top.shapes(layer).insert(db.Box(x, y, x + units(6.0), y + units(200.0)))
layout.write(sys.argv[2])
print(f"6 um line 3 um east of the strap at x = {strap.left * layout.dbu:.2f} um")
EOF
cat "$work/gds.log"
expect topmetal2 "topmetal2: FAIL .*TM2.bR" "${PYTHON_EXE:-python3}" scripts/check_topmetal2.py "$work/topmetal2.gds"

# The middle scan flop loses its scan enable to a tie-low cell, so the trace
# still finds its chain but the flop no longer shifts. The spares' tie nets are
# dont_touch and refuse a new load.
damage stuck_flop '
  set low NULL
  set flops {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_tielo" && $low eq "NULL" &&
        ![[[$inst findITerm L_LO] getNet] isDoNotTouch]} {
      set low [[$inst findITerm L_LO] getNet]
    }
    if {[$inst findITerm SCE] ne "NULL"} {
      lappend flops $inst
    }
  }
  set flop [lindex $flops [expr {[llength $flops] / 2}]]
  puts "scan enable of [$flop getName] tied low"
  [$flop findITerm SCE] disconnect
  [$flop findITerm SCE] connect $low'
grep "tied low" "$work/stuck_flop.damage.log"
expect scan_shift "the pattern never came out" \
  scripts/scan_shift.sh "$work/stuck_flop.odb" "$work/scan"

# a clock gate's test pin on test_mode instead of the synchronized scan enable
env CHECK_DB="$database" CHECK_FAULT_DB="$work/test_pin.odb" $openroad scripts/scan_capture_fault.tcl \
  > "$work/test_pin.damage.log" 2>&1
expect scan_capture "scan_capture: FAIL .* [1-9][0-9]* mismatches" \
  scripts/scan_capture.sh "$work/test_pin.odb" "$work/scan_capture"

# one signal wire moved to TopMetal2
awk '/^NETS /{nets=1} nets && !moved && /ROUTED Metal3/ {sub(/ROUTED Metal3/, "ROUTED TopMetal2"); moved=1} {print}' \
  "${database%.odb}.def" > "$work/top_layer.def"
expect signal_layers "above Metal5" python3 scripts/check_signal_layers.py "$work/top_layer.def"

# gain_stb left undriven at its pad
mkdir -p "$work/rtl"
read -r -a rtl <<< "$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')"
sed 's/\.c2p(core_gain_stb)/.c2p()/' rtl/freesia_ralt.sv > "$work/rtl/freesia_ralt.sv"
expect four_state "four_state: FAIL" scripts/four_state.sh "$work/four_state" \
  "${rtl[@]/rtl\/freesia_ralt.sv/$work/rtl/freesia_ralt.sv}"

echo "own checks on faults: $caught caught, $missed missed"
[[ $missed -eq 0 ]]
