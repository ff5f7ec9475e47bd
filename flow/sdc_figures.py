#!/usr/bin/env python3
# ==========================================================================
# sdc_figures.py
# Top constraint figures against the partition's own
# ==========================================================================

import argparse
import pathlib
import re
import sys

failures = []


def fail(message):
    failures.append(message)
    print("FAIL  " + message)


def passed(message):
    print("pass  " + message)


NUMBER = r"-?\d+(\.\d+)?"

# --------------------------------------------------------------------------
# Top constraints
# --------------------------------------------------------------------------
# Each figure stands on one line of its own, outside comments. A figure
# that follows the partition's layout may be given for each grade, as
# [dict get {PERIOD N ...} $period], for each layout and grade, as
# [dict get {LAYOUT,PERIOD N ...} $lane_layout,$period], or held in a
# variable set so.
SDC_LINES = {
    "lane_insertion": (r"set\s+lane_insertion\s+(.+)", "set lane_insertion N"),
    "scan_en_bound": (r"set_max_delay\s+(\S+)\s+-ignore_clock_latency\s+-from\s+\[get_ports scan_en\]"
                      r"\s+-to\s+\$lane_scan_en", "set_max_delay N ... -to $lane_scan_en"),
    "static_bound": (r"set_max_delay\s+(\S+)\s+-ignore_clock_latency\s+-from\s+\$scan_static",
                     "set_max_delay N ... -from $scan_static"),
}
VARIABLE = r"set\s+(\w+)\s+(.+)"
BY_GRADE = r"\[dict get \{([-\d.\s]+)\} \$period\]"
BY_LAYOUT = r"\[dict get \{([-\w.,\s]+)\} \$lane_layout,\$period\]"


def grade_value(path, number, text, variables, period, layout):
    """A figure as written, a variable set before, or its entry for the layout and grade."""
    if text.startswith("$"):
        name = text[1:]
        if name not in variables:
            fail(f"{path}:{number}: ${name} is not set before its use")
            return None
        number, text = variables[name]
    match = re.fullmatch(BY_LAYOUT, text)
    if match:
        fields = match.group(1).split()
        table = dict(zip(fields[0::2], fields[1::2]))
        if len(fields) % 2 or not all(re.fullmatch(NUMBER, f) for f in fields[1::2]):
            fail(f"{path}:{number}: '{text}' is no table of layouts, periods and figures")
            return None
        entry = table.get(f"{layout},{period:g}")
        if entry is None:
            fail(f"{path}:{number}: '{text}' has no figure for layout {layout} at {period:g} ps")
            return None
        return float(entry)
    match = re.fullmatch(BY_GRADE, text)
    if match:
        fields = match.group(1).split()
        table = dict(zip(fields[0::2], fields[1::2]))
        if len(fields) % 2 or not all(re.fullmatch(NUMBER, f) for f in fields):
            fail(f"{path}:{number}: '{text}' is no table of periods and figures")
            return None
        entry = table.get(f"{period:g}")
        if entry is None:
            fail(f"{path}:{number}: '{text}' has no figure for the period of {period:g} ps")
            return None
        return float(entry)
    if not re.fullmatch(NUMBER, text):
        fail(f"{path}:{number}: '{text}' is no number")
        return None
    return float(text)


def read_sdc(path, period, layout):
    if not path.is_file():
        fail(f"{path}: missing constraints")
        return {}
    found = {name: [] for name in SDC_LINES}
    variables = {}
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        text = line.strip()
        if text.startswith("#"):
            continue
        match = re.fullmatch(VARIABLE, text)
        if match:
            variables[match.group(1)] = (number, match.group(2).strip())
        for name, (pattern, _) in SDC_LINES.items():
            match = re.fullmatch(pattern, text)
            if match:
                found[name].append((number, match.group(1).strip()))
    figures = {}
    for name, (_, form) in SDC_LINES.items():
        lines = found[name]
        if not lines:
            fail(f"{path}: no line {form}")
        elif len(lines) > 1:
            fail(f"{path}: {len(lines)} lines {form}, at {', '.join(str(n) for n, _ in lines)}")
        else:
            figure = grade_value(path, lines[0][0], lines[0][1], variables, period, layout)
            if figure is not None:
                figures[name] = figure
    return figures


# --------------------------------------------------------------------------
# Partition session
# --------------------------------------------------------------------------
HEADER = ["figure", "conditions", "clock", "registers", "value_ps", "at"]
PATTERNS = [r"scan_en_path|scan_en_arc|scan_en_latency|lane_insertion", r"ideal|driven", r"\w+", r"\d+",
            NUMBER, r"\S+"]


