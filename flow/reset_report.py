#!/usr/bin/env python3
# ==========================================================================
# reset_report.py
# Reset report of the testbench's phase run
# ==========================================================================

import argparse
import os
import re
import sys
import textwrap

# --------------------------------------------------------------------------
# Figures
# --------------------------------------------------------------------------
# Latency spread across resets, Alunite-RC specification, section 6
MAX_LATENCY_SPREAD = 1
RESETS             = 20
LANES              = 8
MARKER_PERIOD      = 128
PERIOD_NS          = 1.0
MAKE_TARGET        = "make reset-report"

# LANE_STATUS bits 20 to 17, as the record gives them
FLAG_NAMES = [(8, "alignment error"), (4, "marker error"), (2, "underflow"), (1, "overflow")]
ALIGNMENT_ERROR = 8

failures = []


def fail(message):
    failures.append(message)
    print("FAIL  " + message)


# --------------------------------------------------------------------------
# Log reader
# --------------------------------------------------------------------------
INTEGER = r"\d+"
REAL    = r"\d+\.\d+"
HEX     = r"[0-9a-f]"


def listed(item):
    return rf"{item}(?:,{item}){{{LANES - 1}}}"


FIELDS = [
    ("reset", INTEGER, int),
    ("release_ns", REAL, float),
    ("ahead_ns", REAL, float),
    ("target", INTEGER, int),
    ("errors", HEX + HEX, lambda text: int(text, 16)),
    ("latency", INTEGER, int),
    ("phase_ns", listed(REAL), lambda text: [float(item) for item in text.split(",")]),
    ("skew", listed(INTEGER), lambda text: [int(item) for item in text.split(",")]),
    ("position", listed(INTEGER), lambda text: [int(item) for item in text.split(",")]),
    ("delay", listed(INTEGER), lambda text: [int(item) for item in text.split(",")]),
    ("aligned", listed("[01]"), lambda text: [int(item) for item in text.split(",")]),
    ("flags", listed(HEX), lambda text: [int(item, 16) for item in text.split(",")]),
]
RECORD = re.compile("^RESET_RECORD " + " ".join(f"{name}=({form})" for name, form, _ in FIELDS) + "$")
SEED = re.compile(r"^RESET_SEED (\d+)$")
SUMMARY = re.compile(r"^test (\S+): (\d+) words checked, (\d+) errors$")
SPREAD = re.compile(r"^FIGURE latency_spread_cycles (\d+)$")


def read_log(path):
    run = {"records": [], "seeds": [], "summary": None, "spread": None, "last": None, "bench_fail": False}
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if line.strip():
            run["last"] = line.strip()
        if line.startswith("RESET_RECORD"):
            match = RECORD.match(line)
            if not match:
                fail(f"line {number} of {path} is not understood: {line!r}")
                continue
            run["records"].append({name: convert(text) for (name, _, convert), text in zip(FIELDS, match.groups())})
        elif line.startswith("RESET_SEED"):
            match = SEED.match(line)
            if not match:
                fail(f"line {number} of {path} is not understood: {line!r}")
                continue
            run["seeds"].append(int(match.group(1)))
        elif SUMMARY.match(line):
            run["summary"] = SUMMARY.match(line).groups()
        elif SPREAD.match(line):
            run["spread"] = int(SPREAD.match(line).group(1))
        elif line.strip() == "BENCH FAIL":
            run["bench_fail"] = True
    return run


# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------
def flag_text(value):
    return ", ".join(name for bit, name in FLAG_NAMES if value & bit)


def lane_list(lanes):
    return ("lane " if len(lanes) == 1 else "lanes ") + ", ".join(str(lane) for lane in lanes)


def check_run(run, path):
    if not run["seeds"]:
        fail(f"{path} has no RESET_SEED line")
    elif len(run["seeds"]) > 1:
        fail(f"{path} has {len(run['seeds'])} RESET_SEED lines")
    if run["summary"] is None:
        fail(f"{path} has no summary line of the testbench")
    elif run["summary"][0] != "phase":
        fail(f"{path} is a log of test {run['summary'][0]}, not of the phase test")
    elif int(run["summary"][2]) != 0:
        fail(f"{path}: the testbench counted {run['summary'][2]} errors")
    if run["bench_fail"]:
        fail(f"{path} holds BENCH FAIL")
    if run["last"] != "BENCH PASS":
        fail(f"{path} ends without BENCH PASS, its last line is {run['last']!r}")


