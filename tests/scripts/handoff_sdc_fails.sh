#!/usr/bin/env bash
# ============================================================================
# handoff_sdc_fails.sh : hand-off SDCs that need another file are refused
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/checks/tests/handoff_sdc
rm -rf "$work" && mkdir -p "$work/good" "$work/bad" "$work/sdc"
cd "$root"

echo 'clk {u_ifft.u_bf2.line[0][35]$_DFF_P_/CLK}' > "$work/references.txt"
write() {
  python3 scripts/handoff/standalone_sdc.py --sdc "$1" --procs /opt/signoff/sdc.tcl \
    --references "$work/references.txt" --title "slice partition, functional mode" -o "$2"
}

# A file written from the slice's own constraints passes
write constraints/dbf_slice.func.sdc "$work/good/dbf_slice.func.sdc" > "$work/good.log"
make --no-print-directory handoff-check-sdc HANDOFF="$work/good" >> "$work/good.log" 2>&1 || {
  echo "handoff_sdc_fails: a resolved SDC was refused"; cat "$work/good.log"; exit 1; }

# The same file with a source line appended
cp "$work/good/dbf_slice.func.sdc" "$work/bad/dbf_slice.func.sdc"
echo 'source /opt/signoff/sdc.tcl' >> "$work/bad/dbf_slice.func.sdc"
if make --no-print-directory handoff-check-sdc HANDOFF="$work/bad" > "$work/bad.log" 2>&1; then
  echo "handoff_sdc_fails: an SDC that sources a file passed"; exit 1
fi
grep -q "handoff: $work/bad/dbf_slice.func.sdc sources another file" "$work/bad.log" || {
  echo "handoff_sdc_fails: the sourcing SDC failed for another reason"; cat "$work/bad.log"; exit 1; }

# Constraints that source an unknown file, or ask for a clock with no reference
sed 's|^source /opt/signoff/sdc.tcl$|source /opt/other/procs.tcl|' constraints/dbf_slice.common.sdc > "$work/sdc/dbf_slice.common.sdc"
cp constraints/dbf_slice.func.sdc "$work/sdc/"
if write "$work/sdc/dbf_slice.func.sdc" "$work/unknown.sdc" > "$work/unknown.log" 2>&1; then
  echo "handoff_sdc_fails: constraints that source an unknown file were written"; exit 1
fi
grep -q "sources a file that is neither local nor the clock-arrival procedures" "$work/unknown.log" || {
  echo "handoff_sdc_fails: the unknown source failed for another reason"; cat "$work/unknown.log"; exit 1; }
sed 's|\[at_mean_arrival clk\]|[at_mean_arrival hclk]|' constraints/dbf_slice.common.sdc > "$work/sdc/dbf_slice.common.sdc"
if write "$work/sdc/dbf_slice.func.sdc" "$work/clock.sdc" > "$work/clock.log" 2>&1; then
  echo "handoff_sdc_fails: a clock without a reference pin was written"; exit 1
fi
grep -q "no reference pin for clock hclk" "$work/clock.log" || {
  echo "handoff_sdc_fails: the clock without a reference failed for another reason"; cat "$work/clock.log"; exit 1; }

echo "handoff_sdc_fails: rejected, $(cat "$work/bad.log")"
echo "handoff_sdc_fails: rejected, $(cat "$work/unknown.log")"
echo "handoff_sdc_fails: rejected, $(cat "$work/clock.log")"
