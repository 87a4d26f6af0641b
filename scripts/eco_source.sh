#!/bin/bash
# The patched design: a copy of the sources with the patches of eco/ applied
# usage: scripts/eco_source.sh OUT_DIR
set -euo pipefail

out=$1
rm -rf "$out"
mkdir -p "$out"
cp -r rtl model tb tests design.json "$out"/
for patch in eco/*.patch; do
  patch -p1 --no-backup-if-mismatch -d "$out" < "$patch"
done
python3 scripts/eco_design.py "$out" > "$out.design.json"
echo "eco source: $(ls eco/*.patch | wc -l) patches applied in $out"
