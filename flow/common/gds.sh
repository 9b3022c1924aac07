#!/usr/bin/env bash
# ==========================================================================
# gds.sh : stream a routed DEF out with its cells' layouts
# ==========================================================================
# Usage: gds.sh DESIGN DIR "LEF..." "GDS..." [SEAL_GDS] [OUT_GDS]
set -euo pipefail
design=$1
dir=$2
lefs=$3
layouts=$4
seal=${5:-}
out=${6:-$dir/6_final.gds}
platform=$FLOW_HOME/platforms/ihp-sg13g2
python=${PYTHON_EXE:-/opt/eda/bin/python}

# The technology file finds its LEFs relative to the DEF's folder, so it is
# written beside the DEF
$python $FLOW_HOME/util/generate_klayout_tech.py \
  --template $platform/sg13g2.lyt \
  --output $dir/klayout.lyt \
  --lef-files $lefs \
  --reference-dir $dir \
  --map-files $platform/sg13g2.map

klayout -zz \
  -rd design_name=$design \
  -rd in_def=$dir/6_final.def \
  -rd in_files="$layouts" \
  -rd seal_file="$seal" \
  -rd out_file=$out \
  -rd tech_file=$dir/klayout.lyt \
  -rd layer_map=$platform/sg13g2.map \
  -r $FLOW_HOME/util/def2stream.py

test -s $out
