#!/usr/bin/env bash
# ============================================================================
# slice_invariants_fails.sh : slice checkers reject tagged idle MAC stages
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/checks/tests/slice_invariants
mkdir -p "$work"
cd "$root"

# MAC stage tags reset to 2'b11
sed "s/stage_tag\[stage\]   <= 2'b00;/stage_tag[stage]   <= 2'b11;/" rtl/slice/dbf_weight_mac.sv \
  > "$work/dbf_weight_mac.sv"
if cmp -s rtl/slice/dbf_weight_mac.sv "$work/dbf_weight_mac.sv"; then
  echo "slice_invariants_fails: the stage tag reset was not found"
  exit 1
fi
rtl=$(ls rtl/pkg/dbf_pkg.sv rtl/common/*.sv rtl/mem/*.sv sim/macros/*.v rtl/slice/*.sv rtl/top/*.sv \
      | grep -v '^rtl/slice/dbf_weight_mac.sv$' | tr '\n' ' ')

# The edit shows from the first cycle after reset, so one run is enough
if make --no-print-directory check-slice-invariants CHECKS_DIR="$work" SLICE_INVARIANT_RUNS=workload \
     SLICE_INVARIANT_RTL="$rtl $work/dbf_weight_mac.sv" > "$work/check.log" 2>&1; then
  echo "slice_invariants_fails: tagged idle MAC stages passed"
  exit 1
fi
grep -q '^CHECK slice_invariants FAIL 1 0 (.*u_mac\.u_invariants.*tag 11 without valid at stage 1' "$work/check.log" || {
  echo "slice_invariants_fails: failed for another reason"; cat "$work/check.log"; exit 1; }
echo "slice_invariants_fails: rejected, $(grep '^CHECK' "$work/check.log")"
