#!/usr/bin/env bash
# ============================================================================
# metal_eco_fails.sh : metal ECO read-back rejects spoilt connections
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/checks/tests/metal_eco
changes=$root/tests/eco/dbf_slice.changes
rm -rf "$work"
mkdir -p "$work"
cd "$root"

# The first join of the slice's list is the one that the test modes spoil.
pin=$(awk '$1 == "join" { print $2 "/" $3; exit }' "$changes")
net=$(awk '$1 == "join" { print $4; exit }' "$changes")
test -n "$pin" || { echo "metal_eco_fails: no join in $changes"; exit 1; }

# run_stage CASE CHANGES TEST [LEVEL]: the stage in a scratch folder of the
# case's own, which is removed again once its log and result line are kept
run_stage() {
  local status=0
  local level=${4:-dbf_slice}
  make --no-print-directory metal-eco LEVEL="$level" ECO_DIR="$work/$1" ECO_CHANGES="$2" \
    METAL_ECO_TEST="$3" > "$work/$1.log" 2>&1 || status=$?
  cp "$work/$1/$level/metal_eco.log" "$work/$1.stage.log" 2>/dev/null || true
  rm -rf "${work:?}/$1"
  result=$(grep '^CHECK metal_eco' "$work/$1.stage.log" 2>/dev/null || true)
  return $status
}

# expect_fail CASE CHANGES TEST REASON [LEVEL]: the stage fails with REASON
# in its result line
expect_fail() {
  if run_stage "$1" "$2" "$3" "${5:-}"; then
    echo "metal_eco_fails: $1 passed: $result"
    exit 1
  fi
  if ! grep -qF -- "$4" <<< "$result"; then
    echo "metal_eco_fails: $1 failed for another reason"
    echo "${result:-no result line}"
    tail -5 "$work/$1.log"
    exit 1
  fi
  echo "metal_eco_fails: $1 rejected: $result"
}

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

run_stage clean "$changes" "" || { echo "metal_eco_fails: the clean list failed: ${result:-no result line}"; exit 1; }
grep -q '^CHECK metal_eco PASS' <<< "$result" || { echo "metal_eco_fails: no pass on the clean list"; exit 1; }

inst=${pin%/*}
awk -v inst="$inst" '$2 == inst && $3 != "" { $3 = "NOPIN" } { print }' "$changes" > "$work/no_pin.changes"
expect_fail no_pin "$work/no_pin.changes" "" "has no pin NOPIN"

expect_fail drop    "$changes" drop   "$pin is on no net, not on $net"
expect_fail unwire  "$changes" unwire "no wire reaches $pin"

# Where the layout program also checks the whole design's wiring, that check
# must see the unwired pin too.
counts=$(sed -n 's/^metal_eco: whole-design wiring faults: \([0-9]*\) before, \([0-9]*\) after$/\1 \2/p' \
  "$work/unwire.stage.log")
if [ -n "$counts" ]; then
  read -r before after <<< "$counts"
  if [ "$after" -le "$before" ]; then
    echo "metal_eco_fails: the whole-design wiring check passed the unwired pin ($before before, $after after)"
    exit 1
  fi
  echo "metal_eco_fails: unwire also rejected by the whole-design wiring check ($before before, $after after)"
fi

expect_fail move    "$changes" move   "the first: $inst changed"

# ----------------------------------------------------------------------------
# New nets, on the top's eco1 list
# ----------------------------------------------------------------------------

# A join that names a net which no line creates, a net line that names a
# base net, and a new net whose driver is taken off before routing.
eco=$root/eco/eco1/eco1.changes
new_net=$(awk '$1 == "net" { print $2; exit }' "$eco")
base_net=$(awk '$1 == "join" && $4 !~ /^eco1_/ { print $4; exit }' "$eco")
test -n "$new_net" && test -n "$base_net" || { echo "metal_eco_fails: no net line or base net in $eco"; exit 1; }

awk -v net="$new_net" '!($1 == "net" && $2 == net)' "$eco" > "$work/no_net.changes"
expect_fail no_net "$work/no_net.changes" "" "no net $new_net" aurochs_dbf

{ cat "$eco"; echo "net $base_net"; } > "$work/base_net.changes"
expect_fail base_net "$work/base_net.changes" "" "net $base_net exists already" aurochs_dbf

expect_fail undriven "$eco" undriven "$new_net has 0 drivers" aurochs_dbf

# A spare output joined to a base net that has a driver already
{ cat "$eco"; echo "join spare_cfg_buf_0 Y $base_net"; } > "$work/second_driver.changes"
expect_fail second_driver "$work/second_driver.changes" "" "spare_cfg_buf_0/Y would drive $base_net beside" aurochs_dbf

echo "metal_eco_fails: missing pin, dropped pin, unwired pin, moved cell, missing net, base net, undriven net and second driver rejected"
