#!/usr/bin/env bash
# ============================================================================
# mask_list_fails.sh : mask list refuses a moved cell or a changed gate
# ============================================================================
set -euo pipefail

# Small layouts from the kit's cells always; with ECO_GDS also copies of that
# die, against BASE_GDS.
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${WORK:-$root/build/checks/tests/mask_list}
python=${PYTHON_EXE:-python3}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
rm -rf "$work" && mkdir -p "$work"
cd "$root"

mask_list() {
  make --no-print-directory check-mask-list MASK_BASE_GDS="$1" MASK_ECO_GDS="$2" \
    MASK_LIST_REPORT="$work/$3.txt" > "$work/$3.log" 2>&1
}

rejects() {
  local base=$1 eco=$2 name=$3 fault=$4
  if mask_list "$base" "$eco" "$name"; then
    echo "mask_list_fails: $name passed"; cat "$work/$name.log"; exit 1
  fi
  grep -q "^CHECK mask_list FAIL [0-9].*$fault" "$work/$name.log" || {
    echo "mask_list_fails: $name failed for another reason"; cat "$work/$name.log"; exit 1; }
  echo "mask_list_fails: rejected $name, $(grep '^CHECK' "$work/$name.log")"
}

# Kit cells: a metal and via change passes, a moved cell and a raised gate fail
"$python" tests/scripts/mask_list_gds.py --platform "$platform" --out "$work/kit" > "$work/kit.log" 2>&1 || {
  cat "$work/kit.log"; exit 1; }
mask_list "$work/kit/base.gds" "$work/kit/metal.gds" kit_metal || {
  echo "mask_list_fails: the metal-only change failed"; cat "$work/kit_metal.log"; exit 1; }
grep -Eq '^  25/0 +V2 +via +differs +1 +0 ' "$work/kit_metal.txt" || {
  echo "mask_list_fails: the added via is not on the V2 line"; cat "$work/kit_metal.txt"; exit 1; }
rejects "$work/kit/base.gds" "$work/kit/moved.gds" kit_moved "added at"
rejects "$work/kit/base.gds" "$work/kit/gate.gds" kit_gate "Gate (7/0"

# The die
if [ -n "${ECO_GDS:-}" ]; then
  base=${BASE_GDS:-$root/build/aurochs_dbf/6_final.gds}
  test -s "$ECO_GDS" && test -s "$base" || { echo "mask_list_fails: no $ECO_GDS or $base"; exit 1; }
  "$python" tests/scripts/mask_list_gds.py --eco "$ECO_GDS" --out "$work/die" > "$work/die.log" 2>&1 || {
    cat "$work/die.log"; exit 1; }
  rejects "$base" "$work/die/moved.gds" die_moved "added at"
  rejects "$base" "$work/die/gate.gds" die_gate "Gate (7/0"
  rm -rf "$work/die"
fi
