#!/usr/bin/env python3
# ============================================================================
# bench_runs.py : result line of several testbench runs
# ============================================================================

import argparse
import re
from pathlib import Path

from checklib import CannotRun, run

parser = argparse.ArgumentParser()
parser.add_argument("--name", required=True, help="check name of the result line")
parser.add_argument("--dir", required=True, help="folder with one run folder a run")
parser.add_argument("--checker", required=True, help="instance name of the bound checkers")
parser.add_argument("runs", nargs="+", help="run folders, in order")
args = parser.parse_args()

VERDICT = re.compile(r"^BENCH (PASS|FAIL)\b.*$", re.M)
ERROR = re.compile(r"^ERROR tb: edge \d+: (.*)$", re.M)


def outcome(folder):
    """(passed, checker reports, first problem) of one run folder."""
    log = folder / "sim.log"
    status_file = folder / "sim.status"
    if not log.is_file() or not status_file.is_file():
        raise CannotRun(f"{folder.name}: no log or status")
    text = log.read_text(errors="replace")
    status = int(status_file.read_text().strip() or -1)
    verdicts = VERDICT.findall(text)
    errors = ERROR.findall(text)
    reports = [error for error in errors if re.search(rf"\.{args.checker}\b", error)]

    # Only the first 40 errors of a run are printed, so the checker count is a
    # lower bound once a run has failed.
    if reports:
        return False, len(reports), reports[0]
    if not verdicts:
        return False, 0, f"no verdict, simulator status {status}"
    if verdicts[-1] != "PASS":
        return False, 0, errors[0] if errors else "BENCH FAIL"
    if status != 0:
        return False, 0, f"BENCH PASS with simulator status {status}"
    return True, 0, ""


def measure():
    failed = []
    reports = 0
    for name in args.runs:
        passed, count, problem = outcome(Path(args.dir) / name)
        reports += count
        if not passed:
            failed.append((name, problem))
    if not failed:
        return True, 0, f"{len(args.runs)} runs, no checker report"
    name, problem = failed[0]
    return False, len(failed), (f"{len(failed)} of {len(args.runs)} runs failed, {reports} checker reports, "
                                f"{name}: {problem}")


run(args.name, 0, measure)
