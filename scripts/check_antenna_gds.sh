#!/bin/bash
# Antenna check of a GDS with the SRAMs' own metal and gates
# usage: scripts/check_antenna_gds.sh GDS OUT_DIR [THREADS [TOPCELL]]
#
# The kit's antenna deck counts a gate as protected once any diode or driver
# is on its net, even where only a higher metal joins them, so it passes
# SRAM inputs whose lower metal is charged with nothing to drain it. This
# copy of the deck, written into OUT_DIR, counts each layer's metal only
# where no diode or driver is joined to the gate by the metal up to that
# layer, and holds the sum to the deck's own Ant.b ratio.
set -uo pipefail

if [[ $# -lt 2 ]]; then
  echo "usage: scripts/check_antenna_gds.sh GDS OUT_DIR [THREADS [TOPCELL]]"
  exit 2
fi
# KLayout resolves a relative report path from the GDS's folder
gds=$(realpath -m "$1")
out=$(realpath -m "$2")
threads=${3:-4}
topcell=${4:-freesia_ralt}
deck_dir=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
mkdir -p "$out"
rm -f "$out/strict.drc" "$out/antenna.lyrdb"

fail() {
  echo "antenna_gds: FAIL ($*)"
  exit 1
}
[[ -s $gds ]] || fail "no GDS at $gds"
[[ -s $deck_dir/antenna.drc ]] || fail "no antenna deck in $deck_dir"
command -v klayout > /dev/null || fail "klayout is not installed"

# Each edit must find its text in the kit's deck, or the copy would quietly
# be the kit's own check.
for pattern in 'area(d) > 0.16 ? 1 : 0' '{ var =>' 'area(#{var})' 'script_dir = '; do
  count=$(grep -cF "$pattern" "$deck_dir/antenna.drc")
  [[ $count -ge 1 ]] || fail "the kit's deck has no '$pattern'"
done
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$out/strict.drc"
grep -qF "'has_diode', 0)" "$out/strict.drc" || fail "diode flag not cleared in the copy"
grep -qF '"d" => diode' "$out/strict.drc" || fail "layer ratios do not see the diodes in the copy"

klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$topcell" \
  -rd report="$out/antenna.lyrdb" -rd threads="$threads" > "$out/klayout.log" 2>&1
status=$?
[[ $status -eq 0 ]] || fail "klayout exit status $status, see $out/klayout.log"
[[ -s $out/antenna.lyrdb ]] || fail "no report written"

# markers by rule, with the place and the cumulative ratio of each
python3 - "$out/antenna.lyrdb" <<'EOF'
import re
import sys
import xml.etree.ElementTree as tree

try:
    root = tree.parse(sys.argv[1]).getroot()
except tree.ParseError as error:
    print(f"antenna_gds: FAIL (report not readable: {error})")
    sys.exit(1)
if root.find("categories") is None or root.find("items") is None:
    print("antenna_gds: FAIL (report has no categories or items)")
    sys.exit(1)

rules = [category.findtext("name").strip("'") for category in root.find("categories").findall("category")]
markers = {}
for item in root.find("items").findall("item"):
    rule = item.findtext("category").strip("'")
    ratios = {}
    xs, ys = [], []
    for value in item.iter("value"):
        text = value.text or ""
        match = re.match(r"\[#(\w+)\] float: (\S+)$", text)
        if match:
            ratios[match.group(1)] = float(match.group(2))
            continue
        points = [float(number) for number in re.findall(r"-?\d+\.?\d*", text)]
        xs += points[0::2]
        ys += points[1::2]
    place = f"gate at ({min(xs):.2f}, {min(ys):.2f})" if xs else "no shape"
    sums = [ratio for name, ratio in ratios.items() if name.startswith("sum_") or name == "m1_ratio"]
    cumulative = f", cumulative ratio up to {max(sums):.1f}" if sums else ""
    markers.setdefault(rule, []).append(place + cumulative)

print(f"antenna_gds: {len(rules)} rules run")
for rule, places in sorted(markers.items()):
    print(f"{rule}: {len(places)} markers")
    for place in places:
        print(f"  {place}")
total = sum(len(places) for places in markers.values())
if total:
    print(f"antenna_gds: FAIL ({total} markers)")
    sys.exit(1)
print("antenna_gds: PASS (0 markers)")
EOF
