#!/usr/bin/env python3
# ==========================================================================
# flat_check.py
# Judges the flat timing, clock and lane-pin reports
# ==========================================================================

import argparse
import pathlib
import re
import sys

CORNERS = ["SS", "FF"]
MODES = ["func", "shift"]
LANES = [str(index) for index in range(8)]
PARTITIONS = ["u_lane" + index for index in LANES]
PATH_COUNT = 20
LANE_PORTS = 32

failures = []
notes = []


def fail(message):
    failures.append(message)
    print("FAIL  " + message)


def passed(message):
    print("pass  " + message)


def read_lines(path):
    if not path.is_file():
        fail(f"{path}: missing report")
        return None
    return path.read_text().splitlines()


# --------------------------------------------------------------------------
# Tables
# --------------------------------------------------------------------------
# A table has one header line of known words, then rows of as many fields.
# Every other line, and a row whose fields do not fit their patterns, is
# unparsed.
def read_table(path, header, patterns):
    lines = read_lines(path)
    if lines is None:
        return []
    if not lines or lines[0].split() != header:
        fail(f"{path}: missing header '{' '.join(header)}'")
        return []
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        fields = line.split(None, len(header) - 1)
        if len(fields) != len(header) or not all(re.fullmatch(p, f) for p, f in zip(patterns, fields)):
            fail(f"{path}:{number}: unparsed line '{line}'")
            continue
        rows.append(dict(zip(header, fields)))
    return rows


NUMBER = r"-?\d+(\.\d+)?"
COUNT = r"\d+"


# --------------------------------------------------------------------------
# Session resources
# --------------------------------------------------------------------------
# Each session's wall time in seconds and peak memory in kB, as the make
# recipe records them.
def read_session(reports, name):
    path = reports / "logs" / f"{name}.time"
    lines = read_lines(path)
    if lines is None:
        return None
    found = None
    for number, line in enumerate(lines, start=1):
        match = re.fullmatch(r"(\d+\.\d+) (\d+)", line.strip())
        if match and found is None:
            found = (float(match.group(1)), int(match.group(2)))
        else:
            fail(f"{path}:{number}: unparsed line '{line}'")
    if found is None:
        fail(f"{path}: no time and memory")
    return found


def session_lines(sessions):
    lines = ["Sessions (wall time, peak memory):"]
    for name, found in sessions:
        if found:
            lines.append(f"  {name:<20} {found[0]:7.1f} s {found[1] / 1048576:6.2f} GB")
        else:
            lines.append(f"  {name:<20} not measured")
    return lines


# --------------------------------------------------------------------------
# Path reports
# --------------------------------------------------------------------------
PIN_ROW = re.compile(r"\s*(-?\d+\.\d)\s+(-?\d+\.\d)\s+([v^])\s+(\S+) \((\S+)\)")
CLOCK_PIN_ROW = re.compile(r"\s*(-?\d+\.\d)\s+([v^])\s+(\S+) \((\S+)\)")
PHRASE_ROW = re.compile(r"\s*(-?\d+\.\d)\s+(-?\d+\.\d)\s+(?:[v^]\s+)?(.+)")
TIME_ROW = re.compile(r"\s*(-?\d+\.\d)\s+(data arrival time|data required time)")
SLACK_ROW = re.compile(r"\s*(-?\d+\.\d)\s+slack \((MET|VIOLATED)\)")
PHRASES = [
    r"clock \S+ \((rise|fall) edge\)",
    r"clock network delay( \((propagated|ideal)\))?",
    r"clock source latency",
    r"input external delay",
    r"output external delay",
    r"clock uncertainty",
    r"clock reconvergence pessimism",
    r"library (setup|hold|recovery|removal) time",
    r"(max|min)_delay",
]
HEADS = {
    "start": re.compile(r"Startpoint: (\S+) \((.+)\)"),
    "end": re.compile(r"Endpoint: (\S+) \((.+)\)"),
    "group": re.compile(r"Path Group: (.+)"),
    "type": re.compile(r"Path Type: (max|min)"),
}


