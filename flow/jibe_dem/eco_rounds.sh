#!/usr/bin/env bash
# ==========================================================================
# eco_rounds.sh : chip ECO rounds until one changes nothing
# ==========================================================================
# Usage: eco_rounds.sh IN.odb OUT.odb ROUNDS
# Environment: SDC, SHIFT_SDC, EQ_CORE_LEF, EQ_CORE_VIEWS, REPORTS, LOGS,
# THREADS, ROUTE_THREADS
set -euo pipefail
in=$1
out=$2
limit=$3
flow=$(dirname "$0")
work=$(dirname "$out")/eco
table=$REPORTS/5_3_eco_rounds.txt
export EQ_CORE_LEF EQ_CORE_VIEWS REPORTS

rm -rf "$work" "$out"
mkdir -p "$work" "$REPORTS" "$LOGS"
rm -f "$REPORTS"/5_3_eco_*

# Slack from a report_corners file
slack() {
  awk -v corner="$2" -v check="$3" \
    '$1 == corner && $2 == check { print $4; found = 1 } END { exit !found }' "$1" \
    || { echo "eco: no $2 $3 line in $1" >&2; exit 1; }
}

session() {
  local name=$1 script=$2 threads=$3
  shift 3
  if ! env "$@" openroad -no_init -threads "$threads" -exit "$flow/$script" > "$LOGS/$name.log" 2>&1; then
    tail -30 "$LOGS/$name.log"
    echo "eco: session $name failed, log $LOGS/$name.log"
    exit 1
  fi
}

# The final database timed as sign-off times it, one corner a session.
# Misses counts negative slack and slew or capacitance pins over their
# limits, the pads' own pins aside (sign-off holds those to their tables).
misses=0
final_check() {
  local mode corner name setup hold electrical
  printf '\n%-5s %-5s %9s %9s %10s\n' mode corner setup_ns hold_ns electrical >> "$table"
  for mode in func shift; do
    for corner in slow fast; do
      name=5_3_eco_check_${mode}_$corner
      session "$name" eco.tcl "$THREADS" STAGE_IN="$current" STAGE_OUT="$work/$name.odb" \
        SDC="$([ "$mode" = func ] && echo "$SDC" || echo "$SHIFT_SDC")" ECO_MODE=check \
        CORNERS="$corner" SPEF="$spef"
      setup=$(slack "$REPORTS/$name.txt" "$corner" setup)
      hold=$(slack "$REPORTS/$name.txt" "$corner" hold)
      test -f "$REPORTS/${name}_electrical.txt"
      electrical=$(grep '(VIOLATED)' "$REPORTS/${name}_electrical.txt" | grep -cv '^u_pad_[^ ]*/u_cell/pad ' || true)
      printf '%-5s %-5s %9s %9s %10s\n' "$mode" "$corner" "$setup" "$hold" "$electrical" >> "$table"
      misses=$((misses + electrical))
      case "$setup$hold" in
        *-*) misses=$((misses + 1)) ;;
      esac
    done
  done
}

printf '%-5s %-5s %9s %9s %7s %6s %9s %7s\n' round mode setup_ns hold_ns changed nets extract_s eco_s > "$table"

# A round is a functional session and a shift session, each on a fresh
# extraction of the database as it stands. The edits go into the first
# round only. The rounds end when the last session of each mode changed
# nothing, so both modes have timed the final database with every net
# extracted.
current=$in
spef=
quiet=0
cells=0
for round in $(seq 1 "$limit"); do
  for mode in func shift; do
    name=5_3_eco_r${round}_$mode
    extract_s=0
    if [ -z "$spef" ]; then
      spef=$work/${name}_extract.spef
      start=$SECONDS
      session ${name}_extract extract.tcl "$THREADS" STAGE_IN="$current" STAGE_OUT="$spef" CORNERS=typ
      extract_s=$((SECONDS - start))
    fi

    sdc=$SDC
    edit=
    repair_design=$([ "$round" = 1 ] && echo 1 || echo 0)
    if [ "$mode" = shift ]; then
      sdc=$SHIFT_SDC
    fi
    if [ "$round" = 1 ] && [ "$mode" = func ]; then
      edit=$flow/clock_pins.tcl
    fi
    start=$SECONDS
    session "$name" eco.tcl "$ROUTE_THREADS" STAGE_IN="$current" STAGE_OUT="$work/$name.odb" \
      SDC="$sdc" ECO_MODE="$mode" ECO_EDIT="$edit" ECO_REPAIR_DESIGN="$repair_design" SPEF="$spef"
    eco_s=$((SECONDS - start))

    read -r changed nets < "$REPORTS/${name}_changes.txt"
    setup=$(slack "$REPORTS/${name}_before.txt" slow setup)
    hold=$(slack "$REPORTS/${name}_before.txt" fast hold)
    printf '%-5s %-5s %9s %9s %7s %6s %9s %7s\n' "$round" "$mode" "$setup" "$hold" \
      "$changed" "$nets" "$extract_s" "$eco_s" >> "$table"

    if [ "$changed" = 0 ]; then
      quiet=$((quiet + 1))
    else
      test -f "$work/$name.odb"
      current=$work/$name.odb
      spef=
      quiet=0
      cells=$((cells + changed))
    fi
    if [ "$quiet" = 2 ]; then
      echo "eco: converged in $round rounds, $cells cells new, resized or moved, $SECONDS s" >> "$table"
      final_check
      # The rounds time both corners in one session and the check one
      # corner at a time, as sign-off does. In R22 they converged at
      # +0.061 ns of setup and the check read -0.160 ns, so a miss in the
      # check stops the stage here too.
      if [ "$misses" != 0 ]; then
        echo "eco: $misses misses on the converged database, none written" >> "$table"
        cat "$table"
        exit 1
      fi
      cat "$table"
      cp "$current" "$out"
      exit 0
    fi
  done
done

# At the limit the last session's own cells have been timed without wire.
# Its database goes on only if the check on its extraction finds no miss.
echo "eco: still changing after $limit rounds, $cells cells new, resized or moved, $SECONDS s" >> "$table"
if [ -z "$spef" ]; then
  spef=$work/5_3_eco_limit_extract.spef
  session 5_3_eco_limit_extract extract.tcl "$THREADS" STAGE_IN="$current" STAGE_OUT="$spef" CORNERS=typ
fi
final_check
if [ "$misses" != 0 ]; then
  echo "eco: $misses misses on the last database, none written" >> "$table"
  cat "$table"
  exit 1
fi
echo "eco: no miss on the last database, written unconverged" >> "$table"
cat "$table"
cp "$current" "$out"
