#!/usr/bin/env python3
# ==========================================================================
# check_final.py
# Holds the final layouts of both levels to the targets
# ==========================================================================

import argparse
import fnmatch
import os
import sys

from check_floorplan import SPARE_CELLS, TARGETS, read_def, read_lef

# --------------------------------------------------------------------------
# Targets
# --------------------------------------------------------------------------
# Utilization, SLVT share, channel and orientations are those of the placed
# check. The partition's die was sized from its synthesized cells for 62%,
# the figure that sets die cost, so its final cells are held to the placed
# range over that same core. The partitions stand in two columns, named as
# in the floorplan.
LANE = TARGETS["rc_lane"]
TOP = TARGETS["alunite_rc"]
PARTITION = "rc_lane"
COLUMNS = {
    "west": (["u_lane0", "u_lane1", "u_lane2", "u_lane3"], TOP["macro_orientations"][PARTITION][0]),
    "east": (["u_lane4", "u_lane5", "u_lane6", "u_lane7"], TOP["macro_orientations"][PARTITION][1]),
}
ORIENTATION_NAMES = {"N": "R0", "FN": "MY", "FS": "MX", "S": "R180"}

lines = []
failures = []


def say(text):
    lines.append(text)
    print(text)


def fail(message):
    failures.append(message)
    say("FAIL  " + message)


def passed(message):
    say("pass  " + message)


def note(message):
    say("info  " + message)


# --------------------------------------------------------------------------
# Cells
# --------------------------------------------------------------------------
# Fill and decap cells (CORE SPACER) are left out everywhere. Taps count
# into the utilization, as the floorplan was sized with them, but not into
# the SLVT share, which is taken over the cells that carry logic.
def count_cells(name, design, masters):
    units = design["units"]
    figures = {"area": 0.0, "macros": 0.0, "logic": 0, "slvt": 0, "spares": 0, "spare_area": 0.0,
               "unplaced": [], "unknown": []}
    for instance, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            figures["unknown"].append(f"{instance} ({component['master']})")
            continue
        kind = master["class"]
        if kind.startswith("BLOCK"):
            figures["macros"] += master["size"][0] * master["size"][1]
        if not kind.startswith("CORE") or kind.startswith("CORE SPACER"):
            continue
        if not component["placed"]:
            figures["unplaced"].append(instance)
        width, height = master["size"]
        figures["area"] += width * height
        if fnmatch.fnmatchcase(instance, SPARE_CELLS):
            figures["spares"] += 1
            figures["spare_area"] += width * height
        if kind.startswith("CORE WELLTAP"):
            continue
        figures["logic"] += 1
        if component["master"].endswith("_SL"):
            figures["slvt"] += 1
    x1, y1, x2, y2 = design["core"]
    figures["core"] = (x2 - x1) * (y2 - y1) / units ** 2
    if figures["unknown"]:
        fail(f"cells: {name} holds {len(figures['unknown'])} cells of masters that no LEF holds, "
             f"such as {figures['unknown'][:3]}")
    if figures["unplaced"]:
        fail(f"cells: {name} leaves {len(figures['unplaced'])} cells unplaced, such as {figures['unplaced'][:3]}")
    return figures


# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------
def check_utilization(lane):
    low, high = LANE["placed_utilization"]
    utilization = lane["area"] / lane["core"]
    text = (f"{PARTITION} cells and taps fill {100 * utilization:.1f}% of the core "
            f"({lane['area']:.1f} of {lane['core']:.1f} um2), sized for {100 * LANE['utilization']:.0f}%")
    if lane["spares"]:
        without = (lane["area"] - lane["spare_area"]) / lane["core"]
        text += (f", {100 * without:.1f}% without its {lane['spares']} spare cells "
                 f"({lane['spare_area']:.1f} um2)")
    if not low <= utilization <= high:
        fail(f"utilization: {text}, outside {100 * low:.0f} to {100 * high:.0f}%")
    else:
        passed(f"utilization: {text}, within {100 * low:.0f} to {100 * high:.0f}%")


def partition_boxes(top, masters):
    units = top["units"]
    width, height = masters[PARTITION]["size"]
    boxes = {}
    for instance, component in top["components"].items():
        if component["master"] != PARTITION:
            continue
        if not component["placed"]:
            fail(f"partitions: {instance} is not placed")
            continue
        across, up = (height, width) if component["orient"] in ("E", "W", "FE", "FW") else (width, height)
        x, y = component["origin"]
        boxes[instance] = (x / units, y / units, x / units + across, y / units + up)
    return boxes


def column_of(box, top):
    middle = (top["die"][0] + top["die"][2]) / 2 / top["units"]
    return "west" if (box[0] + box[2]) / 2 < middle else "east"


