#!/usr/bin/env python3
# ============================================================================
# spare_report.py : spare cells of each final database, by cluster
# ============================================================================
#
# Reads the views that scripts/checks/spares.py checks, with the same
# arguments (--level NAME --plan ... per level), and writes a reST report:
# per level, each cluster's clock, box, tie nets and mix as the final
# database holds them, the totals, and their share of the level's placed
# cells. Where a level has a change list (--changes), the spares that it
# uses are listed with their function and pins, and the rest as free. A
# report, not a check: make check-spares judges the spares.

import re
import sys
import textwrap
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent / "checks"))

from checklib import CannotRun  # noqa: E402
from spares import CLOCK_PASS, Level, parse_levels  # noqa: E402

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SCRIPT = "scripts/spare_report.py"


def table(header, rows):
    """A reST simple table; the last row is set off as a total when total is True."""
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule, line(header), rule, *[line(row) for row in rows], rule]


def paragraph(text):
    """Lines of a paragraph within 78 columns, no inline literal broken."""
    text = re.sub(r"``.*?``", lambda match: match.group(0).replace(" ", "\0"), text)
    wrapped = textwrap.fill(text, 78, break_long_words=False, break_on_hyphens=False)
    return wrapped.replace("\0", " ").splitlines() + [""]


def number(value):
    return f"{value:,}"


def shown(level, view):
    """A view's path from the level's folder of the build on, so that the
    report reads the same from any build folder."""
    parts = Path(level.files[view]).parts
    eco = Path(level.files["changes"]).stem if "changes" in level.files else None
    for start in (eco, level.name):
        if start in parts:
            return "/".join(parts[parts.index(start):])
    return level.files[view]


def level_section(level):
    units = level.layout.units
    masters = level.masters
    plan = level.plan
    connections = level.connections

    def area(master_name):
        master = masters[master_name]
        return master.width * master.height

    # Cells as the final DEF holds them
    spares = {}
    for component in level.layout.components:
        match = re.fullmatch(r"spare_(\w+)_([a-z]+)_(\d+)", component.name)
        if match:
            spares[component.name] = (match.group(1), match.group(2), component)
    placed = [component for component in level.layout.components
              if component.status in ("PLACED", "FIXED") and component.master in masters
              and masters[component.master].kind.startswith("CORE") and not PHYSICAL.match(component.master)]
    placed_area = sum(area(component.master) for component in placed)

    clusters = [cluster for cluster, _, _ in plan.clusters]
    count = Counter()
    cell_area = Counter()
    masters_found = {}
    for cluster, kind, component in spares.values():
        count[cluster, kind] += 1
        cell_area[cluster] += area(component.master)
        masters_found.setdefault(kind, set()).add(component.master)

    lines = []
    title = f"{level.name}"
    lines += [title, "-" * len(title), ""]
    total = len(spares)
    total_area = sum(cell_area.values())
    spare_placed = sum(1 for _, _, component in spares.values() if component.status in ("PLACED", "FIXED"))
    lines += paragraph(f"{number(total)} spare cells in {len(clusters)} clusters, {total_area:.2f} um² of cell "
                       f"area. They are {100 * spare_placed / len(placed):.2f}% of the level's "
                       f"{number(len(placed))} placed logic cells of its own (standard cells less taps, fillers and "
                       f"decaps, the spares included; blocks and macros not counted) and {100 * total_area / placed_area:.2f}% of their "
                       f"{placed_area:,.2f} um².")

    # Clusters: clock, box, ties
    rows = []
    for cluster, clock, patterns in plan.clusters:
        clocks = Counter()
        for name, (found_cluster, kind, _) in spares.items():
            if found_cluster != cluster or kind != "flop" or name not in connections.instances:
                continue
            net = connections.net_of(connections.instances[name], "CLK")
            try:
                source, stages, _ = connections.trace_back(net, CLOCK_PASS) if net else (None, 0, 0)
                clocks[source[1] if source and source[0] == "port" else "untraced"] += 1
            except ValueError:
                clocks["untraced"] += 1
        clock_text = ", ".join(sorted(clocks)) or "no flops"
        ties = []
        for kind, *_ in plan.mix:
            if not kind.startswith("tie"):
                continue
            name = f"spare_{cluster}_{kind}_0"
            instance = connections.instances.get(name)
            outputs = [pin for pin, direction in masters[instance.master].pins.items()
                       if direction == "OUTPUT"] if instance and instance.master in masters else []
            net = connections.net_of(instance, outputs[0]) if outputs else None
            ties.append(f"``{net}``" if net else f"{kind}: none")
        box = level.boxes.get(cluster)
        box_text = "{:.3f} {:.3f} {:.3f} {:.3f}".format(*box[2]) if box else "none"
        registers = str(box[1]) if box else "-"
        rows.append([cluster, clock_text, box_text, ", ".join(ties), registers,
                     sum(count[cluster, kind] for kind, *_ in plan.mix), f"{cell_area[cluster]:.2f}"])
    lines += table(["Cluster", "Flop clock", "Box x0 y0 x1 y1 (um)", "Tie nets", "Registers served", "Cells",
                    "Area um²"], rows)
    lines.append("")

    # Mix by kind and cluster
    rows = []
    for kind, master_name, planned, tie in plan.mix:
        found = sorted(masters_found.get(kind, set()))
        master_text = ", ".join(found) if found else f"{master_name} (none found)"
        counts = [count[cluster, kind] for cluster in clusters]
        kind_area = sum(area(component.master) for _, found_kind, component in spares.values() if found_kind == kind)
        rows.append([kind, master_text, "-" if tie == "-" else tie, *counts, sum(counts), f"{kind_area:.2f}"])
    rows.append(["all", "", "", *[sum(count[cluster, kind] for kind, *_ in plan.mix) for cluster in clusters],
                 total, f"{total_area:.2f}"])
    lines += table(["Kind", "Master", "Inputs on", *clusters, "Total", "Area um²"], rows)
    lines.append("")
    extra = sorted(name for name, (cluster, kind, _) in spares.items()
                   if cluster not in clusters or kind not in {entry[0] for entry in plan.mix})
    if extra:
        lines += paragraph(f"Spare instances outside the plan: {', '.join(extra)}.")
    if level.changes is not None:
        lines += eco_section(level, spares, clusters)
    lines += paragraph(f"Views in the build folder: ``{shown(level, 'DEF')}`` (placement, masters, areas), "
                       f"``{shown(level, 'netlist')}`` (tie nets, flop clocks), ``{shown(level, 'boxes')}`` "
                       f"(boxes, registers served); plan ``{level.files['plan']}``.")
    return lines


