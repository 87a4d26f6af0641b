#!/bin/bash
# Runs the project's own checks on a final layout and prints their verdicts
# usage: scripts/own_checks.sh DATABASE GDS OUT_DIR [SPEF_DIR | estimate]
# "estimate" times an unrouted database with placement estimates instead.
set -uo pipefail

if [[ $# -lt 3 ]]; then
  echo "usage: scripts/own_checks.sh DATABASE GDS OUT_DIR [SPEF_DIR | estimate]"
  exit 2
fi
database=$1
gds=$2
out=$3
spef_dir=${4:-}
export FLOW_BUILD=${FLOW_BUILD:-build/flow}
export TMPDIR=/tmp
openroad="openroad -no_init -no_splash -threads 1 -exit"
mkdir -p "$out/logs" "$out/timing"
rm -f "$out"/timing/*.rpt "$out/timing/excerpt.txt"
failed=0

# check NAME COMMAND...: runs one check and prints its verdict line
check() {
  local name=$1
  shift
  "$@" > "$out/logs/$name.log" 2>&1
  report "$name" $?
}

# report NAME STATUS: the verdict line of a check that has run
report() {
  local name=$1
  local status=$2
  local verdict
  verdict=$(grep -E ': (PASS|FAIL)|^check_floorplan: ' "$out/logs/$name.log" | tail -1)
  if [[ $status -eq 0 && -n $verdict && $verdict != *FAIL* ]]; then
    printf '%-24s %s\n' "$name" "$verdict"
  else
    printf '%-24s %s\n' "$name" "${verdict:-FAIL (exit status $status, no verdict)}"
    echo "  see $out/logs/$name.log"
    failed=$((failed + 1))
  fi
}

# The GDS antenna check takes about half an hour, so it runs beside the rest.
scripts/check_antenna_gds.sh "$gds" "$out/antenna" 4 > "$out/logs/antenna_gds.log" 2>&1 &
antenna_check=$!

# Parasitics are signoff's where a whole run has written them, and otherwise
# extracted here with the kit's corner rules.
declare -A spef
extracted=()
extractions=()
for corner in slow fast; do
  if [[ $spef_dir == estimate ]]; then
    export CHECK_PARASITICS=estimate
    spef[$corner]=""
  elif [[ -n $spef_dir ]]; then
    case $corner in
      slow) spef[$corner]=$spef_dir/slow_1p08V_125C.spef ;;
      fast) spef[$corner]=$spef_dir/fast_1p32V_m40C.spef ;;
    esac
  else
    spef[$corner]=$out/parasitics/$corner.spef
    if [[ ! -s ${spef[$corner]} || $database -nt ${spef[$corner]} ]]; then
      rm -f "${spef[$corner]}"
      extracted+=("$corner")
      env CHECK_DB="$database" CHECK_CORNER=$corner CHECK_SPEF="${spef[$corner]}" \
        $openroad scripts/extract_parasitics.tcl > "$out/logs/extract_$corner.log" 2>&1 &
      extractions+=($!)
    fi
  fi
done
for extraction in "${extractions[@]}"; do
  wait "$extraction"
done
for corner in "${extracted[@]}"; do
  printf '%-24s %s\n' "extract_$corner" "$(grep -E '^extraction' "$out/logs/extract_$corner.log" | tail -1)"
done

# clock insertion, skew and flat timing
for mode in func shift; do
  for corner in slow fast; do
    view=(env CHECK_DB="$database" CHECK_MODE=$mode CHECK_CORNER=$corner CHECK_SPEF="${spef[$corner]}")
    check "clock_tree_${mode}_$corner" "${view[@]}" $openroad scripts/clock_tree.tcl
    check "timing_${mode}_$corner" "${view[@]}" CHECK_REPORT="$out/timing/${mode}_$corner.rpt" \
      $openroad scripts/timing_report.tcl
  done
done
for corner in slow fast; do
  check "sram_clock_$corner" env CHECK_DB="$database" CHECK_MODE=func CHECK_CORNER=$corner \
    CHECK_SPEF="${spef[$corner]}" $openroad scripts/sram_clock.tcl
done
# ten worst paths of each clock group, with their cells' places, after
# placement (ideal clocks) and on the final layout
placed_database=$(dirname "$database")/3_2_place.odb
[ -f "$placed_database" ] || placed_database=build/flow/3_2_place.odb
check worst_paths_place env CHECK_DB="$placed_database" CHECK_MODE=func \
  CHECK_CORNER=slow CHECK_PARASITICS=estimate CHECK_IDEAL_CLOCKS=1 \
  CHECK_REPORT="$out/timing/worst_paths_place.rpt" $openroad scripts/worst_paths.tcl
check worst_paths_final env CHECK_DB="$database" CHECK_MODE=func CHECK_CORNER=slow \
  CHECK_SPEF="${spef[slow]}" CHECK_REPORT="$out/timing/worst_paths_final.rpt" $openroad scripts/worst_paths.tcl

if scripts/timing_excerpt.py "$out"/timing/{func,shift}_{slow,fast}.rpt > "$out/timing/excerpt.txt" 2> "$out/logs/excerpt.log"; then
  printf '%-24s %s\n' timing_excerpt "$out/timing/excerpt.txt"
else
  printf '%-24s %s\n' timing_excerpt "$(tail -1 "$out/logs/excerpt.log")"
  failed=$((failed + 1))
fi

# Utilization and the other floorplan targets are set at the start, so they
# are read from the placed database: repair and ECO cells on the final one are
# neither the starting area nor on the chains' direct path.
check floorplan env -u CHECK_ECO_MAP CHECK_DB="$placed_database" $openroad scripts/check_floorplan.tcl
grep "^utilization" "$out/logs/floorplan.log" | sed 's/^/  /'
# The spares on the final layout, which an ECO map (CHECK_ECO_MAP) may claim
check floorplan_final env CHECK_DB="$database" CHECK_LAYOUT=final $openroad scripts/check_floorplan.tcl
grep "^spare cells: .* claimed" "$out/logs/floorplan_final.log" | sed 's/^/  /'

check topmetal2 "${PYTHON_EXE:-python3}" scripts/check_topmetal2.py "$gds"
check signal_layers python3 scripts/check_signal_layers.py "${database%.odb}.def"
check scan_shift scripts/scan_shift.sh "$database" "$out/scan"
check scan_capture scripts/scan_capture.sh "$database" "$out/scan_capture"
check four_state scripts/four_state.sh "$out/four_state"
wait $antenna_check
report antenna_gds $?

if [[ $failed -gt 0 ]]; then
  echo "own checks: FAIL ($failed checks failed on $database)"
  exit 1
fi
echo "own checks: PASS on $database"
