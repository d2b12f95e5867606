#!/usr/bin/env bash
# ============================================================================
# sram_clocks_fails.sh : SRAM clock check rejects gated and stray clocks
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${BUILD:-build}
# The stitched netlists serve as good inputs, because CI builds them and not
# the final ones. Their SRAM clocks sit on clk before the tree is built.
slice=${SLICE_TEST_NETLIST:-$build/dbf_slice/3_2_stitch.v}
top=${TOP_TEST_NETLIST:-$build/aurochs_dbf/layout/3_2_stitch.v}
work=$build/checks/tests/sram_clocks
rm -rf "$work" && mkdir -p "$work"

for file in "$slice" "$top"; do
  test -f "$file" || { echo "sram_clocks_fails: missing $file"; exit 1; }
done

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# The first SRAM's clock pin moved onto the output of the first clock gate,
# and in a second copy onto that gate's enable, which logic drives
python3 - "$slice" "$work" <<'EOF'
import re
import sys
from pathlib import Path

netlist, work = sys.argv[1:]
text = Path(netlist).read_text()
gate = re.search(r"ICG\w+ (\S+)\s*\(([^;]*?)\);", text, re.S)
sram = re.search(r"fake(?:ram|regfile)\w* (\S+)\s*\(([^;]*?)\);", text, re.S)
if not gate or not sram:
    sys.exit("sram_clocks_fails: no clock gate or no SRAM in the slice netlist")
pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", gate.group(2)))
clock = re.search(r"\.(w?clk)\(([^()]*)\)", sram.group(2))
for case, net in (("gated", pins["GCLK"]), ("stray", pins["ENA"])):
    body = sram.group(2)[:clock.start(2)] + net + sram.group(2)[clock.end(2):]
    Path(f"{work}/{case}.v").write_text(text[:sram.start(2)] + body + text[sram.end(2):])
    Path(f"{work}/{case}.expect").write_text(
        f"{sram.group(1).lstrip(chr(92))}/{clock.group(1)} "
        + (f"behind gate {gate.group(1).lstrip(chr(92))}" if case == "gated" else "driven by "))
EOF

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

make --no-print-directory check-sram-clocks SLICE_FINAL_NETLIST="$slice" BASE_FINAL_NETLIST="$top" TOP_FINAL_NETLIST="$top" \
  > "$work/good.log" 2>&1 || { echo "sram_clocks_fails: the unchanged netlists failed"; cat "$work/good.log"; exit 1; }

for case in gated stray; do
  if make --no-print-directory check-sram-clocks SLICE_FINAL_NETLIST="$work/$case.v" BASE_FINAL_NETLIST="$top" TOP_FINAL_NETLIST="$top" \
       > "$work/$case.log" 2>&1; then
    echo "sram_clocks_fails: the $case case passed"
    exit 1
  fi
  grep -qF "CHECK sram_clocks FAIL 1 0 ($(cat "$work/$case.expect")" "$work/$case.log" || {
    echo "sram_clocks_fails: the $case case failed for another reason"; cat "$work/$case.log"; exit 1; }
done

if make --no-print-directory check-sram-clocks SLICE_FINAL_NETLIST="$work/none.v" BASE_FINAL_NETLIST="$top" TOP_FINAL_NETLIST="$top" \
     > "$work/missing.log" 2>&1; then
  echo "sram_clocks_fails: a missing netlist passed"
  exit 1
fi
grep -q "^CHECK sram_clocks FAIL - 0 (missing $work/none.v)" "$work/missing.log" || {
  echo "sram_clocks_fails: the missing netlist failed for another reason"; cat "$work/missing.log"; exit 1; }

for case in gated stray missing; do
  echo "sram_clocks_fails: $case rejected, $(grep '^CHECK' "$work/$case.log")"
done
