#!/usr/bin/env bash
# ============================================================================
# scan_shift_fails.sh : scan shift rejects an inverted chain output
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${BUILD:-build}
netlist=${STITCHED_NETLIST:-$build/dbf_slice/3_2_stitch.v}
work=$build/checks/tests/scan_shift
mkdir -p "$work"

# Swap the driver of scan_out[0] between buffer and inverter
sed -e 's/^\( *\)BUFx2_ASAP7_75t_R scan_out_drive_0 /\1SWAPPED scan_out_drive_0 /' \
    -e 's/^\( *\)INVx2_ASAP7_75t_R scan_out_drive_0 /\1BUFx2_ASAP7_75t_R scan_out_drive_0 /' \
    -e 's/^\( *\)SWAPPED scan_out_drive_0 /\1INVx2_ASAP7_75t_R scan_out_drive_0 /' \
    "$netlist" > "$work/inverted.v"
if cmp -s "$netlist" "$work/inverted.v"; then
  echo "scan_shift_fails: no driver of scan_out[0] found"
  exit 1
fi

if make --no-print-directory check-scan-shift CHECKS_DIR="$work" \
     STITCHED_NETLIST="$work/inverted.v" > "$work/check.log" 2>&1; then
  echo "scan_shift_fails: an inverted chain passed"
  exit 1
fi
grep -q '^CHECK scan_shift FAIL 256 0 (chain 0: [0-9]* flops, 256 wrong' "$work/check.log" || {
  echo "scan_shift_fails: failed for another reason"; cat "$work/check.log"; exit 1; }
echo "scan_shift_fails: rejected, $(grep '^CHECK' "$work/check.log")"
