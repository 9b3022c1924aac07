#!/usr/bin/env bash
# ==========================================================================
# clock_eco.sh : chip clock ECO on the converged database
# ==========================================================================
# Usage: clock_eco.sh IN.odb OUT.odb
# Environment: SDC, SHIFT_SDC, EQ_CORE_LEF, EQ_CORE_VIEWS, REPORTS, LOGS,
# THREADS, ROUTE_THREADS
set -euo pipefail
in=$1
out=$2
flow=$(dirname "$0")
work=$(dirname "$out")/clock_eco
table=$REPORTS/5_4_clocks.txt
export EQ_CORE_LEF EQ_CORE_VIEWS REPORTS

rm -rf "$work" "$out"
mkdir -p "$work" "$REPORTS" "$LOGS"
rm -f "$REPORTS"/5_4_clocks*

slack() {
  awk -v corner="$2" -v check="$3" \
    '$1 == corner && $2 == check { print $4; found = 1 } END { exit !found }' "$1" \
    || { echo "clock eco: no $2 $3 line in $1" >&2; exit 1; }
}

session() {
  local name=$1 script=$2 threads=$3
  shift 3
  if ! env "$@" openroad -no_init -threads "$threads" -exit "$flow/$script" > "$LOGS/$name.log" 2>&1; then
    tail -30 "$LOGS/$name.log"
    echo "clock eco: session $name failed, log $LOGS/$name.log"
    exit 1
  fi
}

extract() {
  spef=$work/$1_extract.spef
  session "$1_extract" extract.tcl "$THREADS" STAGE_IN="$current" STAGE_OUT="$spef" CORNERS=typ
}

# The clock edit and the repair that follows it in the functional mode,
# then hold in shift, each on a fresh extraction
current=$in
printf '%-5s %9s %9s %7s %6s\n' mode setup_ns hold_ns changed nets > "$table"
for mode in func shift; do
  name=5_4_clocks_$mode
  extract "$name"
  edit=
  sdc=$SHIFT_SDC
  if [ "$mode" = func ]; then
    edit=$flow/clock_fix.tcl
    sdc=$SDC
  fi
  session "$name" eco.tcl "$ROUTE_THREADS" STAGE_IN="$current" STAGE_OUT="$work/$name.odb" \
    SDC="$sdc" ECO_MODE="$mode" ECO_EDIT="$edit" ECO_REPAIR_DESIGN=0 SPEF="$spef"
  read -r changed nets < "$REPORTS/${name}_changes.txt"
  printf '%-5s %9s %9s %7s %6s\n' "$mode" "$(slack "$REPORTS/${name}_before.txt" slow setup)" \
    "$(slack "$REPORTS/${name}_before.txt" fast hold)" "$changed" "$nets" >> "$table"
  if [ "$changed" != 0 ]; then
    current=$work/$name.odb
  fi
done

# The result timed as sign-off times it, one corner a session. A negative
# slack or a slew or capacitance pin over its limit stops the stage.
extract 5_4_clocks_final
misses=0
printf '\n%-5s %-5s %9s %9s %10s\n' mode corner setup_ns hold_ns electrical >> "$table"
for mode in func shift; do
  for corner in slow fast; do
    name=5_4_clocks_check_${mode}_$corner
    session "$name" eco.tcl "$THREADS" STAGE_IN="$current" STAGE_OUT="$work/$name.odb" \
      SDC="$([ "$mode" = func ] && echo "$SDC" || echo "$SHIFT_SDC")" ECO_MODE=check \
      CORNERS="$corner" SPEF="$spef"
    setup=$(slack "$REPORTS/$name.txt" "$corner" setup)
    hold=$(slack "$REPORTS/$name.txt" "$corner" hold)
    electrical=$(grep '(VIOLATED)' "$REPORTS/${name}_electrical.txt" | grep -cv '^u_pad_[^ ]*/u_cell/pad ' || true)
    printf '%-5s %-5s %9s %9s %10s\n' "$mode" "$corner" "$setup" "$hold" "$electrical" >> "$table"
    misses=$((misses + electrical))
    case "$setup$hold" in
      *-*) misses=$((misses + 1)) ;;
    esac
  done
done
if [ "$misses" != 0 ]; then
  echo "clock eco: $misses misses, no database written" >> "$table"
  cat "$table"
  exit 1
fi
cat "$table"
cp "$current" "$out"