def domain(pin):
    match = re.match(r"(u_lane\d+)/", pin)
    return match.group(1) if match else "top"


def read_paths(path, title, marker):
    """Paths of a report, each opened by a line that marker matches."""
    lines = read_lines(path)
    if lines is None:
        return None, []
    if not lines or not re.fullmatch(title, lines[0]):
        fail(f"{path}: missing title")
        return None, []
    heading = re.fullmatch(title, lines[0])
    paths = []
    current = None
    for number, line in enumerate(lines[1:], start=2):
        where = f"{path}:{number}"
        opened = re.fullmatch(marker, line)
        if opened:
            if current is not None and "slack" not in current:
                fail(f"{where}: path {current['label']} has no slack")
            current = {"label": opened.groups(), "pins": [], "rows": 0, "arrived": False}
            paths.append(current)
            continue
        if not line.strip() or re.fullmatch(r"-+", line) or line.split() == ["Delay", "Time", "Description"]:
            continue
        # An endpoint that two path groups reach is reported once a group,
        # and the worst of its paths is kept below.
        if current is not None and "slack" in current and HEADS["start"].fullmatch(line):
            current = {"label": current["label"], "pins": [], "rows": 0, "arrived": False}
            paths.append(current)
        if current is None or "slack" in current:
            fail(f"{where}: unparsed line '{line}'")
            continue
        head = next(((key, regex.fullmatch(line)) for key, regex in HEADS.items() if regex.fullmatch(line)), None)
        if head:
            current[head[0]] = head[1].group(1)
            continue
        current["rows"] += 1
        match = PIN_ROW.fullmatch(line)
        if match:
            if not current["arrived"]:
                current["pins"].append(match.group(4))
            continue
        match = CLOCK_PIN_ROW.fullmatch(line)
        if match:
            if not current["arrived"]:
                current["pins"].append(match.group(3))
            continue
        match = TIME_ROW.fullmatch(line)
        if match:
            current["arrived"] = current["arrived"] or match.group(2) == "data arrival time"
            continue
        match = SLACK_ROW.fullmatch(line)
        if match:
            current["slack"] = float(match.group(1))
            continue
        match = PHRASE_ROW.fullmatch(line)
        if match and any(re.fullmatch(phrase, match.group(3)) for phrase in PHRASES):
            # Launch side, ahead of the data path's first pin
            if not current["pins"]:
                current.setdefault("launch", []).append((match.group(3), float(match.group(1))))
            continue
        fail(f"{where}: unparsed line '{line}'")
    for found in paths:
        missing = [key for key in list(HEADS) + ["slack"] if key not in found]
        if missing or not found["arrived"] or not found["pins"]:
            fail(f"{path}: path {' '.join(found['label'])} misses {', '.join(missing) or 'its data path'}")
            found.setdefault("slack", None)
        domains = []
        for pin in found["pins"]:
            if not domains or domains[-1] != domain(pin):
                domains.append(domain(pin))
        found["domains"] = domains
    worst = {}
    for found in paths:
        kept = worst.get(found["label"])
        if kept is None or (found["slack"] is not None and (kept["slack"] is None or found["slack"] < kept["slack"])):
            worst[found["label"]] = found
    return heading, list(worst.values())


def read_groups(path, check):
    """Worst endpoint of each path group, from the short report."""
    lines = read_lines(path)
    if lines is None:
        return []
    kind = "max_delay/setup" if check == "setup" else "min_delay/hold"
    groups = []
    for number, line in enumerate(lines, start=1):
        opened = re.fullmatch(rf"{kind} group (.+)", line)
        row = re.fullmatch(r"(\S+) \((\S+)\)\s+(-?\d+\.\d)\s+(-?\d+\.\d)\s+(-?\d+\.\d) \((MET|VIOLATED)\)", line)
        if opened:
            groups.append({"group": opened.group(1)})
        elif row and groups and "slack" not in groups[-1]:
            groups[-1].update(endpoint=row.group(1), slack=float(row.group(5)))
        elif not (not line.strip() or re.fullmatch(r"-+", line) or line.split() == ["Required", "Actual"]
                  or line.split() == ["Endpoint", "Delay", "Delay", "Slack"]):
            fail(f"{path}:{number}: unparsed line '{line}'")
    for found in groups:
        if "slack" not in found:
            fail(f"{path}: group {found['group']} has no endpoint")
    if not groups:
        fail(f"{path}: missing path groups")
    return [found for found in groups if "slack" in found]


