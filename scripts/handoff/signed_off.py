#!/usr/bin/env python3
# ============================================================================
# signed_off.py : layout files against sign-off's recorded checksums
# ============================================================================

import argparse
import hashlib
import json
import os
import subprocess
import sys
from pathlib import Path


def stop(reason):
    print(f"signed_off: {reason}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_runs(paths, name):
    """(run name, verdict, {real path: sha256}) of each sign-off report."""
    runs = []
    for path in paths:
        if not path.is_file():
            stop(f"no sign-off report {path}")
        report = json.loads(path.read_text())
        if name and report.get("name") != name:
            stop(f"{path} is the run of {report.get('name')}, not {name}")
        inputs = report.get("inputs")
        if not isinstance(inputs, dict) or not inputs:
            stop(f"{path} records no input checksums")
        recorded = {os.path.realpath(file): digest for file, digest in inputs.items()}
        runs.append((report.get("name", path.parent.name), report.get("verdict", "-"), recorded))
    return runs


def base_commit(commit):
    """Full hash of the base commit, which must lie behind HEAD."""
    try:
        full = subprocess.run(["git", "rev-parse", "--verify", f"{commit}^{{commit}}"], check=True,
                              capture_output=True, text=True).stdout.strip()
        subprocess.run(["git", "merge-base", "--is-ancestor", full, "HEAD"], check=True, capture_output=True)
    except (OSError, subprocess.CalledProcessError):
        stop(f"commit {commit} is not a commit behind HEAD")
    return full


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", type=Path, nargs="+", required=True, help="report.json of sign-off runs")
    parser.add_argument("--name", help="run name that every report must carry")
    parser.add_argument("--file", nargs="+", required=True, help="files that a report must record")
    parser.add_argument("--if-recorded", nargs="*", default=[], help="files checked where a report records them")
    parser.add_argument("--commit", help="commit the files were built from, for the list")
    parser.add_argument("--title", default="sign-off checksums")
    parser.add_argument("-o", "--output", type=Path, help="sha256 list in sha256sum's format")
    options = parser.parse_args()

    runs = read_runs(options.report, options.name)
    lines = []
    for file, required in [(file, True) for file in options.file] + [(file, False) for file in options.if_recorded]:
        if not Path(file).is_file():
            stop(f"no {file}")
        digest = sha256(file)
        judged = []
        for run, _, recorded in runs:
            wanted = recorded.get(os.path.realpath(file))
            if wanted is None:
                continue
            if wanted != digest:
                stop(f"{file} is not the file that sign-off run {run} judged")
            judged.append(run)
        if required and not judged:
            stop(f"no sign-off report records {file}")
        lines.append((digest, file, judged))

    if options.output:
        header = [f"# {options.title}"]
        if options.commit:
            header.append(f"# commit {base_commit(options.commit)}")
        header += [f"# sign-off run {run}: {verdict}" for run, verdict, _ in runs]
        body = [f"{digest}  {file}" for digest, file, _ in lines]
        options.output.write_text("\n".join(header + body) + "\n")

    for digest, file, judged in lines:
        print(f"signed_off: {file} {digest[:12]} as judged by {', '.join(judged) or 'no run (not recorded)'}")


if __name__ == "__main__":
    main()
