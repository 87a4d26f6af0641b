#!/bin/bash
# GDS: stream the final DEF, then seal ring, metal fill and Activ fill in the top cell
set -euo pipefail

platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
scripts=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/scripts
work=$FLOW_BUILD/gds
mkdir -p "$work"

klayout -zz -r flow/gds.py \
  -rd def_file="$FLOW_BUILD/6_final.def" -rd output="$work/stream.gds" \
  -rd layer_map="$platform/sg13g2.map" \
  -rd lefs="$platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $platform/lef/sg13g2_io.lef $platform/lef/bondpad_70x70.lef $sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef" \
  -rd gds_files="$platform/gds/sg13g2_stdcell.gds $platform/gds/sg13g2_io.gds $platform/gds/bondpad_70x70.gds $sram/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds"

# The seal ring spans the die, whose outline the floorplan fixes.
die=$(awk '/^DIEAREA/ {print ($7 - $3) / 1000; exit}' "$FLOW_BUILD/6_final.def")
export PDK=ihp-sg13g2
export KLAYOUT_PATH=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout
klayout -n sg13g2 -zz -r "$scripts/sealring.py" \
  -rd width="$die" -rd height="$die" -rd input="$work/stream.gds" -rd output="$work/sealed.gds"

# The kit's Activ and GatPoly fill is left out because it runs for most of an
# hour on this die. flow/fill.py fills Activ and GatPoly in tiles instead, and
# tops up Metal2 to Metal4 in the routed core, where the kit's metal fill
# finds no room for its own tiles.
klayout -n sg13g2 -zz -r "$scripts/filler.py" -rd output_file="$work/metal_fill.gds" -rd no_activ \
  "$work/sealed.gds"
klayout -zz -r flow/fill.py -rd input="$work/metal_fill.gds" -rd output="$FLOW_BUILD/6_final.gds"
