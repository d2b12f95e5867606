#!/usr/bin/env bash
# ============================================================================
# handoff_replay_fails.sh : replay refuses a moved clock reference
# ============================================================================
set -euo pipefail

# Needs the hand-off folder of make handoff.
root=$(cd "$(dirname "$0")/../.." && pwd)
handoff=${HANDOFF:-$root/build/handoff}
work=${WORK:-$root/build/checks/tests/handoff_replay}
rm -rf "$work" && mkdir -p "$work/handoff"
cd "$root"

test -s "$handoff/aurochs_dbf.func.sdc" || { echo "handoff_replay_fails: no hand-off in $handoff"; exit 1; }
for file in "$handoff"/*; do
  ln -s "$file" "$work/handoff/$(basename "$file")"
done

# clk counted from a PHY launch register, whose clock comes early, with no
# latency beyond it, also where a flat session would take the register
rm "$work/handoff/aurochs_dbf.func.sdc"
sed -e 's|^\( *\)set clk_outside \[list -clock clk -reference_pin \[get_pins {[^}]*}\]\]$|\1set clk_outside [list -clock clk -reference_pin [get_pins {u_output_pack.tx_data[0]$_DFF_P_/CLK}]]|' \
  -e 's|^lassign \[dict get .*\] clk_early clk_late$|lassign {0 0} clk_early clk_late|' \
  "$handoff/aurochs_dbf.func.sdc" > "$work/handoff/aurochs_dbf.func.sdc"
test "$(grep -c 'set clk_outside .*u_output_pack.tx_data\[0\]\$_DFF_P_/CLK' "$work/handoff/aurochs_dbf.func.sdc")" -eq 2 || {
  echo "handoff_replay_fails: the two reference lines were not found"; exit 1; }

if make --no-print-directory handoff-replay HANDOFF="$work/handoff" HANDOFF_REPLAY_LOG="$work/replay.log" \
  ${THREADS:+THREADS=$THREADS} > "$work/make.log" 2>&1; then
  echo "handoff_replay_fails: a moved clock reference passed"; exit 1
fi
grep -q '^CHECK handoff_flat FAIL [0-9]' "$work/make.log" || {
  echo "handoff_replay_fails: the moved reference failed for another reason"; cat "$work/make.log"; exit 1; }
echo "handoff_replay_fails: rejected, $(grep '^CHECK' "$work/make.log")"
