#!/usr/bin/env bash
# ==========================================================================
# signoff_entry.sh : make signoff from a clean checkout, no variable given
# ==========================================================================
# Copies the checkout's files, without build/, into a scratch folder and
# runs there with an environment that holds only the tool paths, as a clean
# checkout would:
#   1. make signoff MAKE=true runs the target's own recipe for real, while
#      every make that it calls does nothing. It must exit 0 and call, in
#      this order, eq_core's GDS and views, eq_core's sign-off, the chip's
#      GDS, the chip's sign-off, the own checks and the hand-off with a run
#      name.
#   2. Each target so called must be a rule of the Makefile.
# The flow itself is not run here: make signoff takes hours.
#
# signoff_entry.sh WORK [--patch FILE]
#   --patch applies FILE to the copy first (tests/scripts/signoff_entry_fault.patch
#   restores an empty RUN with a recipe that refuses it); the check must then
#   fail, which make signoff-entry-fault requires.
set -u
work=${1:?usage: signoff_entry.sh WORK [--patch FILE]}
patch_file=
if [ "${2:-}" = --patch ]; then
  patch_file=$(realpath "${3:?--patch needs a file}")
fi
root=$(git rev-parse --show-toplevel 2>/dev/null) || { echo "signoff-entry: not inside a git checkout"; exit 1; }

rm -rf "$work" && mkdir -p "$work"
work=$(realpath "$work")
copy=$work/checkout
mkdir -p "$copy"
(cd "$root" && git ls-files -z --cached --others --exclude-standard | grep -zv '^build/' \
  | tar --null -T - -cf -) | tar -xf - -C "$copy" \
  || { echo "signoff-entry: copying the checkout failed"; exit 1; }
[ ! -e "$copy/build" ] || { echo "signoff-entry: the copy holds build/"; exit 1; }
if [ -n "$patch_file" ]; then
  patch -s -p1 -d "$copy" < "$patch_file" || { echo "signoff-entry: $patch_file does not apply"; exit 1; }
fi

clean_env=(env -i "PATH=$PATH" "HOME=$work" "FLOW_HOME=${FLOW_HOME:-}" "PDK_ROOT=${PDK_ROOT:-}"
  "PYTHON_EXE=${PYTHON_EXE:-}")

# 1. The recipe, with every called make replaced by true
status=0
(cd "$copy" && "${clean_env[@]}" make signoff MAKE=true) > "$work/signoff.log" 2>&1 || status=$?
sed 's/^/  | /' "$work/signoff.log"
if [ $status -ne 0 ]; then
  echo "FAIL  make signoff with no variable exits with $status"
  echo "signoff-entry: FAIL"
  exit 1
fi

# Calls in the order of the log; 'true handoff RUN=' must carry a name
calls=$(grep -o -E 'true [a-z_-]+( [a-z_-]+)*( RUN=[^ ;]*)?' "$work/signoff.log" | sed 's/^true //')
expected="eq_core-gds eq_core-views
signoff-eq_core
jibe_dem-gds
signoff-jibe_dem
own-checks
handoff RUN=*"
wrong=0
index=0
while read -r want; do
  index=$((index + 1))
  got=$(sed -n "${index}p" <<< "$calls")
  # shellcheck disable=SC2053
  if [[ $got != $want ]] || [[ $got == *"RUN=" ]]; then
    echo "FAIL  call $index is '${got:-nothing}', expected '$want' with a run name"
    wrong=1
  fi
done <<< "$expected"
extra=$(sed -n "$((index + 1)),\$p" <<< "$calls")
[ -z "$extra" ] || { echo "FAIL  calls after the hand-off: $extra"; wrong=1; }

# 2. Each called target is a rule of the Makefile
rules=$(cd "$copy" && "${clean_env[@]}" make -pRrq -f Makefile __no_such_goal__ 2>/dev/null \
  | awk -F: '/^[a-zA-Z0-9_.-]+:/ && !/:=/ {print $1}' | sort -u)
[ -n "$rules" ] || { echo "FAIL  no rule read from the Makefile's database"; wrong=1; }
for target in eq_core-gds eq_core-views signoff-eq_core jibe_dem-gds signoff-jibe_dem own-checks handoff; do
  grep -qx -- "$target" <<< "$rules" || { echo "FAIL  '$target' is no rule of the Makefile"; wrong=1; }
done

if [ $wrong -ne 0 ]; then
  echo "signoff-entry: FAIL"
  exit 1
fi
echo "pass  make signoff with no variable calls: $(paste -sd ',' <<< "$calls" | sed 's/,/, /g')"
echo "signoff-entry: PASS"
