#!/usr/bin/env bash
# ==========================================================================
# handoff_sdc.sh : plain hand-off constraints and their standalone check
# ==========================================================================
# Usage: handoff_sdc.sh HANDOFF [bad]
set -euo pipefail
handoff=$1
case=${2:-}
logs=$handoff/logs/sdc
mkdir -p "$logs"

# --------------------------------------------------------------------------
# Views of each level and corner
# --------------------------------------------------------------------------

views=$FLOW_HOME/platforms/ihp-sg13g2/lib
corners="fast typ slow"
declare -A cell_view=([fast]=fast_1p32V_m40C [typ]=typ_1p20V_25C [slow]=slow_1p08V_125C)
declare -A pad_view=([fast]=fast_1p32V_3p6V_m40C [typ]=typ_1p2V_3p3V_25C [slow]=slow_1p08V_3p0V_125C)
declare -A sram_view=([fast]=fast_1p32V_m55C [typ]=typ_1p20V_25C [slow]=slow_1p08V_125C)

# The chip reads eq_core by its handed-off Liberty
design() {
  local level=$1 corner=$2
  LIBERTY=$views/sg13g2_stdcell_${cell_view[$corner]}.lib
  if [ "$level" = jibe_dem ]; then
    LIBERTY="$LIBERTY $views/sg13g2_io_${pad_view[$corner]}.lib"
    for sram in RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_2048x64_c2_bm_bist; do
      LIBERTY="$LIBERTY $views/${sram}_${sram_view[$corner]}.lib"
    done
    LIBERTY="$LIBERTY $handoff/eq_core/eq_core_$corner.lib"
  fi
  export LIBERTY TOP=$level NETLIST=$handoff/$level/$level.v SPEF=$handoff/$level/${level}_$corner.spef
}

# The one file of a mode, or its corner's where the corners differ
plain_sdc() {
  local level=$1 mode=$2 corner=$3
  if [ -f "$handoff/$level/${level}_$mode.sdc" ]; then
    echo "$handoff/$level/${level}_$mode.sdc"
  else
    echo "$handoff/$level/${level}_${mode}_$corner.sdc"
  fi
}

# --------------------------------------------------------------------------
# Cases that the standalone check must fail
# --------------------------------------------------------------------------

# $1 name, $2 SDC, $3 reason that the check must give
expect_fail() {
  local status=0
  LABEL=$1 SDC=$2 REPORTS=$logs/bad/$1 scripts/sta_standalone.sh "$logs/bad/$1.log" \
    > "$logs/bad/$1.txt" 2>&1 || status=$?
  grep -E -e "$3" -e '^standalone: (PASS|FAIL)' "$logs/bad/$1.txt" || true
  if [ $status -ne 1 ] || ! grep -qE -e "$3" "$logs/bad/$1.txt"; then
    echo "handoff_sdc: $1 expected status 1 and '$3', got status $status"
    exit 1
  fi
  echo "handoff_sdc: $1 failed as expected"
}

if [ "$case" = bad ]; then
  mkdir -p "$logs/bad"
  design eq_core slow
  plain=$(plain_sdc eq_core func slow)
  expect_fail committed flow/constraints/eq_core_func.sdc "couldn't read file \"[^\"]*sdc.tcl\""
  { cat "$plain"; echo 'set_input_delay 1.0 -clock [get_clocks {clk}] [get_ports {est_missing}]'; } > "$logs/bad/unknown_port.sdc"
  expect_fail unknown_port "$logs/bad/unknown_port.sdc" "port 'est_missing' not found"
  { cat "$plain"; echo 'set_input_dealy 1.0 -clock [get_clocks {clk}] [get_ports {est_first}]'; } > "$logs/bad/bad_command.sdc"
  expect_fail bad_command "$logs/bad/bad_command.sdc" 'invalid command name "set_input_dealy"'
  exit 0
fi

# --------------------------------------------------------------------------
# Plain constraints, each mode at each corner
# --------------------------------------------------------------------------

for level in eq_core jibe_dem; do
  for mode in func shift; do
    for corner in $corners; do
      design $level $corner
      name=${level}_${mode}_$corner
      SDC=flow/constraints/${level}_$mode.sdc CORNER=${cell_view[$corner]} \
        RESOLVED=$handoff/$level/$name.sdc PORTS=$logs/$name.ports \
        sta -no_init -no_splash -threads 1 -exit scripts/handoff_sdc.tcl > "$logs/$name.log" 2>&1 \
        || { tail -20 "$logs/$name.log"; echo "handoff_sdc: $name stops"; exit 1; }
      grep '^handoff_sdc: wrote' "$logs/$name.log" || { tail -20 "$logs/$name.log"; exit 1; }
    done

    # One file where the corners agree
    files=()
    for corner in $corners; do
      files+=("$handoff/$level/${level}_${mode}_$corner.sdc")
    done
    if cmp -s "${files[0]}" "${files[1]}" && cmp -s "${files[0]}" "${files[2]}"; then
      mv "${files[0]}" "$handoff/$level/${level}_$mode.sdc"
      rm "${files[1]}" "${files[2]}"
      echo "handoff_sdc: ${level}_$mode.sdc holds every corner"
    else
      echo "handoff_sdc: ${level}_$mode differs between corners, one file each"
    fi
  done
done

# --------------------------------------------------------------------------
# Standalone sessions
# --------------------------------------------------------------------------

failed=0
for level in eq_core jibe_dem; do
  for mode in func shift; do
    for corner in $corners; do
      design $level $corner
      name=${level}_${mode}_$corner
      LABEL="$level $mode $corner" SDC=$(plain_sdc $level $mode $corner) REFERENCE=$logs/$name.ports \
        REPORTS=$logs/standalone/$name scripts/sta_standalone.sh "$logs/standalone/$name.log" || failed=1
    done
  done
done
if [ $failed -ne 0 ]; then
  echo "handoff_sdc: FAIL"
  exit 1
fi
echo "handoff_sdc: PASS"
