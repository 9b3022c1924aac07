#!/usr/bin/env bash
# ==========================================================================
# sta_standalone.sh : hand-off SDC read without the sign-off installation
# ==========================================================================
# Usage: sta_standalone.sh LOG, with LABEL, LIBERTY, NETLIST, TOP, SPEF, SDC,
# REPORTS and optionally REFERENCE in the environment
set -euo pipefail

# --------------------------------------------------------------------------
# Inside a mount namespace of its own
# --------------------------------------------------------------------------

if [ "${1:-}" = "--inside" ]; then
  for folder in $HIDDEN; do
    mount -t tmpfs -o size=1m,mode=0755 standalone "$folder"
  done
  for file in $SOURCED; do
    if [ -e "$file" ]; then
      echo "Error: $file can still be read"
      exit 1
    fi
  done
  if command -v signoff > /dev/null; then
    echo "Error: the signoff command still runs"
    exit 1
  fi
  echo "standalone: hidden $HIDDEN"
  cd "$REPORTS"
  exec sta -no_init -no_splash -threads 1 -exit "$SCRIPT"
fi

log=$1
label=$LABEL

# --------------------------------------------------------------------------
# What to hide
# --------------------------------------------------------------------------

# The installation of the signoff command, and the folder of every file that
# a committed SDC sources
signoff=$(command -v signoff) || { echo "standalone: FAIL, no signoff command whose installation to hide"; exit 1; }
installation=$(dirname "$(dirname "$(readlink -f "$signoff")")")
SOURCED=$(sed -n 's/^[[:space:]]*source[[:space:]]\{1,\}\([^[:space:];]\{1,\}\).*/\1/p' flow/constraints/*.sdc | sort -u)
HIDDEN=$installation
for file in $SOURCED; do
  folder=$(dirname "$file")
  case " $HIDDEN " in *" $folder "*) ;; *) HIDDEN="$HIDDEN $folder" ;; esac
done

# Inputs by absolute path, since the session starts in its report folder
absolute() {
  local paths=() path
  for path in $1; do
    paths+=("$(realpath "$path")")
  done
  echo "${paths[*]}"
}
mkdir -p "$REPORTS"
export HIDDEN SOURCED
export REPORTS=$(realpath "$REPORTS")
export SCRIPT=$(realpath scripts/sta_standalone.tcl)
export LIBERTY=$(absolute "$LIBERTY") NETLIST=$(realpath "$NETLIST") SPEF=$(realpath "$SPEF") SDC=$(realpath "$SDC")
if [ -n "${REFERENCE:-}" ]; then
  export REFERENCE=$(realpath "$REFERENCE")
fi

# --------------------------------------------------------------------------
# Session and verdict
# --------------------------------------------------------------------------

status=0
unshare --mount --propagation private "$0" --inside > "$log" 2>&1 || status=$?

# Warnings and errors while the SDC is read, unknown objects among them
problems=$(sed -n '/^standalone: reading /,/^standalone: SDC read$/p' "$log" | grep -E '^(Warning|Error)' || true)
grep -E '^standalone: .* (setup|ports)' "$log" || true
if [ -n "$problems" ]; then
  echo "$problems" | head -10
  echo "standalone: FAIL ($label), $(echo "$problems" | wc -l) SDC warnings or errors"
  exit 1
fi
if [ $status -ne 0 ] || ! grep -q "^STANDALONE DONE ($label)$" "$log"; then
  grep -E '^(Error|Difference|STANDALONE)' "$log" | head -10 || tail -5 "$log"
  echo "standalone: FAIL ($label), session status $status"
  exit 1
fi
echo "standalone: PASS ($label)"
