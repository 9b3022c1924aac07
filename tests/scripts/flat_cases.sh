#!/usr/bin/env bash
# ==========================================================================
# flat_cases.sh : cases that flat timing and the I/O budget must fail
# ==========================================================================
# bash tests/scripts/flat_cases.sh OUTPUT_FOLDER

set -u
out=${1:-build/flat/test}
cases=tests/scripts/flat_timing
budget_cases=tests/scripts/io_budget
func_sdc=flow/constraints/jibe_dem_func.sdc
wrong=0
rm -rf "$out" && mkdir -p "$out/spef"

# Parasitics of the case netlists, one with the net carrier left out
python3 $cases/case_spef.py $cases/jibe_dem.v "$out/spef/jibe_dem.spef" || exit 1
python3 $cases/case_spef.py $cases/eq_core.v "$out/spef/eq_core.spef" || exit 1
python3 $cases/case_spef.py $cases/jibe_dem.v "$out/spef/jibe_dem_partial.spef" carrier || exit 1
top_spef=$out/spef/jibe_dem.spef
block_spef=$out/spef/eq_core.spef

# One session on the case netlist: NAME CORNER TOP_SPEF BLOCK_SPEF [SDC ...]
flat() {
  local name=$1 corner=$2 top_spef=$3 block_spef=$4
  shift 4
  mkdir -p "$out/$name/$corner/func"
  CORNER=$corner MODE=func SDC="$func_sdc $*" REPORTS="$out/$name/$corner/func" \
    TOP_NETLIST=$cases/jibe_dem.v BLOCK_NETLIST=$cases/eq_core.v \
    TOP_SPEF=$top_spef BLOCK_SPEF=$block_spef \
    sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl > "$out/$name/$corner.log" 2>&1
}

# Exit status and a line that the log must hold: NAME STATUS PATTERN LOG
expect() {
  local name=$1 status=$2 pattern=$3 log=$4
  if [[ $status == "$5" ]] && grep -q -- "$pattern" "$log"; then
    echo "ok    $name: $pattern"
  else
    echo "WRONG $name: exit $5, wanted $status and '$pattern' in $log"
    wrong=1
  fi
}

# --------------------------------------------------------------------------
# Flat timing
# --------------------------------------------------------------------------

flat pass slow $top_spef $block_spef
expect pass 0 "FLAT TIMING PASS" "$out/pass/slow.log" $?

flat slack slow $top_spef $block_spef $cases/tight_clock.sdc
expect slack 1 "FAIL: setup clk" "$out/slack/slow.log" $?

flat unannotated slow $out/spef/jibe_dem_partial.spef $block_spef
expect unannotated 1 "FAIL: 1 loaded nets without parasitics" "$out/unannotated/slow.log" $?

flat unconstrained slow $top_spef $block_spef $cases/unconstrained.sdc
expect unconstrained 1 "FAIL: 1 unconstrained endpoints" "$out/unconstrained/slow.log" $?

flat missing slow $top_spef $cases/absent.spef
expect missing 1 "missing file $cases/absent.spef" "$out/missing/slow.log" $?

# --------------------------------------------------------------------------
# I/O budget, from sessions at the slow and fast corners
# --------------------------------------------------------------------------

budget() {
  local name=$1
  shift
  for corner in slow fast; do
    flat "$name" $corner "$@"
  done
  python3 scripts/io_budget.py "$out/$name" "$out/$name/io_budget.rst" > "$out/$name/io_budget.log" 2>&1
}

budget budget_pass $top_spef $block_spef
expect budget_pass 0 "IO BUDGET PASS" "$out/budget_pass/io_budget.log" $?

budget negative $top_spef $block_spef $budget_cases/heavy_load.sdc
expect negative 1 "FAIL: slow Status setup: margin -" "$out/negative/io_budget.log" $?

budget no_path $top_spef $block_spef $budget_cases/no_path.sdc
expect no_path 1 "FAIL: slow Input bus setup: no figure (din_valid: no path)" "$out/no_path/io_budget.log" $?

budget short_budget $top_spef $block_spef $budget_cases/short_budget.sdc
expect short_budget 1 "external delay of 4 ns, its budget 5.3 ns" "$out/short_budget/io_budget.log" $?

budget no_parasitics "" ""
expect no_parasitics 1 "FAIL: slow: no extracted parasitics" "$out/no_parasitics/io_budget.log" $?

exit $wrong
