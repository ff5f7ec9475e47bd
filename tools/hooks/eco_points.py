#!/usr/bin/env python3
# ==========================================================================
# eco_points.py
# Changed registers from eqcheck's report of two netlists
# ==========================================================================

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.report) as source:
        report = json.load(source)
    verdict = report.get("verdict")
    comparison = report.get("comparison", {})
    if verdict != "NOT-EQUIVALENT":
        sys.exit(f"eco_points: verdict {verdict}, where the patch must change some register")
    if comparison.get("differences_truncated") is not False:
        sys.exit("eco_points: the list of differences is cut short or missing")

    registers = []
    for difference in comparison.get("differences", []):
        golden = difference.get("golden", "")
        if difference.get("candidate") != golden or not golden.endswith(":data"):
            sys.exit(f"eco_points: difference {golden} is not the data input of a register of both netlists")
        registers.append(golden[: -len(":data")])
    if not registers or len(registers) != comparison.get("differences_found"):
        sys.exit("eco_points: the differences listed do not match the count found")

    with open(args.out, "w") as out:
        out.write("# Registers whose next state the patch changes, from eqcheck\n")
        for register in sorted(set(registers)):
            out.write(register + "\n")
    print(f"eco_points: {len(set(registers))} changed registers")


if __name__ == "__main__":
    main()
