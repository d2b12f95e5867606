#!/usr/bin/env bash
# ============================================================================
# spares_fails.sh : spare-cell check rejects lost spares and stray joins
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${BUILD:-build}
work=$build/checks/tests/spares
rm -rf "$work" && mkdir -p "$work"
slice=$build/dbf_slice
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}

# ----------------------------------------------------------------------------
# Good inputs
# ----------------------------------------------------------------------------

# The slice's final views where the build has them. CI builds the slice only
# through detailed placement, so there the placed DEF, the stitched netlist
# and a GDS that the flow's own writer makes from the placed DEF stand in:
# the spares are placed, tied and stitched there already, and their clocks
# sit on clk before the tree is built.
if [[ -f $slice/6_final.v && -f $slice/6_final.def && -f $slice/6_final.gds ]]; then
  stage=final
  cp "$slice/6_final.v" "$work/good.v"
  cp "$slice/6_final.def" "$work/good.def"
  cp "$slice/6_final.gds" "$work/good.gds"
else
  stage=placed
  for file in "$slice/3_2_stitch.v" "$slice/3_3_place.def" "$build/macro_views/fakeregfile_128x64.lef"; do
    test -f "$file" || { echo "spares_fails: missing $file"; exit 1; }
  done
  cp "$slice/3_2_stitch.v" "$work/good.v"
  cp "$slice/3_3_place.def" "$work/good.def"
  here=$(cd "$work" && pwd)
  LEVEL=dbf_slice PLATFORM_DIR=$platform DEF_FILE=$here/good.def GDS_FILE=$here/good.gds \
    MACRO_LEFS="$(printf "$platform/lef/%s.lef " fakeram_256x64 fakeram_256x128 fakeram7_128x64) \
$(cd "$build/macro_views" && pwd)/fakeregfile_128x64.lef" \
    QT_QPA_PLATFORM=offscreen ${KLAYOUT:-klayout} -zz -r flow/gds.py > "$work/gds.log" 2>&1 || {
    echo "spares_fails: no GDS from the placed DEF"; cat "$work/gds.log"; exit 1; }
fi
for file in "$slice/3_1_spares.boxes" "$slice/3_2_scan_chains.txt"; do
  test -f "$file" || { echo "spares_fails: missing $file"; exit 1; }
done

# check NAME NETLIST DEF GDS: the slice check on these views into NAME.log
check() {
  make --no-print-directory check-spares SPARE_LEVELS=slice SLICE_FINAL_NETLIST="$2" SLICE_FINAL_DEF="$3" \
    SLICE_FINAL_GDS="$4" SLICE_SPARE_BOXES="$slice/3_1_spares.boxes" SCAN_CHAINS="$slice/3_2_scan_chains.txt" \
    > "$work/$1.log" 2>&1
}

check good "$work/good.v" "$work/good.def" "$work/good.gds" || {
  echo "spares_fails: the unchanged $stage views failed"; cat "$work/good.log"; exit 1; }

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# removed: the second NAND spare of the plan's first cluster, gone from the
# netlist and from the DEF's components and nets.
# joined: the first input of the first mux spare of the same cluster moved
# from its tie net onto a net that a functional gate drives, in both views.
python3 - "$work" flow/settings/dbf_slice.spares <<'EOF'
import re
import sys
from pathlib import Path

work, plan = sys.argv[1:]
verilog = Path(f"{work}/good.v").read_text()
layout = Path(f"{work}/good.def").read_text()
clusters = [line.split()[1] for line in Path(plan).read_text().splitlines() if line.startswith("cluster ")]
cluster = clusters[0]


def statement(name):
    match = re.search(rf"^ *\w+ {name} \(.*?\);\n", verilog, re.M | re.S)
    if not match:
        sys.exit(f"spares_fails: no {name} in the netlist")
    return match


def component(name):
    match = re.search(rf"^ *- {name} \w+ .*?;\n", layout, re.M)
    if not match:
        sys.exit(f"spares_fails: no {name} in the DEF")
    return match


def without_pin(text, name, pin):
    """The DEF with the pin ( NAME PIN ) taken out of its net."""
    result, count = re.subn(rf" \( {name} {pin} \)", "", text)
    if count != 1:
        sys.exit(f"spares_fails: {name} {pin} is on {count} DEF nets")
    return result


