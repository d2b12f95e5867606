#!/usr/bin/env bash
# ============================================================================
# reset_sim_gates_fails.sh : gate reset run rejects a spoilt ECO join
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${BUILD:-build}
eco=${DIE_ECO-eco1}
netlist=${ECO_NETLIST:-$build/$eco/layout/aurochs_dbf/6_final.v}
work=$build/checks/tests/reset_sim_gates
rm -rf "$work" && mkdir -p "$work"

if [[ -z $eco ]]; then
  echo "reset_sim_gates_fails: DIE_ECO is empty, no ECO netlist to spoil"
  exit 0
fi
test -f "$netlist" || { echo "reset_sim_gates_fails: missing $netlist"; exit 1; }

# ----------------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------------

# No join of eco1 reaches what the bench judges: FLAGS[3] and the ID
# revision come out on ahb_hrdata alone, which the bench does not read. So the
# spoilt join puts the output of the change list's first used spare inverter
# on the net that drives the ahb_hreadyout port, in place of its new net. The
# inverter then fights the ready register, and the metal ECO stage, which
# counts the drivers of new nets only, would route the join.
python3 - "$netlist" "eco/$eco/$eco.changes" "$work" <<'EOF'
import re
import sys
from pathlib import Path

netlist, changes, work = sys.argv[1:]
text = Path(netlist).read_text()

joined = None
for line in Path(changes).read_text().splitlines():
    fields = line.split("#", 1)[0].split()
    if len(fields) == 4 and fields[0] == "join" and re.fullmatch(r"spare_\w+_inv_\d+", fields[1]) \
            and fields[2] == "Y":
        joined = fields[1], fields[3]
        break
if joined is None:
    sys.exit(f"reset_sim_gates_fails: {changes} joins no spare inverter's output")
inverter, new_net = joined

port = re.search(r"\.A\((\w+)\),\s*\.Y\(ahb_hreadyout\)\);", text)
if not port:
    sys.exit("reset_sim_gates_fails: no buffer drives ahb_hreadyout")
cell = re.search(rf"^ *INV\w+ {inverter} \((.*?)\);", text, re.M | re.S)
if not cell or f".Y({new_net})" not in cell.group(1):
    sys.exit(f"reset_sim_gates_fails: {inverter} does not drive {new_net} in the ECO netlist")
body = cell.group(1).replace(f".Y({new_net})", f".Y({port.group(1)})")
Path(f"{work}/spoilt.v").write_text(text[:cell.start(1)] + body + text[cell.end(1):])
print(f"reset_sim_gates_fails: {inverter}/Y on {port.group(1)}, not {new_net}")
EOF

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

make --no-print-directory check-reset-sim-gates CHECKS_DIR="$work/good" DIE_RESET_NETLIST="$netlist" \
  > "$work/good.log" 2>&1 || {
  echo "reset_sim_gates_fails: the unspoilt ECO netlist failed"; cat "$work/good.log"; exit 1; }

if make --no-print-directory check-reset-sim-gates CHECKS_DIR="$work/spoilt" DIE_RESET_NETLIST="$work/spoilt.v" \
     > "$work/spoilt.log" 2>&1; then
  echo "reset_sim_gates_fails: the spoilt join passed"
  exit 1
fi
grep -q '^CHECK reset_sim_gates FAIL [0-9]*X 0X (control [1-9]' "$work/spoilt.log" || {
  echo "reset_sim_gates_fails: the spoilt join failed for another reason"; cat "$work/spoilt.log"; exit 1; }
grep -q '^unknown control output .* hreadyout x' "$work/spoilt/reset_gates/sim.log" || {
  echo "reset_sim_gates_fails: ahb_hreadyout stayed known"; cat "$work/spoilt.log"; exit 1; }

echo "reset_sim_gates_fails: the unspoilt $eco netlist passed, $(grep '^CHECK' "$work/good.log")"
echo "reset_sim_gates_fails: spoilt rejected, $(grep '^CHECK' "$work/spoilt.log")"