def check_records(records):
    indices = [record["reset"] for record in records]
    for index in sorted(set(indices)):
        if indices.count(index) > 1:
            fail(f"reset {index} is recorded {indices.count(index)} times")
        if index >= RESETS:
            fail(f"reset {index} is beyond the {RESETS} resets of the run")
    for index in range(RESETS):
        if index not in indices:
            fail(f"reset {index} is missing")
    if len(records) < RESETS:
        fail(f"{len(records)} of {RESETS} resets recorded")
    if indices != sorted(indices):
        fail("resets are recorded out of order")

    for record in records:
        where = f"reset {record['reset']}"
        unaligned = [lane for lane in range(LANES) if not record["aligned"][lane]]
        if unaligned:
            fail(f"{where}: {lane_list(unaligned)} not aligned")
        if record["errors"]:
            fail(f"{where}: STATUS shows an alignment error on "
                 f"{lane_list([lane for lane in range(LANES) if record['errors'] >> lane & 1])}")
        for lane in range(LANES):
            flags = record["flags"][lane]
            if flags:
                fail(f"{where}: lane {lane} flags {flag_text(flags)}")
            expected = (record["target"] - record["position"][lane]) % MARKER_PERIOD
            if not flags & ALIGNMENT_ERROR and record["delay"][lane] != expected:
                fail(f"{where}: lane {lane} delay {record['delay'][lane]}, target and position give {expected}")


def check_latency(run):
    latencies = [record["latency"] for record in run["records"]]
    if not latencies:
        fail("no latency recorded")
        return None
    spread = max(latencies) - min(latencies)
    if spread > MAX_LATENCY_SPREAD:
        fail(f"latency spread {spread} cycles ({min(latencies)} to {max(latencies)}), over the "
             f"specification's limit of {MAX_LATENCY_SPREAD} cycle")
    if run["spread"] is None:
        fail("no FIGURE latency_spread_cycles line")
    elif run["spread"] != spread:
        fail(f"the records give a latency spread of {spread} cycles, the testbench printed {run['spread']}")
    return min(latencies), max(latencies), spread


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


def lane_table(records, field, shown):
    columns = ["Reset"] + [f"Lane {lane}" for lane in range(LANES)]
    rows = [[record["reset"]] + [shown(value) for value in record[field]] for record in records]
    return table(columns, rows)


def paragraph(text):
    return textwrap.fill(text, width=76)


