#!/usr/bin/env bash
# ============================================================================
# scan_shift_die_fails.sh : die scan shift rejects short or cut chains
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${BUILD:-build}
netlist=${TOP_STITCHED_NETLIST:-$build/aurochs_dbf/layout/3_2_stitch.v}
chains=${TOP_SCAN_CHAINS:-$build/aurochs_dbf/layout/3_2_scan_chains.txt}
eco=${DIE_ECO-eco1}
eco_netlist=${ECO_NETLIST:-$build/$eco/layout/aurochs_dbf/6_final.v}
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

# The ECO's final netlist with a spoilt join on each of the first two spare
# flops that its change list uses: the first has its SE on the cluster's low
# tie, the second its SI, as if a join had taken the wrong pin. Without an
# ECO die there is nothing to spoil, and the run says so.
cases="short wrong_clock cut"
if [[ -n $eco ]]; then
  test -f "$eco_netlist" || { echo "scan_shift_die_fails: missing $eco_netlist"; exit 1; }
  python3 - "$eco_netlist" "eco/$eco/$eco.changes" "$chains" "$work" <<'EOF'
import re
import sys
from pathlib import Path

netlist, changes, chains, work = sys.argv[1:]
text = Path(netlist).read_text()
used = []
for line in Path(changes).read_text().splitlines():
    fields = line.split("#", 1)[0].split()
    if len(fields) == 4 and fields[0] == "join" and re.fullmatch(r"spare_\w+_flop_\d+", fields[1]) \
            and fields[1] not in used:
        used.append(fields[1])
if len(used) < 2:
    sys.exit(f"scan_shift_die_fails: {changes} joins fewer than two spare flops")

chain_of = {}
for line in Path(chains).read_text().splitlines():
    fields = line.split()
    if len(fields) == 4:
        chain_of[fields[3]] = fields[0]

for case, name, pin in (("eco_se", used[0], "SE"), ("eco_si", used[1], "SI")):
    flop = re.search(rf"^ *SDFH\w+ {name} \((.*?)\);", text, re.M | re.S)
    if not flop or name not in chain_of:
        sys.exit(f"scan_shift_die_fails: {name} is not in the ECO netlist or on no chain")
    tie = "spare_" + re.fullmatch(r"spare_(\w+)_flop_\d+", name).group(1) + "_tielo"
    body, count = re.subn(rf"\.{pin}\([^()]*\)", f".{pin}({tie})", flop.group(1))
    if count != 1:
        sys.exit(f"scan_shift_die_fails: {name} has no {pin} pin")
    Path(f"{work}/{case}.v").write_text(text[:flop.start(1)] + body + text[flop.end(1):])
    Path(f"{work}/{case}.chain").write_text(chain_of[name])
EOF
  cases="$cases eco_se eco_si"
else
  echo "scan_shift_die_fails: DIE_ECO is empty, no ECO netlist to spoil"
fi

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

# The unspoilt ECO netlist must shift, so that the spoilt join alone fails
if [[ -n $eco ]]; then
  make --no-print-directory check-scan-shift-die CHECKS_DIR="$work/eco" DIE_SCAN_NETLIST="$eco_netlist" \
    TOP_SCAN_CHAINS="$chains" > "$work/eco.log" 2>&1 || {
    echo "scan_shift_die_fails: the unspoilt ECO netlist failed"; cat "$work/eco.log"; exit 1; }
  run eco_se DIE_SCAN_NETLIST="$work/eco_se.v" TOP_SCAN_CHAINS="$chains"
  run eco_si DIE_SCAN_NETLIST="$work/eco_si.v" TOP_SCAN_CHAINS="$chains"
fi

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

# A spoilt spare flop fails its own chain, at its full length, and no other
spoilt() {
  local chain line
  chain=$(cat "$work/$1.chain")
  line=$(grep '^CHECK scan_shift_die ' "$work/$1.log" || true)
  [[ $line =~ ^CHECK\ scan_shift_die\ FAIL\ [1-9] ]] &&
    grep -Eq "chain $chain: $(grep -Eo "chain $chain: [0-9]+ flops" "$work/eco.log" | cut -d' ' -f3) flops" <<< "$line" &&
    ! grep -Eq "chain $chain: [0-9]+ flops on [a-z]+, 0 wrong, 0 unknown;" <<< "$line" &&
    test "$(grep -Eo 'chain [0-9]+: [0-9]+ flops on [a-z]+, 0 wrong, 0 unknown;' <<< "$line" | wc -l)" -eq 10 || {
    echo "scan_shift_die_fails: the $1 case failed for another reason"; cat "$work/$1.log"; exit 1; }
}
if [[ -n $eco ]]; then
  spoilt eco_se
  spoilt eco_si
  echo "scan_shift_die_fails: the unspoilt $eco netlist passed, $(grep '^CHECK' "$work/eco.log" |
    sed 's/(chain 0:.*\(chain 8:\)/(... \1/')"
fi

for case in $cases; do
  echo "scan_shift_die_fails: $case rejected, $(grep '^CHECK' "$work/$case.log" | sed 's/(chain 0:.*\(chain 8:\)/(... \1/')"
done
