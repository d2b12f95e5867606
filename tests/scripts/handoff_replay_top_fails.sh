#!/usr/bin/env bash
# ============================================================================
# handoff_replay_top_fails.sh : top replay refuses a wrong view or reference
# ============================================================================
set -euo pipefail

# Needs the hand-off folder of make handoff and the top's sign-off run.
root=$(cd "$(dirname "$0")/../.." && pwd)
handoff=${HANDOFF:-$root/build/handoff}
signoff=${TOP_SIGNOFF:-$root/build/signoff/aurochs_dbf}
work=${WORK:-$root/build/checks/tests/handoff_replay_top}
rm -rf "$work" && mkdir -p "$work"
cd "$root"

test -s "$handoff/aurochs_dbf.func.sdc" || { echo "handoff_replay_top_fails: no hand-off in $handoff"; exit 1; }
copy() {
  mkdir -p "$work/$1"
  for file in "$handoff"/*; do
    ln -s "$file" "$work/$1/$(basename "$file")"
  done
}
replay() {
  make --no-print-directory handoff-replay-top HANDOFF="$work/$1" TOP_SIGNOFF="$signoff" \
    HANDOFF_REPLAY_TOP_LOG="$work/$1.log" ${THREADS:+THREADS=$THREADS} > "$work/$1.make.log" 2>&1
}

# The slice's slow view in place of its fast one
copy view
ln -sf "$handoff/dbf_slice_ss.lib" "$work/view/dbf_slice_ff.lib"
if replay view; then
  echo "handoff_replay_top_fails: the slow slice view at FF passed"; exit 1
fi
grep -q '^CHECK handoff_top FAIL [0-9]' "$work/view.make.log" || {
  echo "handoff_replay_top_fails: the wrong view failed for another reason"; cat "$work/view.make.log"; exit 1; }

# clk counted from the register inside the slice, as the flat session alone can
copy inside
register=$(sed -n 's/^# clk: that register (\(.*\)) lies inside a partition,$/\1/p' "$handoff/aurochs_dbf.func.sdc")
test -n "$register" || { echo "handoff_replay_top_fails: the SDC names no register inside a partition"; exit 1; }
rm "$work/inside/aurochs_dbf.func.sdc"
awk -v register="$register" '
  /^set clk_outside \[list -clock clk -reference_pin / { print "set clk_outside [list -clock clk -reference_pin [get_pins {" register "}]]"; next }
  /^lassign \[dict get .*\] clk_early clk_late$/ { print "lassign {0 0} clk_early clk_late"; next }
  { print }' "$handoff/aurochs_dbf.func.sdc" > "$work/inside/aurochs_dbf.func.sdc"
grep -qxF "set clk_outside [list -clock clk -reference_pin [get_pins {$register}]]" "$work/inside/aurochs_dbf.func.sdc" || {
  echo "handoff_replay_top_fails: the reference line was not found"; exit 1; }
if replay inside; then
  echo "handoff_replay_top_fails: a reference inside a slice passed"; exit 1
fi
grep -q '^CHECK handoff_top FAIL - 0 (.*SDC' "$work/inside.make.log" || {
  echo "handoff_replay_top_fails: the inner reference failed for another reason"; cat "$work/inside.make.log"; exit 1; }

echo "handoff_replay_top_fails: rejected, $(grep '^CHECK' "$work/view.make.log")"
echo "handoff_replay_top_fails: rejected, $(grep '^CHECK' "$work/inside.make.log")"
