#!/usr/bin/env bash
# ============================================================================
# handoff_sdc_fails.sh : hand-off SDCs that need another file are refused
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${WORK:-$root/build/checks/tests/handoff_sdc}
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

# A die reference inside a slice needs the corner variable, and every port
# delay counted from it must name -max or -min
cat > "$work/latencies.txt" <<'EOF'
clk clkbuf_leaf_1_clk/A
clk register {u_slice3/u_mac.bank_word[1][26]$_DFFE_PP_/CLK}
clk ss 176.227 209.032
clk ff 107.275 125.389
hclk {u_crossing.req_addr[13]$_DFFE_PP_/CLK}
EOF
die() {
  python3 scripts/handoff/standalone_sdc.py --sdc "$1" --procs /opt/signoff/sdc.tcl \
    --references "$work/latencies.txt" --title "die, functional mode" "${@:3}" -o "$2"
}
die constraints/aurochs_dbf.func.sdc "$work/good/aurochs_dbf.func.sdc" --corner-variable aurochs_dbf_corner > "$work/die.log" 2>&1 || {
  echo "handoff_sdc_fails: a die SDC with latencies was refused"; cat "$work/die.log"; exit 1; }
if die constraints/aurochs_dbf.func.sdc "$work/corner.sdc" > "$work/corner.log" 2>&1; then
  echo "handoff_sdc_fails: latencies without a corner variable were written"; exit 1
fi
grep -q "so --corner-variable is needed" "$work/corner.log" || {
  echo "handoff_sdc_fails: the missing corner variable failed for another reason"; cat "$work/corner.log"; exit 1; }
sed 's|^set_input_delay  {\*}\$clk_outside -max 400 \$cin_inputs$|set_input_delay  {*}$clk_outside 400 $cin_inputs|' \
  constraints/aurochs_dbf.common.sdc > "$work/sdc/aurochs_dbf.common.sdc"
cp constraints/aurochs_dbf.func.sdc "$work/sdc/"
grep -q '^set_input_delay  {\*}\$clk_outside 400 ' "$work/sdc/aurochs_dbf.common.sdc" || {
  echo "handoff_sdc_fails: the carrier input delay line was not found"; exit 1; }
if die "$work/sdc/aurochs_dbf.func.sdc" "$work/side.sdc" --corner-variable aurochs_dbf_corner > "$work/side.log" 2>&1; then
  echo "handoff_sdc_fails: a port delay without -max or -min took the latency"; exit 1
fi
grep -q "can't add the clock latency" "$work/side.log" || {
  echo "handoff_sdc_fails: the delay without a side failed for another reason"; cat "$work/side.log"; exit 1; }

echo "handoff_sdc_fails: rejected, $(cat "$work/bad.log")"
echo "handoff_sdc_fails: rejected, $(cat "$work/unknown.log")"
echo "handoff_sdc_fails: rejected, $(cat "$work/clock.log")"
echo "handoff_sdc_fails: rejected, $(cat "$work/corner.log")"
echo "handoff_sdc_fails: rejected, $(cat "$work/side.log")"
