#!/usr/bin/env python3
# ============================================================================
# port_budget.py : slice port budgets from its constraints
# ============================================================================

import argparse
import fnmatch
import re
import sys


def stop(message):
    sys.exit(f"port_budget: {message}")


def search(pattern, text, what, source, flags=re.M):
    match = re.search(pattern, text, flags)
    if not match:
        stop(f"no {what} in {source}")
    return match


# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

def read_constraints(mode_sdc, common_sdc):
    mode = open(mode_sdc).read()
    common = open(common_sdc).read()

    clock = search(r"^create_clock -name (\w+) -period (\S+) \[get_ports (\w+)\]", mode, "clock", mode_sdc)
    static = re.findall(r"^set_case_analysis \S+ \[get_ports (\w+)\]", mode, re.M)
    numbers = dict(re.findall(r"^set (\w+)\s+([0-9.]+)\s*$", common, re.M))

    groups = {}
    for direction, name in (("input", "slice_inputs"), ("output", "slice_outputs")):
        patterns = search(rf"^set {name}\s+\[get_ports \{{([^}}]*)\}}\]", common, name, common_sdc).group(1)
        command = "set_input_delay" if direction == "input" else "set_output_delay"
        delays = {}
        for side in ("max", "min"):
            value = search(rf"^{command}\s.*-{side}\s+(\S+)\s+\${name}\s*$", common,
                           f"{command} -{side} on ${name}", common_sdc).group(1)
            if value.startswith("$"):
                if value[1:] not in numbers:
                    stop(f"{value} is not set to a number in {common_sdc}")
                value = numbers[value[1:]]
            delays[side] = float(value)
        groups[direction] = {"patterns": patterns.split(), "delays": delays}

    return {
        "clock": clock.group(1),
        "period": float(clock.group(2)),
        "clock_port": clock.group(3),
        "static": static,
        "groups": groups,
    }


# ----------------------------------------------------------------------------
# Shares of the specification
# ----------------------------------------------------------------------------

SHARES = {
    "inside": "inside the slice",
    "top": "at the top",
    "kept": "kept between levels",
    "total": "total",
}


def read_shares(specification):
    text = open(specification).read()
    section = search(r"^12\.1 Slice Port Budgets\n-+\n(.*?)^12\.2 ", text, "section 12.1",
                     specification, re.M | re.S).group(1)
    shares = {}
    for key, label in SHARES.items():
        row = search(rf"^{label}\s+([0-9.]+) ps", section, f"row '{label}' in section 12.1", specification)
        shares[key] = float(row.group(1))
    return shares


# ----------------------------------------------------------------------------
# Ports of the abstract
# ----------------------------------------------------------------------------

def read_ports(lef):
    ports = {}
    for name, body in re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", open(lef).read(), re.M | re.S):
        use = re.search(r"USE (\w+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"DIRECTION (\w+)", body)
        if not direction:
            stop(f"pin {name} of {lef} has no direction")
        base = name.split("[")[0]
        entry = ports.setdefault(base, {"direction": direction.group(1).lower(), "bits": 0})
        entry["bits"] += 1
    if not ports:
        stop(f"no pins in {lef}")
    return ports


# ----------------------------------------------------------------------------
# Budget file
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="slice port budgets")
    parser.add_argument("--mode-sdc", required=True)
    parser.add_argument("--common-sdc", required=True)
    parser.add_argument("--specification", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    constraints = read_constraints(args.mode_sdc, args.common_sdc)
    shares = read_shares(args.specification)
    ports = read_ports(args.lef)
    period = constraints["period"]

    # The specification's shares must be the ones the constraints apply.
    if shares["total"] != period:
        stop(f"the shares add up to {shares['total']:g} ps, the clock period is {period:g} ps")
    for direction, group in constraints["groups"].items():
        outside = group["delays"]["max"]
        if period - outside != shares["inside"]:
            stop(f"{direction} delay {outside:g} ps leaves {period - outside:g} ps inside the slice, "
                 f"the specification {shares['inside']:g} ps")
        if shares["top"] + shares["kept"] != outside:
            stop(f"top and kept shares add up to {shares['top'] + shares['kept']:g} ps, "
                 f"the {direction} delay is {outside:g} ps")

    rows = []
    unbudgeted = []
    for name, port in sorted(ports.items()):
        group = constraints["groups"].get(port["direction"])
        if group and any(fnmatch.fnmatchcase(name, pattern) for pattern in group["patterns"]):
            rows.append((name, port["bits"], port["direction"], group["delays"]))
        elif name == constraints["clock_port"]:
            unbudgeted.append(f"{name} (clock)")
        elif name in constraints["static"]:
            unbudgeted.append(f"{name} (held by case analysis)")
        else:
            stop(f"{port['direction']} {name} of {args.lef} has no budget in {args.common_sdc}")

    columns = "{:<14} {:>5}  {:<9} {:<5} {:>6} {:>5} {:>5} {:>8} {:>8}"
    lines = [
        f"# dbf_slice port budgets in ps, clock {constraints['clock']} at {period:g} ps",
        f"# from {args.mode_sdc}, {args.common_sdc} and the design specification, section 12.1",
        "# inside: the slice's share, top: the top's share, kept: uncertainty, setup and skew",
        "# between the levels, sdc_max and sdc_min: the port delay in the slice's constraints",
        columns.format("port", "bits", "direction", "clock", "inside", "top", "kept", "sdc_max", "sdc_min"),
    ]
    for name, bits, direction, delays in rows:
        lines.append(columns.format(name, bits, direction, constraints["clock"], f"{shares['inside']:g}",
                                    f"{shares['top']:g}", f"{shares['kept']:g}", f"{delays['max']:g}",
                                    f"{delays['min']:g}"))
    lines.append("# not budgeted: " + ", ".join(unbudgeted))

    with open(args.output, "w") as output:
        output.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
