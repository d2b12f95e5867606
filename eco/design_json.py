#!/usr/bin/env python3
# ============================================================================
# design_json.py : design description of an ECO's patched copy
# ============================================================================

import argparse
import json
from pathlib import Path


def in_copy(path, copy):
    """A source that the copy holds is read from there, any other from the root."""
    if (Path(copy) / path.split("*")[0]).exists() or (Path(copy) / path).exists():
        return f"{copy}/{path}"
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="design description of the frozen design")
    parser.add_argument("--copy", required=True, help="patched copy, relative to the project root")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.loads(Path(args.base).read_text())
    copy = args.copy.rstrip("/")

    design["files"] = [in_copy(path, copy) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [in_copy(path, copy) for path in bench["files"]]
    bench["data"] = [in_copy(path, copy) for path in bench["data"]]

    # The bench runs from the project root, so it is told where the copy's
    # cases are.
    cases = f"+cases_root={copy}/tests/cases/"
    bench["plusargs"] = [f"{entry} {cases}" for entry in bench["plusargs"]]
    design["model"] = in_copy(design["model"], copy)

    Path(args.out).write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
