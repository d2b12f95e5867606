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


def expand(path, references, procs_file, used, depth=0):
    if depth > 4:
        fail(f"{path}: included too deeply")
    out = []
    for number, line in enumerate(body(path) if depth else path.read_text().splitlines(), 1):
        local = SOURCE_LOCAL.match(line)
        if local:
            included = path.parent / local.group(1)
            if not included.is_file():
                fail(f"{path}:{number}: {included} is missing")
            out.extend(expand(included, references, procs_file, used, depth + 1))
            continue
        if line.strip() == f"source {procs_file}":
            continue
        if SOURCE_ANY.search(code_of(line)) and not line.lstrip().startswith("#"):
            fail(f"{path}:{number}: sources a file that is neither local nor the clock-arrival procedures")

        def resolve(match):
            clock = match.group(1)
            if clock not in references:
                fail(f"{path}:{number}: no reference pin for clock {clock}")
            used.add(clock)
            return f"[list -clock {clock} -reference_pin [get_pins {{{references[clock]}}}]]"

        resolved = AT_MEAN.sub(resolve, line)
        if resolved != line and not any(REFERENCE_NOTE in text for text in out):
            out.append(f"# {REFERENCE_NOTE}")
        out.append(resolved)
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True, type=Path)
    parser.add_argument("--references", required=True, type=Path)
    parser.add_argument("--procs", required=True, help="path of the clock-arrival procedures as the SDC sources it")
    parser.add_argument("--append", type=Path, action="append", default=[])
    parser.add_argument("--title", required=True)
    parser.add_argument("-o", "--output", required=True, type=Path)
    args = parser.parse_args()

    references = {}
    for line in args.references.read_text().splitlines():
        if not line.strip():
            continue
        match = re.fullmatch(r"(\S+) \{(.+)\}|(\S+) (\S+)", line.strip())
        if not match:
            fail(f"{args.references}: unparsed line: {line}")
        clock, pattern = (match.group(1), match.group(2)) if match.group(1) else (match.group(3), match.group(4))
        references[clock] = pattern

    used = set()
    lines = expand(args.sdc, references, args.procs, used)
    for extra in args.append:
        lines.append("")
        lines.extend(body(extra))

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