def path_line(found):
    crossing = "x" if len(set(found["domains"])) > 1 else " "
    slack = "-" if found["slack"] is None else f"{found['slack']:8.1f}"
    return (f"  {slack} {crossing} {found.get('start', '-')} -> {found.get('end', '-')}"
            f" [{found.get('group', '-')}; {' > '.join(found['domains'])}]")


# --------------------------------------------------------------------------
# Flat timing
# --------------------------------------------------------------------------
def check_timing(args):
    reports = pathlib.Path(args.reports)
    table = []
    worst = []
    group_lines = []
    exceptions = []
    sessions = []
    for mode in MODES:
        for corner in CORNERS:
            name = f"{mode}_{corner.lower()}"
            sessions.append((f"timing_{name}", read_session(reports, f"timing_{name}")))
            rows = read_table(reports / f"timing_{name}.rpt",
                              ["mode", "corner", "check", "wns_ps", "tns_ps", "failing"],
                              [mode, corner, r"setup|hold", NUMBER, NUMBER, COUNT])
            exceptions += read_table(reports / f"timing_{name}_exceptions.rpt",
                                     ["mode", "corner", "copies", "action", "command"],
                                     [mode, corner, r"\d+|-", r"copy|top", r".+"])
            for check in ["setup", "hold"]:
                row = [row for row in rows if row["check"] == check]
                if len(row) != 1:
                    fail(f"timing_{name}.rpt: missing {check} row")
                    continue
                row = row[0]
                wns = float(row["wns_ps"])
                heading, paths = read_paths(
                    reports / f"timing_{name}_{check}.rpt",
                    rf"Worst (\d+) endpoints of {check} in mode {mode} at {corner}", r"Path (\d+) of (\d+)")
                if heading and (int(heading.group(1)) != PATH_COUNT or len(paths) != PATH_COUNT):
                    fail(f"timing_{name}_{check}.rpt: {len(paths)} paths, not {PATH_COUNT}")
                slacks = [found["slack"] for found in paths if found["slack"] is not None]
                if slacks and abs(slacks[0] - wns) > 0.1:
                    fail(f"timing_{name}_{check}.rpt: worst path slack {slacks[0]} ps, summary {wns} ps")
                if slacks != sorted(slacks):
                    fail(f"timing_{name}_{check}.rpt: paths not in order of slack")
                groups = read_groups(reports / f"timing_{name}_{check}_groups.rpt", check)
                if groups and abs(min(found["slack"] for found in groups) - wns) > 0.1:
                    fail(f"timing_{name}_{check}_groups.rpt: worst group slack differs from {wns} ps")
                crossing = sum(len(set(found["domains"])) > 1 for found in paths)
                label = f"{mode} {corner} {check}"
                if wns < args.min_slack:
                    fail(f"{label}: worst slack {wns:.1f} ps, under {args.min_slack:g} ps")
                    result = "FAIL"
                else:
                    passed(f"{label}: worst slack {wns:.1f} ps, at least {args.min_slack:g} ps")
                    result = "pass"
                table.append(f"{mode:<6} {corner:<6} {check:<6} {wns:10.1f} {float(row['tns_ps']):14.1f}"
                             f" {int(row['failing']):8d} {crossing:4d} of {len(paths):<3d} {result}")
                worst.append((label, paths))
                group_lines.append(label)
                group_lines += [f"  {found['slack']:8.1f} {found['group']:<12} {found['endpoint']}"
                                for found in sorted(groups, key=lambda found: found["slack"])]

    for row in exceptions:
        if row["action"] == "copy" and row["copies"] != str(len(PARTITIONS)):
            fail(f"exception set on {row['copies']} copies, not {len(PARTITIONS)}: {row['command']}")

    slew_limits = []
    for sdc in args.sdc:
        text = pathlib.Path(sdc).read_text().replace("\\\n", " ")
        for number, line in enumerate(text.splitlines(), start=1):
            if re.match(r"\s*set_max_transition\b.*-clock_path", line):
                slew_limits.append(f"{sdc}:{number}")
    if slew_limits:
        fail(f"clock slew limits set ({', '.join(slew_limits)}), and no clock slew check is made")
        slew_note = f"Clock slew limits are set in {', '.join(slew_limits)}, and no clock slew check is made."
    else:
        passed(f"no set_max_transition -clock_path in {', '.join(args.sdc)}")
        slew_note = (f"No constraint file sets set_max_transition -clock_path ({', '.join(args.sdc)} read), "
                     "so no clock slew check is made.")

    if args.port_mean == "signoff":
        basis = ["The top's constraints are read with the partitions' clock roots disabled, so port budgets count",
                 "from the mean clock arrival at the top's own registers, as in sign-off."]
    else:
        basis = ["The top's constraints are read as they stand, so port budgets count from the mean clock arrival",
                 "at every register of the clock, the partitions' included."]
    lines = ["Flat timing of alunite_rc with its eight rc_lane copies, one mode and corner a session."] + basis + [
             f"Limit: worst slack at least {args.min_slack:g} ps. Crossing: paths of the worst "
             f"{PATH_COUNT} that run between the top and a partition.", "",
             f"{'mode':<6} {'corner':<6} {'check':<6} {'wns_ps':>10} {'tns_ps':>14} {'failing':>8} "
             f"{'crossing':<10} result"]
    lines += table
    lines += ["", "Worst endpoint of each path group, slack in ps:"] + group_lines
    lines += ["", "Worst paths, slack in ps, x where the path crosses a partition boundary:"]
    for label, paths in worst:
        lines.append(label)
        lines += [path_line(found) for found in paths]
    lines += ["", "Partition exceptions:"]
    lines += [f"  {row['mode']:<6} {row['corner']:<3} {row['action']:<5} {row['command']}" for row in exceptions]
    lines += ["", slew_note, ""] + session_lines(sessions)
    return lines


