#!/usr/bin/env bash
# ==========================================================================
# sealring.sh : the kit's seal ring around the die
# ==========================================================================
# Usage: sealring.sh FINAL.odb OUT.gds
set -euo pipefail
def=${1%.odb}.def
out=$2

# Die size from the routed DEF, in um
read -r width height < <(awk '/^UNITS DISTANCE MICRONS/ {dbu = $4}
  /^DIEAREA/ {print ($7 - $3) / dbu, ($8 - $4) / dbu}' "$def")
test -n "$width"

export PDK=ihp-sg13g2
export KLAYOUT_PATH=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout
klayout -n sg13g2 -zz \
  -rd width="$width" -rd height="$height" -rd output="$out" \
  -r $KLAYOUT_PATH/tech/scripts/sealring.py
test -s "$out"
