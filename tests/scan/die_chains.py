#!/usr/bin/env python3
# ============================================================================
# die_chains.py : scan chain lengths and clocks of the die
# ============================================================================

import re
import sys
from collections import defaultdict
from pathlib import Path

SLICE_OUTPUT = re.compile(r"^\S+/scan_out\[(\d+)\]$")


def fail(reason):
    print(reason, file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Chain lists
# ----------------------------------------------------------------------------

def read_chains(path):
    chains = defaultdict(list)
    if not Path(path).is_file():
        fail(f"missing {path}")
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4 or not fields[0].isdigit() or not fields[2].isdigit():
            fail(f"{path} line {number} unparsed")
        chains[int(fields[0])].append((int(fields[2]), fields[1], fields[3]))

    # Every chain must hold positions 0 to n-1 once each
    for chain, members in chains.items():
        if sorted(position for position, _, _ in members) != list(range(len(members))):
            fail(f"{path} chain {chain} has gaps or repeated positions")
    if sorted(chains) != list(range(len(chains))):
        fail(f"{path} chains are not numbered from 0 without gaps")
    return chains


slice_chains = read_chains(sys.argv[1])
top_chains = read_chains(sys.argv[2])

# ----------------------------------------------------------------------------
# Lengths through the slices
# ----------------------------------------------------------------------------

# A slice entry stands for that slice chain's flops.  Every other entry is
# one flop of the top.
arguments = [f"+chains={len(top_chains)}"]
for chain, members in sorted(top_chains.items()):
    length = 0
    for _, _, name in members:
        slice_output = SLICE_OUTPUT.match(name)
        if not slice_output:
            length += 1
            continue
        bit = int(slice_output.group(1))
        if bit not in slice_chains:
            fail(f"chain {chain} enters slice chain {bit}, which the slice list lacks")
        length += len(slice_chains[bit])

    clocks = {clock for _, clock, _ in members}
    if len(clocks) != 1:
        fail(f"chain {chain} mixes the clocks {' '.join(sorted(clocks))}")
    arguments += [f"+length{chain}={length}", f"+clock{chain}={clocks.pop()}"]

print(" ".join(arguments))