# --------------------------------------------------------------------------
# Clock insertion and skew
# --------------------------------------------------------------------------
def check_clocks(args):
    reports = pathlib.Path(args.reports)
    limits = {
        ("core_clk", "flat"): (args.max_insertion, args.max_skew),
        ("cfg_clk", "top"): (args.max_insertion, None),
        ("cfg_clk", "to_core"): (None, args.max_skew),
    }
    for partition, lane in zip(PARTITIONS, LANES):
        limits[("core_clk", partition)] = (None, args.max_partition_skew)
        limits[(f"lane{lane}_clk", partition)] = (args.max_lane_insertion, args.max_lane_skew)
    expected = [("core_clk", "top"), ("core_clk", "srams")] + [("core_clk", p) for p in PARTITIONS]
    expected += [("core_clk", "flat"), ("cfg_clk", "top"), ("cfg_clk", "to_core")]
    expected += [(f"lane{lane}_clk", p) for lane, p in zip(LANES, PARTITIONS)]

    header = ["clock", "corner", "group", "sinks", "min_ps", "max_ps", "mean_ps", "skew_ps"]
    table = []
    sessions = []
    for corner in CORNERS:
        name = f"clocks_{corner.lower()}"
        sessions.append((name, read_session(reports, name)))
        rows = read_table(reports / f"{name}.rpt", header,
                          [r"\w+", corner, r"\w+", COUNT, NUMBER, NUMBER, NUMBER, NUMBER])
        found = {(row["clock"], row["group"]): row for row in rows}
        for key in found:
            if key not in expected:
                fail(f"{name}.rpt: unexpected row {' '.join(key)}")
        for key in expected:
            if key not in found:
                fail(f"{name}.rpt: missing row {' '.join(key)}")
                continue
            row = found[key]
            latest = float(row["max_ps"])
            skew = float(row["skew_ps"])
            insertion_limit, skew_limit = limits.get(key, (None, None))
            result = "-"
            label = f"{key[0]} {key[1]} {corner}"
            for value, limit, what in [(latest, insertion_limit, "latest insertion"), (skew, skew_limit, "skew")]:
                if limit is None:
                    continue
                if value > limit:
                    fail(f"{label}: {what} {value:.1f} ps, over {limit:g} ps")
                    result = "FAIL"
                else:
                    passed(f"{label}: {what} {value:.1f} ps, at most {limit:g} ps")
                    result = "pass" if result != "FAIL" else result
            limit_text = "/".join("-" if limit is None else f"{limit:g}" for limit in (insertion_limit, skew_limit))
            table.append(f"{key[0]:<10} {key[1]:<8} {corner:<6} {int(row['sinks']):6d} {float(row['min_ps']):8.1f}"
                         f" {latest:8.1f} {float(row['mean_ps']):8.1f} {skew:8.1f} {limit_text:>9} {result}")

    lines = ["Clock insertion and skew of the routed, extracted flat design in functional mode.",
             "Insertion is the rising edge's arrival at each register or SRAM clock pin from the edge at the",
             "clock's own pin, midway between early and late arrival; skew is its spread over the group.",
             "Groups: top (the top's registers and SRAMs), srams (the SRAMs alone), u_laneK (one partition),",
             "flat (top and all partitions), to_core (cfg_clk with every core_clk sink).", "",
             f"{'clock':<10} {'group':<8} {'corner':<6} {'sinks':>6} {'min_ps':>8} {'max_ps':>8} {'mean_ps':>8}"
             f" {'skew_ps':>8} {'limits':>9} result"]
    lines += table
    lines += ["", "Limits are the latest insertion and the skew, in ps."]
    lines += [""] + session_lines(sessions)
    return lines