def write_rst(path, log, run, latency, design, target):
    records = run["records"]
    low, high, spread = latency
    seed = run["seeds"][0]
    test, words, errors = run["summary"]
    title = f"Lane alignment over {RESETS} core resets"
    out = [
        ".. " + "=" * 74,
        f".. {os.path.basename(path)}",
        f".. Lane alignment and latency over {RESETS} core resets",
        ".. " + "=" * 74,
        f".. Generated by flow/reset_report.py from the log of {target}.",
        "",
        "=" * len(title),
        title,
        "=" * len(title),
        "",
        heading("1 Run", "="),
        "",
        paragraph(f"The top-level testbench runs {design} in its phase test. It gives each "
                  "lane clock a random phase against core_clk and each lane a random skew of 0 to 32 "
                  f"samples, and then releases the core reset {RESETS} times. Before each reset after "
                  "the first, every lane clock is delayed by a further random step of up to one period "
                  "and every skew is drawn again, and core_rst_n rises at a random time ahead of the "
                  "core edge that becomes edge r. After each release the testbench waits until all "
                  "eight lanes are aligned, reads STATUS, TARGET and every LANE_STATUS over AXI, and "
                  "measures the latency of one marker word. It prints one record for each reset, "
                  "which this report is made from."),
        "",
        "The table gives the run.",
        "",
        table(["Item", "Value"], [
            ["Design", "alunite_rc, RTL"],
            ["Testbench", f"alunite_rc_tb, test {test}"],
            ["Seed", seed],
            ["Command", f"``{target}``"],
            ["Log", log],
            ["Words checked", f"{int(words):,}"],
            ["Testbench result", f"BENCH PASS, {errors} errors"],
        ]),
        "",
        heading("2 Resets", "="),
        "",
        paragraph("The release is the time at which core_rst_n rose, and the time ahead is how long "
                  "before edge r it rose. The target is the position that the alignment unit "
                  "computed, read from TARGET. The error flags are the alignment errors of STATUS and "
                  "the sticky flags of every LANE_STATUS. The latency is counted in core cycles from "
                  "the lane clock edge that samples a marker word at the latest lane's pins to the "
                  "core edge that launches it on out_data (Alunite-RC specification, section 6). The "
                  "table gives each reset."),
        "",
    ]
    rows = []
    for record in records:
        flags = [f"lane {lane} {flag_text(value)}" for lane, value in enumerate(record["flags"]) if value]
        aligned = "yes" if all(record["aligned"]) else "no"
        rows.append([record["reset"], f"{record['release_ns']:.3f}", f"{record['ahead_ns']:.3f}",
                     record["target"], record["latency"], "; ".join(flags) or "none", aligned])
    out += [table(["Reset", "Release (ns)", "Ahead of edge r (ns)", "Target", "Latency (cycles)",
                   "Error flags", "All lanes aligned"], rows), ""]

    out += [
        heading("3 Lanes", "="),
        "",
        paragraph("The lane figures are given in four tables, with a row for each reset and a column "
                  "for each lane."),
        "",
        heading("3.1 Clock phase", "-"),
        "",
        paragraph("The clock phase is the delay in ns from a rising edge of core_clk to the next "
                  "rising edge of the lane clock. It is the phase drawn at the start with every step "
                  f"added so far, taken within the {PERIOD_NS:.1f} ns period. The table gives the "
                  "phase in each reset."),
        "",
        lane_table(records, "phase_ns", lambda value: f"{value % PERIOD_NS:.3f}"),
        "",
        heading("3.2 Skew", "-"),
        "",
        paragraph("The skew is the number of samples by which the testbench delays the lane's data. "
                  "The table gives the skew in each reset."),
        "",
        lane_table(records, "skew", str),
        "",
        heading("3.3 Marker position", "-"),
        "",
        paragraph("The marker position is LANE_STATUS[6:0], as each lane reported it over AXI once "
                  "all eight lanes were aligned. The table gives the position in each reset."),
        "",
        lane_table(records, "position", str),
        "",
        heading("3.4 Deskew delay", "-"),
        "",
        paragraph("The deskew delay in samples is LANE_STATUS[14:8], read over AXI with the position. "
                  f"It equals the target less the position, modulo {MARKER_PERIOD}, in every reset. "
                  "The table gives the delay in each reset."),
        "",
        lane_table(records, "delay", str),
        "",
        heading("4 Result", "="),
        "",
    ]
    if spread == 0:
        latency_text = f"the latency was {low} cycles after every reset"
    else:
        latency_text = f"the latency stayed within {low} to {high} cycles"
    out += [
        paragraph(f"All eight lanes were aligned after each of the {RESETS} resets, with no error "
                  f"flag, and {latency_text}. The latency spread of {spread} cycles meets the "
                  f"specification's limit of one cycle (Alunite-RC specification, section 6). The "
                  "table gives the figures."),
        "",
        table(["Figure", "Value", "Limit"], [
            ["Resets recorded", len(records), RESETS],
            ["Resets with all eight lanes aligned", sum(all(record["aligned"]) for record in records), RESETS],
            ["Resets with an error flag", sum(bool(record["errors"] or any(record["flags"])) for record in records), 0],
            ["Lowest latency (cycles)", low, ""],
            ["Highest latency (cycles)", high, ""],
            ["Latency spread (cycles)", spread, f"{MAX_LATENCY_SPREAD} or less"],
        ]),
        "",
        paragraph("The run simulates the RTL with the kit cells of the clock wrappers and without "
                  "cell delays. No netlist was simulated for this report."),
        "",
    ]
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w") as document:
        document.write("\n".join(out))


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--rst", required=True)
    parser.add_argument("--design", default="the RTL of alunite_rc")
    parser.add_argument("--target", default=MAKE_TARGET)
    args = parser.parse_args()

    if not os.path.isfile(args.log):
        fail(f"no log {args.log}")
        print("reset_report: no report written")
        sys.exit(1)

    run = read_log(args.log)
    check_run(run, args.log)
    check_records(run["records"])
    latency = check_latency(run)
    if failures:
        print(f"reset_report: {len(failures)} findings, no report written")
        sys.exit(1)

    write_rst(args.rst, args.log, run, latency, args.design, args.target)
    low, high, spread = latency
    print(f"reset_report: {RESETS} resets, all lanes aligned, latency {low} to {high} cycles, "
          f"spread {spread}, see {args.rst}")


if __name__ == "__main__":
    main()
