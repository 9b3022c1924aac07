#!/usr/bin/env bash
# ==========================================================================
# fill.sh : metal and active fill by the kit's filler script
# ==========================================================================
# Usage: fill.sh IN.gds OUT.gds
set -euo pipefail
export PDK=ihp-sg13g2
export KLAYOUT_PATH=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout
time klayout -n sg13g2 -zz \
  -rd output_file="$2" \
  -r $KLAYOUT_PATH/tech/scripts/filler.py "$1"
test -s "$2"
