#!/usr/bin/env python3
# ============================================================================
# standalone_sdc.py : hand-off SDC with resolved clock references
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

SOURCE_LOCAL = re.compile(r"^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*$")
SOURCE_ANY = re.compile(r"(^|[\[;{\s])source\s")
AT_MEAN = re.compile(r"\[at_mean_arrival\s+(\S+?)\]")
SET_AT_MEAN = re.compile(r"^set\s+(\w+)\s+\[at_mean_arrival\s+(\S+?)\]\s*$")
PORT_DELAY = re.compile(r"^(\s*set_(input|output)_delay\s+\{\*\}\$(\w+)\s+-(max|min)\s+)(\S+)(\s.*)$")
REFERENCE_NOTE = "Reference: the register nearest the mean clock arrival of the signed-off layout"
ARRIVAL_PROCS = re.compile(r"\b(at_mean_arrival|mean_clock_arrival)\b")


def fail(message):
    print(f"standalone_sdc: {message}", file=sys.stderr)
    sys.exit(1)


def code_of(line):
    return line.split("#", 1)[0] if line.lstrip().startswith("#") else line


def body(path):
    # The banner of an included file is dropped, its sections kept.
    lines = path.read_text().splitlines()
    start = 0
    while start < len(lines) and lines[start].startswith("#"):
        start += 1
    return lines[start:]


def latency_lines(clock, variable, state):
    """The reference of a clock whose register lies inside a partition."""
    corners = state["latencies"][clock]
    table = " ".join(f"{corner} {{{early} {late}}}" for corner, (early, late) in corners.items())
    return [
        f"# {clock}: that register ({state['registers'][clock]}) lies inside a partition,",
        f"# so the delays count from {state['references'][clock]}, the top-level pin that leads to it,",
        "# plus the rest of its clock path, early and late, at the corner (ps).",
        f"lassign [dict get {{{table}}} ${{::{state['corner_variable']}}}] {clock}_early {clock}_late",
        f"set {variable} [list -clock {clock} -reference_pin [get_pins {{{state['references'][clock]}}}]]",
        "# A session that holds the register itself (flat, with the partitions'",
        "# netlists) counts from it, so that a path launched in its partition gets",
        "# the same clock reconvergence credit as in the flat procedure.",
        f"if {{[llength [get_pins -quiet {{{state['registers'][clock]}}}]]}} {{",
        f"  set {variable} [list -clock {clock} -reference_pin [get_pins {{{state['registers'][clock]}}}]]",
        f"  lassign {{0 0}} {clock}_early {clock}_late",
        "}",
    ]


def shift_delay(line, path, number, state):
    """A port delay counted from a lead pin takes the rest of the clock path."""
    used = [variable for variable in state["shifted"] if re.search(rf"\${variable}\b", line)]
    if not used:
        return line
    match = PORT_DELAY.match(line)
    if not match or match.group(3) not in state["shifted"]:
        fail(f"{path}:{number}: can't add the clock latency to this use of ${used[0]}")
    head, kind, variable, side, value, tail = match.groups()
    clock = state["shifted"][variable]
    # Inputs launch late for setup and early for hold, outputs capture early
    # for setup and late for hold.
    term = {("input", "max"): f"+ ${clock}_late", ("input", "min"): f"+ ${clock}_early",
            ("output", "max"): f"- ${clock}_early", ("output", "min"): f"- ${clock}_late"}[kind, side]
    return f"{head}[expr {{{value} {term}}}]{tail}"


def expand(path, state, depth=0):
    if depth > 4:
        fail(f"{path}: included too deeply")
    out = []
    references = state["references"]
    for number, line in enumerate(body(path) if depth else path.read_text().splitlines(), 1):
        local = SOURCE_LOCAL.match(line)
        if local:
            included = path.parent / local.group(1)
            if not included.is_file():
                fail(f"{path}:{number}: {included} is missing")
            out.extend(expand(included, state, depth + 1))
            continue
        if line.strip() == f"source {state['procs_file']}":
            continue
        if SOURCE_ANY.search(code_of(line)) and not line.lstrip().startswith("#"):
            fail(f"{path}:{number}: sources a file that is neither local nor the clock-arrival procedures")
        if line.lstrip().startswith("#"):
            out.append(line)
            continue

        def resolve(match):
            clock = match.group(1)
            if clock not in references:
                fail(f"{path}:{number}: no reference pin for clock {clock}")
            if clock in state["latencies"]:
                fail(f"{path}:{number}: the reference of {clock} lies inside a partition, "
                     f"so only 'set NAME [at_mean_arrival {clock}]' can take it")
            state["used"].add(clock)
            return f"[list -clock {clock} -reference_pin [get_pins {{{references[clock]}}}]]"

        setting = SET_AT_MEAN.match(line)
        if setting and setting.group(2) in state["latencies"]:
            variable, clock = setting.groups()
            state["used"].add(clock)
            state["shifted"][variable] = clock
            resolved = latency_lines(clock, variable, state)
        else:
            resolved = [shift_delay(AT_MEAN.sub(resolve, line), path, number, state)]
        if resolved != [line] and not any(REFERENCE_NOTE in text for text in out):
            out.append(f"# {REFERENCE_NOTE}")
        out.extend(resolved)
    return out


