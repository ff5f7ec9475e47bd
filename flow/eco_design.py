#!/usr/bin/env python3
# ==========================================================================
# eco_design.py
# Design description of an ECO build's patched sources
# ==========================================================================

import argparse
import json
import os
import sys

# Folders that the ECO copies and patches
PATCHED = ("rtl/", "tb/", "model/", "tests/cases/")


def moved(path, sources):
    if path.startswith(PATCHED):
        return os.path.join(sources, path)
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--sources", required=True)
    parser.add_argument("--tests", default="")
    parser.add_argument("--add-files", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as source:
        design = json.load(source)

    # A patch may have the design instantiate a wrapper that only the
    # bench listed before. It joins the design's files ahead of the other
    # wrappers and leaves the bench's list.
    added = args.add_files.split()
    files = [path for path in design["files"] if path not in added]
    first_cell = next((index for index, path in enumerate(files) if path.startswith("rtl/cell_")), len(files))
    files[first_cell:first_cell] = added
    design["files"] = [moved(path, args.sources) for path in files]
    if "model" in design:
        design["model"] = moved(design["model"], args.sources)

    bench = design.get("bench")
    if bench is None:
        sys.exit(f"eco_design: {args.design} has no bench")
    bench["files"] = [moved(path, args.sources) for path in bench["files"] if path not in added]
    bench["data"] = [moved(path, args.sources) for path in bench.get("data", [])]

    # Every run reads the patched model's vectors.
    cases = f"+cases={os.path.join(args.sources, 'tests/cases')}"
    plusargs = bench.get("plusargs", []) + [test for test in args.tests.split(";") if test.strip()]
    bench["plusargs"] = [f"{plusarg} {cases}" for plusarg in plusargs]

    for path in design["files"] + bench["files"] + bench["data"]:
        if not os.path.exists(path):
            sys.exit(f"eco_design: {path} does not exist")

    with open(args.out, "w") as out:
        json.dump(design, out, indent=1)
        out.write("\n")


if __name__ == "__main__":
    main()
