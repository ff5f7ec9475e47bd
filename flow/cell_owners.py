# ==========================================================================
# cell_owners.py
# Gates of two netlists counted by the unit they feed
# ==========================================================================
"""Compare two synthesized netlists of one top, unit by unit.

A register or macro belongs to the top-level instance in its name. A gate
belongs to the unit of the first register or macro that its output reaches,
searched forward through other gates, or to "port" where it reaches only
output ports.
"""

import argparse
import collections
import re
import sys

SEQUENTIAL = ("DFF", "SDF", "ICG", "ASYNC", "DHL", "DLL")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}
CELL = re.compile(r"^\s+(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def read_cells(path):
    cells = []
    for kind, name, body in CELL.findall(open(path).read()):
        if kind in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells.append((kind, name.lstrip("\\").strip(), pins))
    return cells


# Macros (partitions and SRAMs) count as registers
def is_sequential(kind):
    return kind.startswith(SEQUENTIAL) or not kind.endswith(("_L", "_R", "_SL"))


def unit_of(name):
    return name.split(".")[0]


def count_owners(path):
    cells = read_cells(path)
    loads = collections.defaultdict(list)
    for index, (kind, name, pins) in enumerate(cells):
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads[net].append(index)

    # Forward search, breadth first, to the nearest register or macro
    def owner(start):
        seen = {start}
        frontier = [start]
        while frontier:
            following = []
            for index in frontier:
                for pin, net in cells[index][2].items():
                    if pin not in OUTPUT_PINS:
                        continue
                    for load in loads.get(net, []):
                        kind, name, _ = cells[load]
                        if is_sequential(kind):
                            return unit_of(name)
                        if load not in seen:
                            seen.add(load)
                            following.append(load)
            frontier = following
        return "port"

    counts = collections.Counter()
    for index, (kind, name, _) in enumerate(cells):
        if is_sequential(kind):
            counts[("registers", unit_of(name))] += 1
        else:
            counts[("gates", owner(index))] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--rows", type=int, default=12)
    args = parser.parse_args()

    before = count_owners(args.before)
    after = count_owners(args.after)
    keys = sorted(set(before) | set(after), key=lambda key: (-abs(after[key] - before[key]), key))

    print(f"{'cells':10s} {'unit':28s} {'before':>7s} {'after':>7s} {'change':>7s}")
    print(f"{'all':10s} {'':28s} {sum(before.values()):7d} {sum(after.values()):7d} "
          f"{sum(after.values()) - sum(before.values()):+7d}")
    for kind, unit in keys[:args.rows]:
        change = after[(kind, unit)] - before[(kind, unit)]
        print(f"{kind:10s} {unit:28s} {before[(kind, unit)]:7d} {after[(kind, unit)]:7d} {change:+7d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
