#!/usr/bin/env bash
# ============================================================================
# flat_scan_enable_fails.sh : scan enable check rejects a late or held enable
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/checks/tests/flat_scan_enable
rm -rf "$work" && mkdir -p "$work/late" "$work/held"
cd "$root"

# scan_en 9.9 ns after the clock edge, which leaves no 100 MHz cycle for the
# enable tree
sed 's/-max 400 \[get_ports scan_en\]/-max 9900 [get_ports scan_en]/' constraints/aurochs_dbf.shift.sdc \
  > "$work/late/aurochs_dbf.shift.sdc"
cp constraints/aurochs_dbf.common.sdc "$work/late/"
grep -q -- '-max 9900 \[get_ports scan_en\]' "$work/late/aurochs_dbf.shift.sdc" || {
  echo "flat_scan_enable_fails: the scan_en delay was not found"; exit 1; }

# scan_en held high by case analysis, so that no path starts at it
{ cat constraints/aurochs_dbf.shift.sdc; echo 'set_case_analysis 1 [get_ports scan_en]'; } \
  > "$work/held/aurochs_dbf.shift.sdc"
cp constraints/aurochs_dbf.common.sdc "$work/held/"

for case in late held; do
  if make --no-print-directory check-flat-scan-enable SCAN_ENABLE_SDC="$work/$case/aurochs_dbf.shift.sdc" \
       SCAN_ENABLE_LOG="$work/${case}_run.log" > "$work/$case.log" 2>&1; then
    echo "flat_scan_enable_fails: the $case enable passed"
    exit 1
  fi
done
grep -q '^CHECK flat_scan_enable FAIL -[0-9.]* 0 (setup ss -' "$work/late.log" || {
  echo "flat_scan_enable_fails: the late enable failed for another reason"; cat "$work/late.log"; exit 1; }
grep -q '^CHECK flat_scan_enable FAIL .* 0 of [0-9]* SE pins reached)' "$work/held.log" || {
  echo "flat_scan_enable_fails: the held enable failed for another reason"; cat "$work/held.log"; exit 1; }
echo "flat_scan_enable_fails: rejected, $(grep -m1 '^CHECK' "$work/late.log")"
echo "flat_scan_enable_fails: rejected, $(grep -m1 '^CHECK' "$work/held.log")"
