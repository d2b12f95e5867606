#!/usr/bin/env python3
# ============================================================================
# compare_figures.py : replayed timing against its reference report
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

FIGURE = re.compile(r"^figure (\S+) (-?[0-9.]+|-?inf)\b(.*)$")
SIGNOFF_ITEM = re.compile(r"^(setup|output_setup|hold|output_hold)/func/(SS|TT|FF)$")


def failed(check, reason):
    print(f"CHECK {check} FAIL - 0 ({reason})")
    sys.exit(1)


def read_figures(check, logs):
    """Figures of the replay sessions, from their logs."""
    figures = {}
    for log in logs:
        if not log.is_file():
            failed(check, f"no log {log}")
        for line in log.read_text(errors="replace").splitlines():
            if line.startswith(("replay_flat:", "replay_top:")):
                failed(check, f"{log.name}: {line}")
            match = FIGURE.match(line)
            if match:
                if match.group(1) in figures:
                    failed(check, f"{match.group(1)} given twice")
                figures[match.group(1)] = (float(match.group(2)), match.group(3).strip())
    return figures


def flat_summary(check, path):
    """The figures of the flat timing summary, in ps."""
    if not path.is_file():
        failed(check, f"no flat report {path}")
    summary, inside = {}, False
    for line in path.read_text().splitlines():
        if line == "flat timing summary":
            inside = True
            continue
        match = re.fullmatch(r"  (\S+)\s+(-?[0-9.]+)", line)
        if inside and match:
            summary[match.group(1)] = float(match.group(2))
        elif inside:
            break
    if not summary:
        failed(check, f"{path} has no flat timing summary")
    return summary


def signoff_items(check, path):
    """Worst slack of each kind of endpoint in func mode, in ps."""
    if not path.is_file():
        failed(check, f"no sign-off report {path}")
    report = json.loads(path.read_text())
    items = report.get("checks", {}).get("slack", {}).get("items", [])
    found = {}
    for item in items:
        if not SIGNOFF_ITEM.match(item.get("name", "")):
            continue
        match = re.match(r"(-?[0-9.]+) ns\b", item.get("text", ""))
        if not match:
            failed(check, f"unparsed sign-off item {item.get('name')}: {item.get('text')}")
        found[item["name"]] = 1000 * float(match.group(1))
    if len(found) != 12:
        failed(check, f"{path} has {len(found)} of the 12 func-mode slack items (run the slack check)")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", required=True)
    parser.add_argument("--tolerance", type=float, default=1.0)
    parser.add_argument("--flat-report", type=Path)
    parser.add_argument("--signoff-report", type=Path)
    parser.add_argument("--figures", type=Path, nargs="+", required=True, help="logs of the judged sessions")
    parser.add_argument("--beside", type=Path, nargs="*", default=[], help="logs of sessions shown, not judged")
    args = parser.parse_args()
    check, tolerance = args.check, args.tolerance

    if bool(args.flat_report) == bool(args.signoff_report):
        failed(check, "give one of --flat-report and --signoff-report")
    reference = flat_summary(check, args.flat_report) if args.flat_report else signoff_items(check, args.signoff_report)
    replay = read_figures(check, args.figures)
    beside = read_figures(check, args.beside) if args.beside else {}

    for name in sorted(set(reference) ^ set(replay)):
        failed(check, f"{name} is in {'the reference' if name in reference else 'the replay'} alone")
    for name in sorted(set(reference) - set(beside) if beside else []):
        failed(check, f"{name} is missing beside")

    # Table
    title = "flat report" if args.flat_report else "sign-off"
    head = f"{'figure':<24} {title:>11} {'replay':>12} {'gap':>7}"
    if beside:
        head += f" {'handed off':>11} {'gap':>7}"
    print(head)
    worst, missed, widest = 0.0, [], 0.0
    for name, value in reference.items():
        gap = replay[name][0] - value
        worst = max(worst, abs(gap))
        if abs(gap) > tolerance:
            missed.append(name)
        line = f"{name:<24} {value:>11.2f} {replay[name][0]:>12.2f} {gap:>7.2f}"
        if beside:
            other = beside[name][0] - value
            widest = max(widest, abs(other))
            line += f" {beside[name][0]:>11.2f} {other:>7.2f}"
        print(line)

    if args.flat_report:
        note = (f"largest gap {worst:.2f} ps against {tolerance:.1f} ps, setup ss {replay['setup_wns_ss_ps'][0]:.1f} ps, "
                f"hold ff {replay['hold_wns_ff_ps'][0]:.1f} ps, PHY hold ff {replay['phy_hold_ff_ps'][0]:.1f} ps")
    else:
        note = f"largest gap {worst:.2f} ps against {tolerance:.1f} ps"
        if beside:
            note += f", the views as handed off up to {widest:.2f} ps from sign-off"
    if missed:
        print(f"CHECK {check} FAIL {worst:.2f} {tolerance} ({note}; over the limit: {', '.join(missed)})")
        sys.exit(1)
    print(f"CHECK {check} PASS {worst:.2f} {tolerance} ({note})")


if __name__ == "__main__":
    main()
