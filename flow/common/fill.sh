#!/usr/bin/env bash
# ==========================================================================
# fill.sh : metal fill by the kit's filler script
# ==========================================================================
# Usage: fill.sh IN.gds OUT.gds
set -euo pipefail
export PDK=ihp-sg13g2
export KLAYOUT_PATH=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout
# Metal fill only. The kit's Activ and GatPoly step is left out for its run
# time on a die of this size, so active density is not filled here.
time klayout -n sg13g2 -zz \
  -rd output_file="$2" \
  -rd no_activ \
  -r $KLAYOUT_PATH/tech/scripts/filler.py "$1"
test -s "$2"