def read_report(path):
    if not path.is_file():
        fail(f"{path}: missing report")
        return {}
    lines = path.read_text().splitlines()
    if not lines or lines[0].split() != HEADER:
        fail(f"{path}: missing header '{' '.join(HEADER)}'")
        return {}
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if len(fields) != len(HEADER) or not all(re.fullmatch(p, f) for p, f in zip(PATTERNS, fields)):
            fail(f"{path}:{number}: unparsed line '{line}'")
            continue
        row = dict(zip(HEADER, fields))
        key = (row["figure"], row["conditions"], row["clock"])
        if key in rows:
            fail(f"{path}:{number}: second row {' '.join(key)}")
            continue
        rows[key] = row
    return rows


def value(rows, path, figure, conditions, clock):
    row = rows.get((figure, conditions, clock))
    if row is None:
        fail(f"{path}: missing row {figure} {conditions} {clock}")
        return None
    return float(row["value_ps"])


# --------------------------------------------------------------------------
# Timing view
# --------------------------------------------------------------------------
# The setup arcs of scan_en at ideal slews on both pins, the first entry of
# each table, by related clock pin
def block(text, start):
    opening = text.index("{", start)
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:position]
    raise ValueError("unbalanced braces")


def read_view(path, cell):
    if not path.is_file():
        fail(f"{path}: missing timing view")
        return {}
    text = path.read_text()
    templates = {}
    for match in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{([^}]*)\}", text):
        body = match.group(2)
        variables = re.findall(r"variable_\d\s*:\s*(\w+)", body)
        firsts = [float(index.split(",")[0]) for index in re.findall(r'index_\d\s*\(\s*"([^"]*)"', body)]
        templates[match.group(1)] = (variables, firsts)

    cell_match = re.search(r'cell\s*\(\s*"?%s"?\s*\)' % re.escape(cell), text)
    if not cell_match:
        fail(f"{path}: no cell {cell}")
        return {}
    cell_text = block(text, cell_match.start())
    pin_match = re.search(r'pin\s*\(\s*"?scan_en"?\s*\)', cell_text)
    if not pin_match:
        fail(f"{path}: no pin scan_en in cell {cell}")
        return {}
    pin_text = block(cell_text, pin_match.start())

    arcs = {}
    for timing in re.finditer(r"timing\s*\(\s*\)", pin_text):
        body = block(pin_text, timing.start())
        kind = re.search(r"timing_type\s*:\s*(\w+)", body)
        related = re.search(r'related_pin\s*:\s*"?(\w+)"?', body)
        if not kind or kind.group(1) != "setup_rising":
            continue
        if not related:
            fail(f"{path}: a setup arc of scan_en names no related pin")
            continue
        for table in re.finditer(r"(rise|fall)_constraint\s*\(\s*(\w+)\s*\)", body):
            variables, firsts = templates.get(table.group(2), ([], []))
            if sorted(variables) != ["constrained_pin_transition", "related_pin_transition"] or firsts != [0, 0]:
                fail(f"{path}: table {table.group(2)} of scan_en has no entry at ideal slews")
                continue
            values = re.search(r'values\s*\(\s*"\s*(' + NUMBER + r")", block(body, table.start()))
            if not values:
                fail(f"{path}: unparsed {table.group(1)} table of scan_en against {related.group(1)}")
                continue
            clock = related.group(1)
            arcs[clock] = max(arcs.get(clock, float("-inf")), float(values.group(1)))
    if not arcs:
        fail(f"{path}: no setup arc of scan_en")
    return arcs


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--view", required=True)
    parser.add_argument("--cell", default="rc_lane")
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--view-tolerance", type=float, required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--period", type=float, required=True)
    parser.add_argument("--layout", default="release")
    args = parser.parse_args()

    sdc_path = pathlib.Path(args.sdc)
    report_path = pathlib.Path(args.report)
    view_path = pathlib.Path(args.view)
    sdc = read_sdc(sdc_path, args.period, args.layout)
    rows = read_report(report_path)
    view = read_view(view_path, args.cell)

    lines = ["Partition figures in the top's functional constraints, against the final partition at SS.",
             f"Constraints {sdc_path} at the period of {args.period:g} ps, layout {args.layout}, partition session {report_path}, "
             f"timing view {view_path}.", ""]

    # Session against view
    # The session must form the view's arcs at ideal slews, or the view was
    # written from another layout and the figures below mean nothing.
    session_clocks = sorted(clock for figure, conditions, clock in rows
                            if figure == "scan_en_arc" and conditions == "ideal")
    if rows and view and session_clocks != sorted(view):
        fail(f"scan_en setup arcs: the session has {session_clocks}, the view {sorted(view)}")
    lines.append("Setup arcs of scan_en at ideal slews, formed in the session and read from the view:")
    lines.append(f"{'clock':<10} {'session_ps':>10} {'view_ps':>8} {'difference_ps':>13} {'tolerance_ps':>12} result")
    for clock in sorted(set(session_clocks) & set(view)):
        formed = value(rows, report_path, "scan_en_arc", "ideal", clock)
        difference = formed - view[clock]
        label = f"scan_en setup arc against {clock}"
        if abs(difference) > args.view_tolerance:
            fail(f"{label}: {formed:.2f} ps in the session, {view[clock]:.2f} ps in the view, over "
                 f"{args.view_tolerance:g} ps apart")
            result = "FAIL"
        else:
            passed(f"{label}: {formed:.2f} ps in the session, {view[clock]:.2f} ps in the view")
            result = "pass"
        lines.append(f"{clock:<10} {formed:10.2f} {view[clock]:8.2f} {difference:13.2f} {args.view_tolerance:12g} "
                     f"{result}")

    # Partition figures
    # The top times scan_en to each partition pin against the bound, less
    # the view's worst setup arc there over both clocks. A flat reading
    # times the same path on to every register against the static bound,
    # less the register's setup time. Both agree where
    #   bound = static bound - (worst delay from the pin with setup - worst arc),
    # and the bracket is the clock arrival that the view nets out. Where one
    # register sets both worsts it is that register's early clock arrival.
    insertion = value(rows, report_path, "lane_insertion", "driven", "lane_clk")
    path_delay = value(rows, report_path, "scan_en_path", "driven", "all")
    driven = [value(rows, report_path, "scan_en_arc", "driven", clock) for clock in session_clocks]
    bound = None
    if path_delay is not None and driven and None not in driven and "static_bound" in sdc:
        worst_arc = max(driven)
        netted = path_delay - worst_arc
        bound = sdc["static_bound"] - netted
        clock = session_clocks[driven.index(worst_arc)]
        early = value(rows, report_path, "scan_en_latency", "driven", clock)
        lines += ["", f"With the driving cells, scan_en takes up to {path_delay:.2f} ps from the pin to a register"
                      f" with its setup, and its worst setup arc is {worst_arc:.2f} ps against {clock}",
                  f"(a register whose early {clock} arrival is {early:.2f} ps).",
                  f"The view nets {netted:.2f} ps of clock arrival out of the {sdc['static_bound']:g} ps static"
                  f" bound, which leaves {bound:.2f} ps to the pins."]

    lines += ["", f"{'figure':<22} {'sdc_ps':>7} {'partition_ps':>12} {'difference_ps':>13} {'tolerance_ps':>12} result"]
    for label, name, partition, tighter in [("lane_clk insertion", "lane_insertion", insertion, 1),
                                            ("scan_en bound to pins", "scan_en_bound", bound, -1)]:
        if name not in sdc or partition is None:
            fail(f"{label}: not compared, a figure is missing")
            lines.append(f"{label:<22} {'-':>7} {'-':>12} {'-':>13} {args.tolerance:12g} FAIL")
            continue
        difference = sdc[name] - partition
        text = (f"{label}: {sdc[name]:g} ps in the constraints, {partition:.2f} ps from the partition, "
                f"{abs(difference):.2f} ps apart")
        if abs(difference) > args.tolerance:
            effect = "tighter" if difference * tighter > 0 else "looser"
            fail(f"{text}, over {args.tolerance:g} ps, so the top's own timing is {effect} than flat timing")
            result = "FAIL"
        else:
            passed(f"{text}, at most {args.tolerance:g} ps")
            result = "pass"
        lines.append(f"{label:<22} {sdc[name]:7g} {partition:12.2f} {difference:13.2f} {args.tolerance:12g} {result}")

    summary = pathlib.Path(args.summary)
    summary.parent.mkdir(parents=True, exist_ok=True)
    summary.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    if failures:
        print(f"sdc_figures: {len(failures)} checks failed, summary in {summary}")
        sys.exit(1)
    print(f"sdc_figures: all checks passed, summary in {summary}")


if __name__ == "__main__":
    main()
