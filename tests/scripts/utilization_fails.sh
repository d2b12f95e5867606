#!/usr/bin/env bash
# ============================================================================
# utilization_fails.sh : utilization check rejects a slice without macros
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/checks/tests/utilization
mkdir -p "$work"
cd "$root"

awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 }
     !(inside && / fake(ram|regfile)/) { print }' build/dbf_slice/3_3_place.def > "$work/no_macros.def"
if cmp -s build/dbf_slice/3_3_place.def "$work/no_macros.def"; then
  echo "utilization_fails: no macro was removed"
  exit 1
fi

if make --no-print-directory check-utilization-placed \
     SLICE_PLACED_DEF="$work/no_macros.def" > "$work/check.log" 2>&1; then
  echo "utilization_fails: a slice without macros passed"
  exit 1
fi
grep -q '^CHECK utilization FAIL [0-9.]*% 49.7-54%' "$work/check.log" || {
  echo "utilization_fails: failed for another reason"; cat "$work/check.log"; exit 1; }
echo "utilization_fails: rejected, $(grep '^CHECK' "$work/check.log")"
