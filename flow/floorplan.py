#!/usr/bin/env python3
# ==========================================================================
# floorplan.py
# Die and core size from the synthesized cell area
# ==========================================================================

import argparse
import fnmatch
import math
import re
import sys

# --------------------------------------------------------------------------
# Grid
# --------------------------------------------------------------------------
# Core widths step by 0.432 um (8 sites, 12 M1 tracks, 9 M5 tracks) and core
# heights by two rows, so that mirrored copies keep sites, tracks and rails.
WIDTH_STEP = 0.432
HEIGHT_STEP = 0.540

SCAN_TWINS = [
    (re.compile(r"^DFFHQNx(\d)_(ASAP7_75t_\w+)$"), "SDFHx{0}_{1}"),
    (re.compile(r"^DFFLQNx(\d)_(ASAP7_75t_\w+)$"), "SDFLx{0}_{1}"),
]

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    return sizes


def read_instances(path, top):
    instances = []
    inside = False
    with open(path) as netlist:
        for line in netlist:
            stripped = line.strip()
            if stripped.startswith("module "):
                inside = stripped.split()[1].split("(")[0] == top
                continue
            if stripped.startswith("endmodule"):
                inside = False
                continue
            if not inside:
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("input", "output", "inout", "wire", "assign", "module"):
                instances.append((match.group(1), match.group(2).lstrip("\\")))
    return instances


def scan_twin(master):
    for pattern, twin in SCAN_TWINS:
        match = pattern.match(master)
        if match:
            return twin.format(*match.groups())
    return None


def snap_up(value, step):
    return math.ceil(round(value / step, 6)) * step


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--aspect", type=float, required=True)
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--margin-x", type=float, required=True)
    parser.add_argument("--margin-y", type=float, required=True)
    parser.add_argument("--tap-cell", required=True)
    parser.add_argument("--tap-distance", type=float, required=True)
    parser.add_argument("--scan-skip", nargs="*", default=[])
    parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    instances = read_instances(args.netlist, args.top)
    if not instances:
        sys.exit(f"floorplan: no instances of {args.top} in {args.netlist}")

    # Cell area with the scan swap
    cell_area = 0.0
    scan_area = 0.0
    scan_flops = 0
    missing = sorted({master for master, _ in instances if master not in sizes})
    if missing:
        sys.exit("floorplan: no LEF size for " + " ".join(missing[:10]))
    for master, name in instances:
        width, height = sizes[master]
        cell_area += width * height
        twin = scan_twin(master)
        if twin and not any(fnmatch.fnmatchcase(name, skip) for skip in args.scan_skip):
            twin_width, twin_height = sizes[twin]
            scan_area += twin_width * twin_height - width * height
            scan_flops += 1

    # Core from the target utilization, taps included. The die height h
    # solves (aspect * h - 2 mx) (h - 2 my) = core area, so that the die,
    # not the core, has the planned ratio.
    tap_width, tap_height = sizes[args.tap_cell]
    logic_area = cell_area + scan_area
    core_area = logic_area / args.utilization
    for _ in range(0 if args.die else 20):
        a = args.aspect
        b = -2 * (args.margin_x + a * args.margin_y)
        c = 4 * args.margin_x * args.margin_y - core_area
        die_height = (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)
        core_height = snap_up(die_height - 2 * args.margin_y, HEIGHT_STEP)
        core_width = snap_up(core_area / core_height, WIDTH_STEP)
        rows = round(core_height / tap_height)
        taps_per_row = math.ceil(core_width / args.tap_distance) + 2
        tap_area = rows * taps_per_row * tap_width * tap_height
        needed = (logic_area + tap_area) / args.utilization
        if needed <= core_width * core_height:
            break
        core_area = needed

    # A frozen outline takes the place of the sizing above.
    if args.die:
        die_width, die_height = args.die
        core_width = die_width - 2 * args.margin_x
        core_height = die_height - 2 * args.margin_y
        rows = round(core_height / tap_height)
        taps_per_row = math.ceil(core_width / args.tap_distance) + 2
        tap_area = rows * taps_per_row * tap_width * tap_height

    die_width = core_width + 2 * args.margin_x
    die_height = core_height + 2 * args.margin_y
    utilization = (logic_area + tap_area) / (core_width * core_height)

    with open(args.tcl, "w") as tcl:
        tcl.write(f"# Written by flow/floorplan.py from {args.netlist}\n")
        tcl.write(f"set die_area  {{0 0 {die_width:.3f} {die_height:.3f}}}\n")
        tcl.write(f"set core_area {{{args.margin_x:.3f} {args.margin_y:.3f} "
                  f"{die_width - args.margin_x:.3f} {die_height - args.margin_y:.3f}}}\n")
        tcl.write(f"set floorplan_figures {{cells {len(instances)} cell_area {cell_area:.1f} "
                  f"scan_flops {scan_flops} scan_area {scan_area:.1f} tap_area {tap_area:.1f} "
                  f"utilization {utilization:.3f}}}\n")

    print(f"floorplan: {len(instances)} cells, {cell_area:.1f} um2, scan swap {scan_flops} flops "
          f"+{scan_area:.1f} um2, taps {tap_area:.1f} um2")
    print(f"floorplan: die {die_width:.3f} x {die_height:.3f} um, core {core_width:.3f} x "
          f"{core_height:.3f} um, utilization {100 * utilization:.1f}%")


if __name__ == "__main__":
    main()