# A spare taken out
removed = f"spare_{cluster}_nand_1"
match = statement(removed)
pins = re.findall(r"\.(\w+)\(", match.group(0))
netlist = verilog[:match.start()] + verilog[match.end():]
found = component(removed)
text = layout[:found.start()] + layout[found.end():]
count = int(re.search(r"^COMPONENTS (\d+) ;", text, re.M).group(1))
text = re.sub(r"^COMPONENTS \d+ ;", f"COMPONENTS {count - 1} ;", text, count=1, flags=re.M)
for pin in pins:
    text = without_pin(text, removed, pin)
Path(f"{work}/removed.v").write_text(netlist)
Path(f"{work}/removed.def").write_text(text)
Path(f"{work}/removed.expect").write_text(f"{removed} not in the netlist; dbf_slice: {removed} not in the DEF")

# A spare input joined to a functional net
joined = f"spare_{cluster}_mux_0"
match = statement(joined)
pin, tie = re.search(r"\.(\w+)\((\w+)\)", match.group(0)).groups()
if tie != f"spare_{cluster}_tielo":
    sys.exit(f"spares_fails: {joined}/{pin} is on {tie}, not on the cluster's low tie")
functional = None
for gate in re.finditer(r"^ *(?:NAND2|NOR2|AND2|OR2)\w* (\\?\S+) \((.*?)\);", verilog, re.M | re.S):
    output = re.search(r"\.Y\((\w+)\)", gate.group(2))
    if not gate.group(1).startswith("spare_") and output and re.fullmatch(r"_\d+_", output.group(1)):
        functional = output.group(1)
        break
if functional is None:
    sys.exit("spares_fails: no functional gate output in the netlist")
body = match.group(0).replace(f".{pin}({tie})", f".{pin}({functional})", 1)
Path(f"{work}/joined.v").write_text(verilog[:match.start()] + body + verilog[match.end():])
text = without_pin(layout, joined, pin)
text, count = re.subn(rf"^( *- {functional}\b)", rf"\1 ( {joined} {pin} )", text, count=1, flags=re.M)
if count != 1:
    sys.exit(f"spares_fails: no DEF net {functional}")
Path(f"{work}/joined.def").write_text(text)
Path(f"{work}/joined.expect").write_text(f"{joined}/{pin} on {functional}, not {tie}")
EOF

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

for case in removed joined; do
  if check "$case" "$work/$case.v" "$work/$case.def" "$work/good.gds"; then
    echo "spares_fails: the $case case passed"; cat "$work/$case.log"; exit 1
  fi
  # The expected reason must come first in the result line
  line=$(grep '^CHECK spares ' "$work/$case.log" || true)
  pattern='^CHECK spares FAIL [0-9]+ 0 \(dbf_slice: (.*)'
  [[ $line =~ $pattern && ${BASH_REMATCH[1]} == "$(cat "$work/$case.expect")"* ]] || {
    echo "spares_fails: the $case case failed for another reason (expected: $(cat "$work/$case.expect"))"
    cat "$work/$case.log"; exit 1; }
done

if check missing "$work/good.v" "$work/good.def" "$work/none.gds"; then
  echo "spares_fails: a missing GDS passed"; exit 1
fi
grep -qF "CHECK spares FAIL - 0 (dbf_slice: missing $work/none.gds)" "$work/missing.log" || {
  echo "spares_fails: the missing GDS failed for another reason"; cat "$work/missing.log"; exit 1; }

# ----------------------------------------------------------------------------
# ECO die
# ----------------------------------------------------------------------------

# The top's final views of the ECO with its change list, and a copy in which
# the first join of a used spare gate's input was never made: the pin stays
# on the tie net that the plan gives it, in the netlist and the DEF.
eco=${DIE_ECO-eco1}
cases="removed joined missing"
if [[ -n $eco ]]; then
  eco_dir=${ECO_TOP_DIR:-$build/$eco/layout/aurochs_dbf}
  for file in "$eco_dir/6_final.v" "$eco_dir/6_final.def" "$eco_dir/6_final.gds"; do
    test -f "$file" || { echo "spares_fails: missing $file"; exit 1; }
  done
  python3 - "$eco_dir" "eco/$eco/$eco.changes" flow/settings/aurochs_dbf.spares "$work" <<'EOF'
