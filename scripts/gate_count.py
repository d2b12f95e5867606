#!/usr/bin/env python3
# ============================================================================
# gate_count.py : registers behind clock gates in a synthesized netlist
# ============================================================================
"""Count the flip-flops of a flat gate-level netlist and those clocked from
the output of an integrated clock gate, gate by gate.

Usage: gate_count.py NETLIST [NETLIST ...]

The netlist is the synthesis output of one level (one flat module).  Each
ICG instance's GCLK net is followed to the CLK pins of flip-flops; a net
that reaches no flip-flop is reported as an empty gate.  The script fails
on a netlist without flip-flops or with an instance that it cannot read.
"""

import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);",
                      re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
FLOP = re.compile(r"^(S?DFF|ASYNC_DFF|SDF)")


def count(path):
    text = open(path).read()
    flops = {}
    gates = {}
    seen = 0
    for cell, name, body in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        if not cell.endswith(("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL")):
            continue
        seen += 1
        pins = dict(PIN.findall(body))
        if cell.startswith("ICG"):
            if "GCLK" not in pins:
                sys.exit(f"gate_count: {path}: gate {name} without GCLK")
            gates[name] = pins["GCLK"]
        elif FLOP.match(cell):
            if "CLK" not in pins:
                sys.exit(f"gate_count: {path}: flop {name} without CLK")
            flops[name] = pins["CLK"]
    if not flops:
        sys.exit(f"gate_count: {path}: no flip-flops found ({seen} cells read)")
    behind = defaultdict(int)
    for net in flops.values():
        behind[net] += 1
    per_gate = {g: behind.get(net, 0) for g, net in gates.items()}
    gated = sum(per_gate.values())
    print(f"{path}: {len(flops)} flops, {len(gates)} gates, {gated} behind gates "
          f"({100.0 * gated / len(flops):.1f}%)")
    if per_gate:
        small = min(per_gate.values())
        print(f"  smallest gate: {small} flops")
        for g in sorted(per_gate, key=lambda g: (per_gate[g], g)):
            print(f"  {per_gate[g]:6d}  {g}")
    return per_gate


if __name__ == "__main__":
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    for p in sys.argv[1:]:
        count(p)
