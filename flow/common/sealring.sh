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
# The kit's script hands its width to the seal ring cell's Y extent and its
# height to the X extent (the cell names them w and l), so the two are
# given crossed to draw a ring of the die's own width and height
klayout -n sg13g2 -zz \
  -rd width="$height" -rd height="$width" -rd output="$out" \
  -r $KLAYOUT_PATH/tech/scripts/sealring.py
test -s "$out"