def check_channels(top, boxes):
    widths = []
    for column in COLUMNS:
        rows = sorted(box for box in boxes.values() if column_of(box, top) == column)
        for lower, upper in zip(rows, rows[1:]):
            widths.append((column, upper[1] - lower[3]))
    if not widths:
        fail("channels: no two partitions share a column")
        return
    wide = [f"{column} {width:.3f} um" for column, width in widths if width > TOP["max_channel"] + 1e-6]
    overlap = [f"{column} {width:.3f} um" for column, width in widths if width < 0]
    listing = ", ".join(f"{width:.3f}" for _, width in widths)
    if wide or overlap:
        fail(f"channels: {len(wide)} over {TOP['max_channel']} um and {len(overlap)} overlapping "
             f"({'; '.join(wide + overlap)}); widths {listing} um")
    else:
        passed(f"channels: {len(widths)} channels between partition rows, {listing} um, "
               f"at most {TOP['max_channel']} um")


def check_slvt(lane, top_cells, copies):
    limit = LANE["slvt_share"]
    share = lane["slvt"] / max(lane["logic"], 1)
    text = f"{PARTITION} {lane['slvt']} of {lane['logic']} cells are SLVT ({100 * share:.2f}%)"
    if share > limit:
        fail(f"vt: {text}, over {100 * limit:.0f}%")
    else:
        passed(f"vt: {text}, at most {100 * limit:.0f}%")

    limit = TOP["slvt_share"]
    slvt = top_cells["slvt"] + copies * lane["slvt"]
    logic = top_cells["logic"] + copies * lane["logic"]
    share = slvt / max(logic, 1)
    text = (f"top with {copies} partitions, {slvt} of {logic} cells are SLVT ({100 * share:.2f}%; "
            f"top {top_cells['slvt']} of {top_cells['logic']})")
    if share > limit:
        fail(f"vt: {text}, over {100 * limit:.0f}%")
    else:
        passed(f"vt: {text}, at most {100 * limit:.0f}%")


def check_mirroring(top, boxes):
    wrong = []
    for column, (instances, orient) in COLUMNS.items():
        for instance in instances:
            component = top["components"].get(instance)
            if component is None or instance not in boxes:
                wrong.append(f"{instance} is missing")
                continue
            if column_of(boxes[instance], top) != column:
                wrong.append(f"{instance} stands in the {column_of(boxes[instance], top)} column")
            if component["orient"] != orient:
                wrong.append(f"{instance} is {ORIENTATION_NAMES.get(component['orient'], component['orient'])}, "
                             f"not {ORIENTATION_NAMES[orient]}")
    named = [instance for instances, _ in COLUMNS.values() for instance in instances]
    extra = sorted(set(boxes) - set(named))
    if extra:
        wrong.append(f"{extra} are not in the floorplan")
    if wrong:
        fail("mirroring: " + "; ".join(wrong))
    else:
        passed("mirroring: " + ", ".join(f"{column} column {instances[0]} to {instances[-1]} "
                                          f"{ORIENTATION_NAMES[orient]}"
                                          for column, (instances, orient) in COLUMNS.items()))


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    for path in [args.lane_def, args.top_def] + args.lef:
        if not os.path.isfile(path):
            fail(f"inputs: no file {path}")
    if not failures:
        masters, _ = read_lef(args.lef)
        lane_design = read_def(args.lane_def)
        top_design = read_def(args.top_def)
        say(f"partition {args.lane_def}, top {args.top_def}")
        if PARTITION not in masters:
            fail(f"inputs: no LEF holds {PARTITION}")
        else:
            lane = count_cells(PARTITION, lane_design, masters)
            top_cells = count_cells("top", top_design, masters)
            boxes = partition_boxes(top_design, masters)

            check_utilization(lane)
            filled = (top_cells["area"] + top_cells["macros"]) / top_cells["core"]
            note(f"utilization: top cells, taps and macros fill {100 * filled:.1f}% of the span of its rows "
                 f"({top_cells['area']:.1f} and {top_cells['macros']:.1f} of {top_cells['core']:.1f} um2), "
                 f"reported and not held")
            if top_cells["spares"]:
                note(f"spares: the top holds {top_cells['spares']} spare cells ({top_cells['spare_area']:.1f} um2), "
                     f"counted in the figure above")
            check_channels(top_design, boxes)
            check_slvt(lane, top_cells, len(boxes))
            check_mirroring(top_design, boxes)

    if failures:
        say(f"check_final: {len(failures)} checks failed")
    else:
        say("check_final: all checks passed")
    os.makedirs(os.path.dirname(args.report) or ".", exist_ok=True)
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