def eco_section(level, spares, clusters):
    """Free spares by kind and cluster after the ECO, and the used ones with their function."""
    changes = level.changes
    used = level.used_spares()
    free = Counter()
    for name, (cluster, kind, _) in spares.items():
        if name not in used and not kind.startswith("tie"):
            free[cluster, kind] += 1
    gates = [kind for kind, *_ in level.plan.mix if not kind.startswith("tie")]

    lines = []
    title = f"After {changes.path.stem}"
    lines += [title, "~" * len(title), ""]
    lines += paragraph(f"The change list ``{changes.path.as_posix()}`` uses {len(used)} of the level's spares. "
                       f"{number(sum(free.values()))} flops and gates stay free; the tie cells serve both. "
                       "Free spares by kind and cluster:")
    rows = [[kind, *[free[cluster, kind] for cluster in clusters], sum(free[cluster, kind] for cluster in clusters)]
            for kind in gates]
    rows.append(["all", *[sum(free[cluster, kind] for kind in gates) for cluster in clusters],
                 sum(free.values())])
    lines += table(["Kind", *clusters, "Total"], rows)
    lines.append("")

    rows = []
    for name in used:
        cluster, kind, _ = spares.get(name, ("-", "-", None))
        pins = ", ".join(f"{pin} ``{changes.joins[name, pin][0]}``" for pin in changes.pins(name)
                         if (name, pin) in changes.joins)
        rows.append([f"``{name}``", kind, changes.function(name) or "-", pins])
    lines += paragraph("Used spares, each with the section of the change list that joins it and the nets of its "
                       "joined pins; their other pins stay as the plan wires them:")
    lines += table(["Spare", "Kind", "Function", "Joined pins"], rows)
    lines.append("")
    return lines


def die_totals(levels):
    """Spares of the whole die, when the report holds a level and the levels it instantiates."""
    by_name = {level.name: level for level in levels}
    lines = []
    for level in levels:
        copies = Counter(instance.master for instance in level.netlist.instances if instance.master in by_name)
        if not copies:
            continue
        parts = [f"{count} x {number(len(by_name[name].layout_spares()))} in ``{name}``"
                 for name, count in sorted(copies.items())]
        total = len(level.layout_spares()) + sum(count * len(by_name[name].layout_spares())
                                                 for name, count in copies.items())
        title = f"{level.name} with its blocks"
        lines += [title, "-" * len(title), ""]
        lines += paragraph(f"``{level.name}`` with its blocks holds {number(total)} spare cells: "
                           f"{number(len(level.layout_spares()))} at its own level and {', '.join(parts)}.")
    return lines


def main():
    argv = sys.argv[1:]
    output = None
    if "-o" in argv:
        index = argv.index("-o")
        output = argv[index + 1]
        del argv[index:index + 2]
    levels = []
    for options in parse_levels(argv):
        try:
            levels.append(Level(options.name, options.plan, options.netlist, options.def_file, options.gds,
                                options.boxes, options.chains, options.lef, options.changes))
        except CannotRun as error:
            sys.exit(f"spare_report: {options.name} cannot be read, {error}")

    name = Path(output).name if output else "spare_report.rst"
    rule = ".. " + "=" * 75
    lines = [rule, f".. {name} : generated by {SCRIPT} (make spare-report), do not edit", rule, ""]
    title = "Spare-Cell Report"
    lines += ["=" * len(title), title, "=" * len(title), ""]
    lines += paragraph(f"The spare cells of the final database of "
                       f"{' and '.join('``' + level.name + '``' for level in levels)}, by cluster, as the layout "
                       "holds them. Each level's plan (``flow/settings/LEVEL.spares``) sets the mix of every "
                       "cluster, and ``flow/spares.tcl`` places the clusters after the first global placement. A "
                       "gate's inputs sit on the tie net of its kind and its output is open; a flop's D sits on the "
                       "low tie, its clock is the one named, and its scan pins are in a chain. Areas are LEF "
                       "footprints. ``make check-spares`` checks the spares against the plan; this report only "
                       "lists them." + ("" if not any(level.changes for level in levels) else
                                        " A level changed by a metal-only ECO lists the spares that the ECO's "
                                        "change list joins, and those left free."))
    for level in levels:
        lines += level_section(level)
    lines += die_totals(levels)
    text = "\n".join(lines).rstrip() + "\n"
    if output:
        Path(output).write_text(text)
        print(f"spare_report: {', '.join(level.name for level in levels)} written to {output}")
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
