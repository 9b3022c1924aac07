#!/usr/bin/env bash
# ==========================================================================
# stamp.sh : content hash of a stage's inputs
# ==========================================================================
# Usage: stamp.sh STAMP FILE... [-- WORD...]
# STAMP is rewritten only when the hash changes, so make redoes a stage
# when its inputs' content changes, not their dates.
set -euo pipefail
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
{
  for item in "$@"; do
    if [ "$item" = "--" ]; then
      continue
    elif [ -f "$item" ]; then
      printf '%s %s\n' "$(sha256sum < "$item" | cut -d' ' -f1)" "$item"
    else
      printf 'word %s\n' "$item"
    fi
  done
} > "$stamp.new"
if cmp -s "$stamp.new" "$stamp"; then
  rm -f "$stamp.new"
else
  mv "$stamp.new" "$stamp"
fi