def read_references(path):
    """Reference pins, the registers that they stand for, and latencies by corner."""
    references, registers, latencies = {}, {}, {}
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line:
            continue
        latency = re.fullmatch(r"(\S+) (ss|tt|ff) (-?[0-9]+\.[0-9]+) (-?[0-9]+\.[0-9]+)", line)
        register = re.fullmatch(r"(\S+) register (?:\{(.+)\}|(\S+))", line)
        pin = re.fullmatch(r"(\S+) (?:\{(.+)\}|(\S+))", line)
        if latency:
            latencies.setdefault(latency.group(1), {})[latency.group(2)] = latency.group(3, 4)
        elif register:
            registers[register.group(1)] = register.group(2) or register.group(3)
        elif pin:
            references[pin.group(1)] = pin.group(2) or pin.group(3)
        else:
            fail(f"{path}: unparsed line: {line}")
    for clock in set(latencies) | set(registers):
        if clock not in references or clock not in registers or clock not in latencies:
            fail(f"{path}: {clock} needs a reference pin, its register and latencies together")
    corners = {tuple(by_corner) for by_corner in latencies.values()}
    if len(corners) > 1:
        fail(f"{path}: the clocks have latencies at different corners")
    return references, registers, latencies


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True, type=Path)
    parser.add_argument("--references", required=True, type=Path)
    parser.add_argument("--procs", required=True, help="path of the clock-arrival procedures as the SDC sources it")
    parser.add_argument("--append", type=Path, action="append", default=[])
    parser.add_argument("--title", required=True)
    parser.add_argument("--corner-variable", help="Tcl variable that names the corner, for references with latencies")
    parser.add_argument("-o", "--output", required=True, type=Path)
    args = parser.parse_args()

    references, registers, latencies = read_references(args.references)
    if latencies and not args.corner_variable:
        fail(f"{args.references} gives latencies by corner, so --corner-variable is needed")
    state = {"references": references, "registers": registers, "latencies": latencies,
             "corner_variable": args.corner_variable, "procs_file": args.procs,
             "used": set(), "shifted": {}}

    lines = expand(args.sdc, state)
    for extra in args.append:
        lines.append("")
        lines.extend(body(extra))
    used = state["used"]
    missing = set(latencies) - set(state["shifted"].values())
    if missing:
        fail(f"{args.sdc} never sets a reference of {', '.join(sorted(missing))}")

    name = args.output.name
    header = [
        "# " + "=" * 76,
        f"# {name} : {args.title}",
        "# " + "=" * 76,
        "",
        "# Written by scripts/handoff/standalone_sdc.py, not by hand, from",
        f"# {args.sdc} and the files that it sources, with the clock",
        "# reference pins of the signed-off layout. It sources no other file. The",
        "# clock tree is built, so the clocks propagate.",
    ]
    if latencies:
        corners = list(next(iter(latencies.values())))
        variable = args.corner_variable
        header += [
            "",
            f"# The port delays of {', '.join(sorted(latencies))} depend on the corner. Set {variable} to",
            f"# {', '.join(corners[:-1])} or {corners[-1]} before this file is read.",
            f"if {{![info exists ::{variable}] || ${{::{variable}}} ni {{{' '.join(corners)}}}}} {{",
            f'  error "{name}: set {variable} to {", ".join(corners[:-1])} or {corners[-1]} first"',
            "}",
        ]
    lines = header + lines[next(i for i, l in enumerate(lines) if not l.startswith("#")):]
    lines += ["", "set_propagated_clock [all_clocks]"]

    # Nothing that needs another file may remain
    for number, line in enumerate(lines, 1):
        code = "" if line.lstrip().startswith("#") else line
        if SOURCE_ANY.search(code) or ARRIVAL_PROCS.search(code):
            fail(f"{name}:{number}: still needs another file: {line.strip()}")
    unused = set(references) - used
    if not used:
        fail(f"{args.sdc} uses none of the reference pins")
    args.output.write_text("\n".join(lines) + "\n")
    print(f"standalone_sdc: {args.output} ({', '.join(f'{c} at {references[c]}' for c in sorted(used))})"
          + (f", {', '.join(sorted(unused))} unused" if unused else ""))


if __name__ == "__main__":
    main()
