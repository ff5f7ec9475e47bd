#!/usr/bin/env python3
# ==========================================================================
# gray_check.py
# Holds the Gray pointer buses to their limits
# ==========================================================================

import argparse
import os
import re
import sys
import time

# --------------------------------------------------------------------------
# Limits
# --------------------------------------------------------------------------
# Alunite-RC specification, section 7.3
MAX_SPREAD_PS = 200.0
MAX_DELAY_PS  = 800.0
BUS_BITS      = 4

CORNER_NAMES = {"slow": "SS", "fast": "FF"}

failures = []


def fail(message):
    failures.append(message)
    print("FAIL  " + message)


def passed(message):
    print("pass  " + message)


# --------------------------------------------------------------------------
# Reader
# --------------------------------------------------------------------------
NUMBER = r"(-?\d+\.\d+|---)"
LINES = {
    "design": re.compile(r"^design (\S+)$"),
    "corner": re.compile(r"^corner (\S+)$"),
    "unit": re.compile(r"^unit (\S+)$"),
    "input": re.compile(r"^input (\S+)$"),
    "bit": re.compile(r"^bit (\S+) (\d+) (\S+) (\S+) " + " ".join([NUMBER] * 6) + "$"),
    "fault": re.compile(r"^bit (\S+) (\d+) (.*(?:none|captures \d+|unclocked))$"),
    "end": re.compile(r"^end (\d+)$"),
}


def value(text):
    return None if text == "---" else float(text)


def read_report(path, design, corner):
    report = {"inputs": [], "buses": {}}
    where = f"{design} {corner}"
    if not os.path.isfile(path):
        fail(f"{where}: no report {path}")
        return None
    report["written"] = time.strftime("%Y-%m-%d %H:%M UTC", time.gmtime(os.path.getmtime(path)))
    ended = None
    count = 0
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        kind, match = next(((kind, pattern.match(line)) for kind, pattern in LINES.items()
                            if pattern.match(line)), (None, None))
        if kind is None:
            fail(f"{where}: line {number} of {path} is not understood: {line!r}")
        elif kind in ("design", "corner", "unit"):
            report[kind] = match.group(1)
        elif kind == "input":
            report["inputs"].append(match.group(1))
        elif kind == "fault":
            fail(f"{where}: {match.group(1)} bit {match.group(2)} has no single timed capture ({match.group(3)})")
            count += 1
        elif kind == "bit":
            bus, index, clock, capture = match.group(1), int(match.group(2)), match.group(3), match.group(4)
            insertion_early, insertion_late, rise_early, rise_late, fall_early, fall_late = \
                [value(text) for text in match.groups()[4:]]
            lates = [arrival for arrival in (rise_late, fall_late) if arrival is not None]
            earlies = [arrival for arrival in (rise_early, fall_early) if arrival is not None]
            count += 1
            if insertion_late is None or not lates or not earlies:
                fail(f"{where}: {bus} bit {index} has no arrival of {clock}")
                continue
            if index in report["buses"].get(bus, {}):
                fail(f"{where}: {bus} bit {index} is reported twice")
            report["buses"].setdefault(bus, {})[index] = {
                "clock": clock,
                "capture": capture,
                "insertion": insertion_late,
                "late": max(lates),
                "early": min(earlies),
            }
        elif kind == "end":
            ended = int(match.group(1))
    if report.get("design") != design or report.get("corner") != corner:
        fail(f"{where}: {path} holds design {report.get('design')} at corner {report.get('corner')}")
    if report.get("unit") != "ps":
        fail(f"{where}: {path} gives no time unit of ps")
    if ended is None:
        fail(f"{where}: {path} ends early, without its closing line")
    elif ended != count:
        fail(f"{where}: {path} counts {ended} bits and lists {count}")
    return report


# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------
def check_bus(where, bus, bits):
    prefix = bus[:-len("write_gray")]
    figures = {}
    if sorted(bits) != list(range(BUS_BITS)):
        fail(f"{where}: {bus} has bits {sorted(bits)}, not 0 to {BUS_BITS - 1}")
        return None
    for index, bit in sorted(bits.items()):
        wanted = f"{prefix}u_pointer_sync.stage1[{index}]"
        if not (bit["capture"].startswith(wanted) and bit["capture"].endswith("/D")):
            fail(f"{where}: {bus} bit {index} is captured at {bit['capture']}, not {wanted}")
        bit["pin_delay"] = bit["late"] - bit["insertion"]
        for figure, name in (("pin_delay", "from the clock pin"), ("late", f"from {bit['clock']}")):
            if bit[figure] > MAX_DELAY_PS:
                fail(f"{where}: {bus} bit {index} takes {bit[figure]:.1f} ps {name}, over {MAX_DELAY_PS:.0f} ps")
    latest = max(bit["late"] for bit in bits.values())
    figures["spread"] = latest - min(bit["early"] for bit in bits.values())
    figures["skew"] = latest - min(bit["late"] for bit in bits.values())
    figures["delay"] = max(bit["late"] for bit in bits.values())
    figures["pin_delay"] = max(bit["pin_delay"] for bit in bits.values())
    if figures["spread"] > MAX_SPREAD_PS:
        fail(f"{where}: {bus} arrivals spread over {figures['spread']:.1f} ps, over {MAX_SPREAD_PS:.0f} ps")
    return figures