import re
import sys
from pathlib import Path

folder, changes, plan, work = sys.argv[1:]
verilog = Path(f"{folder}/6_final.v").read_text()
layout = Path(f"{folder}/6_final.def").read_text()
ties = {}
for line in Path(plan).read_text().splitlines():
    words = line.split()
    if len(words) == 5 and words[0] == "cell":
        ties[words[1]] = words[4]

found = None
for number, line in enumerate(Path(changes).read_text().splitlines(), 1):
    words = line.split("#", 1)[0].split()
    if len(words) == 4 and words[0] == "join":
        match = re.fullmatch(r"spare_(\w+)_([a-z]+)_\d+", words[1])
        if match and match.group(2) in ties and match.group(2) != "flop" and not words[2].startswith("Y"):
            found = words[1], words[2], words[3], f"spare_{match.group(1)}_{ties[match.group(2)]}", number
            break
if found is None:
    sys.exit(f"spares_fails: {changes} joins no input of a spare gate")
name, pin, net, tie, number = found

cell = re.search(rf"^ *\w+ {name} \((.*?)\);", verilog, re.M | re.S)
if not cell or f".{pin}({net})" not in cell.group(1):
    sys.exit(f"spares_fails: {name}/{pin} is not on {net} in the ECO netlist")
body = cell.group(1).replace(f".{pin}({net})", f".{pin}({tie})")
Path(f"{work}/eco_unjoined.v").write_text(verilog[:cell.start(1)] + body + verilog[cell.end(1):])

text, count = re.subn(rf"^( *- {re.escape(net)} .*?) \( {name} {pin} \)", r"\1", layout, count=1, flags=re.M)
text, added = re.subn(rf"^( *- {re.escape(tie)}\b)", rf"\1 ( {name} {pin} )", text, count=1, flags=re.M)
if count != 1 or added != 1:
    sys.exit(f"spares_fails: no DEF net {net} with {name} {pin}, or no DEF net {tie}")
Path(f"{work}/eco_unjoined.def").write_text(text)
Path(f"{work}/eco_unjoined.expect").write_text(f"{name}/{pin} on {tie}, not {net} ({Path(changes).name} line {number})")
EOF

  eco_check() {
    make --no-print-directory check-spares SPARE_LEVELS=top TOP_FINAL_NETLIST="$2" TOP_FINAL_DEF="$3" \
      TOP_FINAL_GDS="$eco_dir/6_final.gds" TOP_CHANGES="eco/$eco/$eco.changes" > "$work/$1.log" 2>&1
  }
  eco_check eco "$eco_dir/6_final.v" "$eco_dir/6_final.def" || {
    echo "spares_fails: the $eco views with their change list failed"; cat "$work/eco.log"; exit 1; }
  if eco_check eco_unjoined "$work/eco_unjoined.v" "$work/eco_unjoined.def"; then
    echo "spares_fails: the eco_unjoined case passed"; cat "$work/eco_unjoined.log"; exit 1
  fi
  line=$(grep '^CHECK spares ' "$work/eco_unjoined.log" || true)
  [[ $line == "CHECK spares FAIL 1 0 (aurochs_dbf: $(cat "$work/eco_unjoined.expect"))" ]] || {
    echo "spares_fails: the eco_unjoined case failed for another reason (expected: $(cat "$work/eco_unjoined.expect"))"
    cat "$work/eco_unjoined.log"; exit 1; }
  cases="$cases eco_unjoined"
else
  echo "spares_fails: DIE_ECO is empty, no ECO views to spoil"
fi

echo "spares_fails: the unchanged $stage views passed, $(grep '^CHECK' "$work/good.log")"
if [[ -n $eco ]]; then
  echo "spares_fails: the $eco views passed, $(grep '^CHECK' "$work/eco.log")"
fi
for case in $cases; do
  echo "spares_fails: $case rejected, $(grep '^CHECK' "$work/$case.log")"
done
