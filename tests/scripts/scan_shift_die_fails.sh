#!/usr/bin/env bash
# ============================================================================
# scan_shift_die_fails.sh : die scan shift rejects a short or cut chain
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${BUILD:-build}
netlist=${TOP_STITCHED_NETLIST:-$build/aurochs_dbf/layout/3_2_stitch.v}
chains=${TOP_SCAN_CHAINS:-$build/aurochs_dbf/layout/3_2_scan_chains.txt}
work=$build/checks/tests/scan_shift_die
rm -rf "$work" && mkdir -p "$work"

for file in "$netlist" "$chains"; do
  test -f "$file" || { echo "scan_shift_die_fails: missing $file"; exit 1; }
done

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

hclk_flops=$(awk '$1 == 10' "$chains" | wc -l)
test "$hclk_flops" -gt 96 || { echo "scan_shift_die_fails: the hclk chain has only $hclk_flops flops"; exit 1; }

# The list drops the last flop of the hclk chain
awk -v last=$((hclk_flops - 1)) '!($1 == 10 && $3 == last)' "$chains" > "$work/short.txt"

# The list swaps the clocks of chains 9 and 10
sed -e 's/^9 clk /9 hclk /' -e 's/^10 hclk /10 clk /' "$chains" > "$work/wrong_clock.txt"

# Flop 96 of the hclk chain takes the scan input of flop 95, which drops
# flop 95 from the chain
python3 - "$netlist" "$chains" "$work/cut.v" <<'EOF'
import re
import sys
from pathlib import Path

netlist, chains, cut = sys.argv[1:]
names = {}
for line in Path(chains).read_text().splitlines():
    fields = line.split()
    if len(fields) == 4 and fields[0] == "10":
        names[int(fields[2])] = "\\" + fields[3].replace("\\", "") + " "

text = Path(netlist).read_text()
def scan_input(name):
    found = re.search(re.escape(name) + r"\s*\([^;]*?\.SI\(([^)]+)\)", text)
    if not found:
        sys.exit(f"scan_shift_die_fails: no scan input on {name}")
    return found

kept = scan_input(names[95]).group(1)
target = scan_input(names[96])
Path(cut).write_text(text[:target.start(1)] + kept + text[target.end(1):])
EOF

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

run() {
  local case=$1; shift
  if make --no-print-directory check-scan-shift-die CHECKS_DIR="$work/$case" "$@" > "$work/$case.log" 2>&1; then
    echo "scan_shift_die_fails: the $case case passed"
    exit 1
  fi
}
run short DIE_SCAN_NETLIST="$netlist" TOP_SCAN_CHAINS="$work/short.txt"
run wrong_clock DIE_SCAN_NETLIST="$netlist" TOP_SCAN_CHAINS="$work/wrong_clock.txt"
run cut DIE_SCAN_NETLIST="$work/cut.v" TOP_SCAN_CHAINS="$chains"

# Only the chains named may fail, and every other must still shift
clean='flops on clk, 0 wrong, 0 unknown; '
expect() {
  grep -Eq "^CHECK scan_shift_die FAIL [1-9][0-9]* 0 \\($2" "$work/$1.log" || {
    echo "scan_shift_die_fails: the $1 case failed for another reason"; cat "$work/$1.log"; exit 1; }
}
expect short "(chain [0-9]: [0-9]* $clean){10}chain 10: $((hclk_flops - 1)) flops on hclk, [1-9][0-9]* wrong"
expect wrong_clock "(chain [0-9]: [0-9]* $clean){9}chain 9: [0-9]* flops on hclk, [1-9][0-9]* wrong, [0-9]* unknown; \
chain 10: $hclk_flops flops on clk, [1-9][0-9]* wrong"
expect cut "(chain [0-9]: [0-9]* $clean){10}chain 10: $hclk_flops flops on hclk, [1-9][0-9]* wrong"

for case in short wrong_clock cut; do
  echo "scan_shift_die_fails: $case rejected, $(grep '^CHECK' "$work/$case.log" | sed 's/(chain 0:.*\(chain 9:\)/(... \1/')"
done