# --------------------------------------------------------------------------
# Lane-pin timing
# --------------------------------------------------------------------------
# A lane input's path must start at the edge of its clock pin, with no
# clock tree ahead of the port, and change 450 ps (setup) or 0 ps (hold)
# after it.
LANE_LAUNCH = {"setup": (r"lane{}_clk", 450.0), "hold": (r"lane{}_pin_clk", 0.0)}


def lane_launch_fault(found, lane, check):
    clock, external = LANE_LAUNCH[check]
    launch = dict(found.get("launch", []))
    edge = next((phrase for phrase in launch if re.fullmatch(r"clock \S+ \(rise edge\)", phrase)), None)
    if edge != f"clock {clock.format(lane)} (rise edge)":
        return f"starts at '{edge}', not at {clock.format(lane)}"
    network = next((delay for phrase, delay in launch.items() if phrase.startswith("clock network delay")), None)
    if network is None or abs(network) > 0.05:
        return f"has {network} ps of clock network delay ahead of the port, not 0"
    if abs(launch.get("input external delay", float("nan")) - external) > 0.05:
        return f"has an input external delay of {launch.get('input external delay')} ps, not {external:g}"
    return None


def check_lane_pins(args):
    reports = pathlib.Path(args.reports)
    header = ["lane", "corner", "ports", "endpoints", "outside", "setup_ps", "hold_ps", "arrival_ps", "required_ps"]
    table = []
    worst = []
    sessions = []
    for corner in CORNERS:
        name = f"lane_pins_{corner.lower()}"
        sessions.append((name, read_session(reports, name)))
        rows = read_table(reports / f"{name}.rpt", header,
                          [r"\d", corner, COUNT, COUNT, COUNT, NUMBER, NUMBER, NUMBER, NUMBER])
        heading, paths = read_paths(reports / f"{name}_paths.rpt",
                                    rf"Worst setup and hold path of each lane at {corner}",
                                    r"Lane (\d) (setup|hold)")
        by_lane = {found["label"]: found for found in paths}
        found_lanes = {row["lane"]: row for row in rows}
        for lane in LANES:
            if lane not in found_lanes:
                fail(f"{name}.rpt: missing lane {lane}")
                continue
            row = found_lanes[lane]
            if int(row["ports"]) != LANE_PORTS:
                fail(f"{name}.rpt: lane {lane} has {row['ports']} inputs timed, not {LANE_PORTS}")
            if int(row["outside"]):
                notes.append(f"lane {lane} at {corner}: {row['outside']} registers reached outside its capture stage")
            result = "pass"
            for check in ["setup", "hold"]:
                slack = float(row[f"{check}_ps"])
                limit = args.min_setup if check == "setup" else args.min_hold
                found = by_lane.get((lane, check))
                if found is None:
                    fail(f"{name}_paths.rpt: missing lane {lane} {check} path")
                elif found["slack"] is not None and abs(found["slack"] - slack) > 0.1:
                    fail(f"{name}_paths.rpt: lane {lane} {check} path slack {found['slack']}, table {slack}")
                if found is not None:
                    worst.append((f"lane {lane} {corner} {check}", found))
                    launch_fault = lane_launch_fault(found, lane, check)
                    if launch_fault:
                        fail(f"{name}_paths.rpt: lane {lane} {check} path {launch_fault}")
                        result = "FAIL"
                if slack < limit:
                    fail(f"lane {lane} {corner}: {check} slack {slack:.1f} ps, under {limit:g} ps")
                    result = "FAIL"
                else:
                    passed(f"lane {lane} {corner}: {check} slack {slack:.1f} ps, at least {limit:g} ps")
            table.append(f"{lane:<4} {corner:<6} {int(row['ports']):5d} {int(row['endpoints']):9d}"
                         f" {float(row['setup_ps']):9.1f} {float(row['hold_ps']):9.1f}"
                         f" {float(row['arrival_ps']):10.1f} {float(row['required_ps']):11.1f} {result}")

    lines = ["Lane data and marker inputs of alunite_rc, flat, timed from the rising edge at each laneK_clk pin",
             "with propagated clocks: data change 0 ps (hold) to 450 ps (setup) after that edge.",
             f"Limits: setup slack at least {args.min_setup:g} ps, hold slack at least {args.min_hold:g} ps. "
             "arrival and required are those of the worst hold path.", "",
             f"{'lane':<4} {'corner':<6} {'ports':>5} {'endpoints':>9} {'setup_ps':>9} {'hold_ps':>9}"
             f" {'arrival_ps':>10} {'required_ps':>11} result"]
    lines += table
    lines += ["", "Worst path of each lane and check, slack in ps:"]
    lines += [f"{label}\n{path_line(found)}" for label, found in worst]
    if notes:
        lines += [""] + notes
    lines += [""] + session_lines(sessions)
    return lines


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    timing = commands.add_parser("timing")
    timing.add_argument("--min-slack", type=float, required=True)
    timing.add_argument("--sdc", nargs="+", required=True)
    timing.add_argument("--port-mean", choices=["all", "signoff"], default="all")
    clocks = commands.add_parser("clocks")
    clocks.add_argument("--max-insertion", type=float, required=True)
    clocks.add_argument("--max-skew", type=float, required=True)
    clocks.add_argument("--max-partition-skew", type=float, required=True)
    clocks.add_argument("--max-lane-insertion", type=float, required=True)
    clocks.add_argument("--max-lane-skew", type=float, required=True)
    lane_pins = commands.add_parser("lane-pins")
    lane_pins.add_argument("--min-setup", type=float, required=True)
    lane_pins.add_argument("--min-hold", type=float, required=True)
    for command in [timing, clocks, lane_pins]:
        command.add_argument("--reports", required=True)
        command.add_argument("--summary", required=True)
    args = parser.parse_args()

    check = {"timing": check_timing, "clocks": check_clocks, "lane-pins": check_lane_pins}[args.command]
    lines = check(args)
    summary = pathlib.Path(args.summary)
    summary.parent.mkdir(parents=True, exist_ok=True)
    summary.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    if failures:
        print(f"flat_check {args.command}: {len(failures)} checks failed, summary in {summary}")
        sys.exit(1)
    print(f"flat_check {args.command}: all checks passed, summary in {summary}")


if __name__ == "__main__":
    main()
