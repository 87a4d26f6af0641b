#!/bin/bash
# Layout picture: DEF from OpenROAD, drawn by KLayout with the kit's layer colours
set -euo pipefail

def=${PICTURE%.png}.def
marks=${PICTURE%.png}.marks
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram_lef=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef

PICTURE_DEF=$def PICTURE_MARKS=$marks openroad -no_init -no_splash -exit flow/picture.tcl
klayout -zz -r flow/picture.py \
  -rd def_file="$def" -rd png="$PICTURE" -rd size=1000 \
  -rd layer_properties="$platform/sg13g2.lyp" -rd mark="${PICTURE_MARK:-}" -rd marks="$marks" \
  -rd lef="$platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $platform/lef/sg13g2_io.lef $platform/lef/bondpad_70x70.lef $sram_lef"
rm -f "$def" "$marks"