def check_design(design, corner, report, expected):
    where = f"{design} {corner}"
    found = set(report["buses"])
    for bus in sorted(set(expected) - found):
        fail(f"{where}: bus {bus} is missing")
    for bus in sorted(found - set(expected)):
        fail(f"{where}: bus {bus} is not one of the expected buses")
    results = {}
    for bus in sorted(found & set(expected), key=natural):
        before = len(failures)
        figures = check_bus(where, bus, report["buses"][bus])
        if figures is None:
            continue
        results[bus] = figures
        if len(failures) == before:
            passed(f"{where}: {bus}, delay at most {figures['pin_delay']:.1f} ps from the clock pin and "
                   f"{figures['delay']:.1f} ps from the port, spread {figures['spread']:.1f} ps")
    return results


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# --------------------------------------------------------------------------
# Document
# --------------------------------------------------------------------------
def table(columns, rows):
    widths = [max(len(str(cell)) for cell in [title] + [row[index] for row in rows])
              for index, title in enumerate(columns)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(title.ljust(width) for title, width in zip(columns, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def heading(text, mark):
    return f"{text}\n{mark * len(text)}"


def write_rst(path, designs, reports, results, period):
    name = os.path.basename(path)
    out = [
        ".. " + "=" * 74,
        f".. {name}",
        ".. Gray pointer bus report, written by flow/gray_check.py",
        ".. " + "=" * 74,
        "",
        "=" * 26,
        "Gray pointer bus report",
        "=" * 26,
        "",
        heading("1 Measurement", "="),
        "",
        "Each lane partition moves its elastic buffer's 4-bit Gray write pointer",
        "(``u_buffer.write_gray``) from lane_clk into core_clk through the",
        "two-stage synchronizer ``u_buffer.u_pointer_sync``. The figures below",
        "were read by flow/gray_report.tcl from the routed netlist and its",
        "extracted parasitics, with the functional constraints and propagated",
        "clocks, one corner a session. The flat top reads the partition's netlist",
        "and parasitics under each of its eight instances. The capture of each",
        "bit is the one D pin in the fanout of its write_gray flop, and is held",
        "to be the first stage of the same bit. The layout is that of the grade",
        f"whose core and lane clocks have a period of {period:g} ps.",
        "",
        "Times are in ps and count from the rising edge of the launch clock at",
        "its port, so they include the launch clock's insertion. The insertion is",
        "the late arrival at the clock pin of the write_gray flop. The pin delay",
        "is the late arrival at the D pin of the first synchronizer stage less",
        "that insertion, which is the delay that set_max_delay bounds. The port",
        "delay is the late arrival itself. The spread of a bus is its latest late",
        "arrival less its earliest early arrival over the four bits, each taken",
        "over both edges of the data. The skew is the same over the late arrivals",
        "alone.",
        "",
        f"Both delays are held to {MAX_DELAY_PS:.0f} ps and the spread to {MAX_SPREAD_PS:.0f} ps, at both corners",
        "(Alunite-RC specification, section 7.3).",
        "",
        "The buffer's data words also cross from lane_clk into core_clk, from",
        "``u_buffer.storage`` to ``u_buffer.read_word``. They are read only after",
        "the synchronized pointer passes them, so they are no Gray bus and are",
        "not reported here. Their delay is bounded by set_max_delay.",
        "",
    ]
    section = 2
    for design, title in designs:
        out += [heading(f"{section} {title}", "="), ""]
        sub = 1
        for corner in CORNER_NAMES:
            report = reports.get((design, corner))
            label = f"{section}.{sub} {CORNER_NAMES[corner]} corner"
            out += [heading(label, "-"), ""]
            sub += 1
            if report is None:
                out += ["No report was read for this corner.", ""]
                continue
            inputs = ", ".join(report["inputs"]) or "no inputs named"
            out += [f"The session read {inputs}, and wrote its report at {report['written']}.",
                    "The table gives each bit.", ""]
            rows = []
            for bus in sorted(report["buses"], key=natural):
                for index, bit in sorted(report["buses"][bus].items()):
                    rows.append([bus, index, f"{bit['insertion']:.1f}",
                                 f"{bit['late'] - bit['insertion']:.1f}", f"{bit['late']:.1f}",
                                 f"{bit['early']:.1f}"])
            out += [table(["Bus", "Bit", "Insertion", "Pin delay", "Port delay, late arrival",
                           "Early arrival"], rows), ""]
            figures = results.get((design, corner), {})
            rows = [[bus, f"{item['spread']:.1f}", f"{item['skew']:.1f}",
                     f"{item['pin_delay']:.1f}", f"{item['delay']:.1f}"]
                    for bus, item in sorted(figures.items(), key=lambda pair: natural(pair[0]))]
            out += ["The spread and the longest delays of each bus are given below.", "",
                    table(["Bus", "Spread", "Skew", "Longest pin delay", "Longest port delay"], rows), ""]
        section += 1
    out += [heading(f"{section} Result", "="), ""]
    if failures:
        out += ["The check failed on the following findings.", ""]
        out += [f"- {message}" for message in failures]
    else:
        out += ["Every bus meets both limits at both corners."]
    out.append("")
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w") as document:
        document.write("\n".join(out))


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--expect", nargs="+", required=True, metavar="DESIGN=BUSES")
    parser.add_argument("--titles", nargs="+", default=[], metavar="DESIGN=TITLE")
    parser.add_argument("--rst", required=True)
    parser.add_argument("--period", type=float, required=True)
    args = parser.parse_args()

    titles = dict(item.split("=", 1) for item in args.titles)
    expected = {}
    for item in args.expect:
        design, buses = item.split("=", 1)
        expected[design] = re.split(r"[,\s]+", buses.strip())

    for corner in args.corners:
        if corner not in CORNER_NAMES:
            fail(f"corner {corner} is not one of {sorted(CORNER_NAMES)}")
    for corner in CORNER_NAMES:
        if corner not in args.corners:
            fail(f"corner {corner} is not checked")

    reports = {}
    results = {}
    for design, buses in expected.items():
        for corner in args.corners:
            path = os.path.join(args.reports, f"{design}_{corner}.rpt")
            report = read_report(path, design, corner)
            if report is None:
                continue
            reports[(design, corner)] = report
            results[(design, corner)] = check_design(design, corner, report, buses)

    designs = [(design, titles.get(design, design)) for design in expected]
    write_rst(args.rst, designs, reports, results, args.period)
    if failures:
        print(f"gray_check: {len(failures)} checks failed, see {args.rst}")
        sys.exit(1)
    print(f"gray_check: all buses within their limits, see {args.rst}")


if __name__ == "__main__":
    main()
