#!/usr/bin/env python3
# ==========================================================================
# spare_reach.py
# Distance from each cell to the nearest spare group
# ==========================================================================

import argparse
import collections
import re
import statistics
import sys

# Masters that no fix touches: fill, taps, SRAMs and partitions
SKIPPED = ("FILLER", "DECAP", "TAPCELL", "fakeram", "rc_lane")

COMPONENT = re.compile(r"\s*-\s+(\S+)\s+(\S+).*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
SPARE = re.compile(r"spare_(\d+)_")


def read_def(path):
    units = 1000
    cells = []
    groups = collections.defaultdict(list)
    inside = False
    with open(path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if not match or match.group(2).startswith(SKIPPED):
                    continue
                x = int(match.group(3)) / units
                y = int(match.group(4)) / units
                group = SPARE.match(match.group(1))
                if group:
                    groups[group.group(1)].append((x, y))
                else:
                    cells.append((x, y))
    return cells, groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--level", required=True)
    args = parser.parse_args()

    cells, groups = read_def(args.def_file)
    if not cells or not groups:
        print(f"FAIL spare_reach: {args.def_file} holds {len(cells)} cells and {len(groups)} spare groups")
        sys.exit(1)

    # A group's place is the mean of its cells' origins, and the reach is
    # the Manhattan distance from each cell's origin to the nearest place.
    centres = [(sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))
               for places in groups.values()]
    reach = sorted(min(abs(x - cx) + abs(y - cy) for cx, cy in centres) for x, y in cells)
    count = len(reach)
    within = lambda limit: 100.0 * sum(value <= limit for value in reach) / count
    print(f"{args.level}: {len(groups)} groups, {count} cells, median {statistics.median(reach):.1f} um, "
          f"within 22 um {within(22):.0f}%, within 44 um {within(44):.0f}%, farthest {reach[-1]:.1f} um")


if __name__ == "__main__":
    main()
