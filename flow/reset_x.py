#!/usr/bin/env python3
# ==========================================================================
# reset_x.py
# Top outputs through a minimum-length reset from X
# ==========================================================================

import argparse
import os
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_flush  # noqa: E402

# --------------------------------------------------------------------------
# Outputs and their rules
# --------------------------------------------------------------------------
# handshake  low at every sample of the reset and until edge r + 8, known
#            after it
# code       low by the end of the reset, known from edge r + 10
# clock      known and toggling by the end of the reset and from edge r + 10
# data       low by the end of the reset, known from edge r + 10
#
# Edge r + 10 is the first at which a port accepts a transfer, so a ready
# may rise from edge r + 8. A reset from
# X is judged by the handshake rule and from edge r + 10 alone: cfg_clk comes
# from a toggle without reset, which four-state simulation knows only once
# the release has cleared it, and the cfg registers are reset on the next
# cfg_clk edge. A reset from a running state is held to every rule.
#
# scan_out is left out. In functional mode it shows the last register of
# each chain, which has no meaning outside shift mode.
OUTPUTS = [
    ("axi_awready", "handshake", "write address ready"),
    ("axi_wready",  "handshake", "write data ready"),
    ("axi_bvalid",  "handshake", "write response valid"),
    ("axi_arready", "handshake", "read address ready"),
    ("axi_rvalid",  "handshake", "read data valid"),
    ("axi_bresp",   "code",      "write response code, read with axi_bvalid"),
    ("axi_rresp",   "code",      "read response code, read with axi_rvalid"),
    ("out_valid",   "code",      "qualifies each lane's out_data"),
    ("axi_aclk",    "clock",     "the interface clock of every AXI signal"),
    ("axi_rdata",   "data",      "AXI output, low while reset is held"),
    ("out_data",    "data",      "zero in every lane whose out_valid bit is low"),
]

# Core cycles at the end of a reset in which the clock must toggle
CLOCK_WINDOW = 8

# Core cycles from the release to the first edge that accepts a transfer,
# and to the edge that may raise a ready for it
LEAVE_CYCLES = 10
READY_CYCLES = 8
CORE_PERIOD_NS = 1.0


def fail(message):
    print(f"FAIL reset_x: {message}")
    sys.exit(1)


# --------------------------------------------------------------------------
# Faulty copy of the RTL
# --------------------------------------------------------------------------
def apply_patch(case, sources, out):
    folder = os.path.join(out, "source")
    shutil.rmtree(folder, ignore_errors=True)
    copies = []
    for source in sources:
        if os.path.isabs(source):
            copies.append(source)
            continue
        copy = os.path.join(folder, source)
        os.makedirs(os.path.dirname(copy), exist_ok=True)
        shutil.copy(source, copy)
        copies.append(copy)
    with open(case) as handle:
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", folder],
                                stdin=handle, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"{case} does not apply: {result.stdout.strip()} {result.stderr.strip()}")
    changed = [source for source, copy in zip(sources, copies) if open(source).read() != open(copy).read()]
    if not changed:
        fail(f"{case} changes no source")
    expected = []
    for line in open(case):
        if line.startswith("# expect"):
            expected.extend(line.split()[2:])
    if not expected:
        fail(f"{case} names no expected output (# expect NAME)")
    return copies, changed, expected


# --------------------------------------------------------------------------
# Samples
# --------------------------------------------------------------------------
def read_samples(log):
    samples = []
    ended = False
    for line in open(log):
        if line.startswith("samples end"):
            ended = True
            continue
        if not line.startswith("sample "):
            continue
        words = line.split()
        sample = {"time": float(words[1]), "phase": words[2]}
        for word in words[3:]:
            name, _, value = word.partition("=")
            if not value:
                return None, f"unparsed sample: {line.strip()[:80]}"
            sample[name] = value.lower()
        samples.append(sample)
    if not ended or not samples:
        return None, "the samples did not run to their end"
    return samples, None


def known(value):
    return all(bit in "01" for bit in value)


def low(value):
    return all(bit == "0" for bit in value)


def shown(value):
    """A value as sampled, or in short where it is wide"""
    if len(value) <= 8:
        return value
    if known(value):
        return f"0x{int(value, 2):x}"
    return f"{sum(1 for bit in value if bit not in '01')} bits X"


def invalid_lane_with_data(sample):
    """First lane whose out_valid bit is low and whose 36 data bits are not"""
    valid = sample["out_valid"][::-1]
    data = sample["out_data"][::-1]
    for lane in range(len(valid)):
        if valid[lane] == "0" and not low(data[36 * lane:36 * lane + 36]):
            return lane
    return None


def judge(name, group, reset, leaving, after, from_x):
    """Result line pieces of one output over the last reset and after it"""
    problems = []
    during = [sample[name] for sample in reset]
    later = [sample[name] for sample in after]

    if group == "handshake":
        if any(value != "0" for value in [sample[name] for sample in leaving]):
            problems.append("not low between the release and edge r + 8")

    # From which sample on the output holds its reset value
    settled = None
    settle_test = known if group in ("clock", "state") else low
    for index in range(len(during)):
        if all(settle_test(value) for value in during[index:]):
            settled = index
            break
    if group == "handshake" and settled != 0:
        problems.append("not low at every sample of the reset")
    elif settled is None and not from_x:
        problems.append("not " + ("known" if settle_test is known else "low") + " at the end of the reset")

    unknown = [index for index, value in enumerate(later) if not known(value)]
    if unknown:
        problems.append(f"unknown at {len(unknown)} of {len(later)} samples after the reset, "
                        f"first at {after[unknown[0]]['time']:.2f} ns")

    if group == "clock":
        if not from_x and not {"0", "1"} <= set(during[-2 * CLOCK_WINDOW:]):
            problems.append("not toggling at the end of the reset")
        if not {"0", "1"} <= set(later):
            problems.append("not toggling after the reset")

    if name == "out_data":
        for sample in after:
            lane = invalid_lane_with_data(sample)
            if lane is not None:
                problems.append(f"lane {lane} not zero while invalid at {sample['time']:.2f} ns")
                break

    settled_text = "-" if settled is None else f"{reset[settled]['time']:.2f}"
    return settled_text, during[-1], later[-1], problems


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--view", required=True)
    parser.add_argument("--sources", nargs="+", required=True)
    parser.add_argument("--cells")
    parser.add_argument("--resets", type=int, default=1)
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--bench-top", required=True)
    parser.add_argument("--simulate", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--out", required=True)
    parser.add_argument("--case")
    parser.add_argument("--expect-fail", action="store_true")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    for path in args.sources + [args.testbench]:
        if not os.path.isfile(path):
            fail(f"missing input {path}")

    lines = [f"Reset from X of alunite_rc, {args.view}"]
    sources = list(args.sources)
    expected = []
    if args.case:
        sources, changed, expected = apply_patch(args.case, sources, args.out)
        lines.append(f"case      {args.case}, applied to {', '.join(changed)}")
    if args.cells:
        sources = scan_flush.cell_models(args.cells, args.out) + sources

    file_list = os.path.join(args.out, "sources.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(os.path.abspath(source) for source in sources + [args.testbench]) + "\n")
    log = os.path.join(args.out, "simulation.log")
    status, seconds = scan_flush.simulate(args.simulate, file_list, args.bench_top,
                                          [f"+resets={args.resets}"], log, args.timeout)
    lines.append(f"resets    {args.resets}, each 16 cycles of core_clk and of every lane clock, clocks running")
    lines.append(f"run       {seconds:.0f} s, log {log}")

    problems = []
    samples = None
    if status is None:
        problems.append(f"simulation stopped after the {args.timeout} s limit")
    elif status != 0:
        problems.append(f"simulation ended with status {status}, see {log}")
    else:
        samples, error = read_samples(log)
        if error:
            problems.append(error)
            samples = None

    failed = []
    if samples:
        last_round = max(int(sample["round"]) for sample in samples)
        window = [sample for sample in samples if int(sample["round"]) == last_round]
        reset = [sample for sample in window if sample["core_rst_n"] == "0"]
        released = [sample for sample in window if sample["core_rst_n"] == "1" and sample["time"] > reset[-1]["time"]]
        accepting = released[0]["time"] + LEAVE_CYCLES * CORE_PERIOD_NS
        leaving = [sample for sample in released
                   if sample["time"] < released[0]["time"] + READY_CYCLES * CORE_PERIOD_NS]
        after = [sample for sample in released if sample["time"] >= accepting]
        from_x = last_round == 1
        lines.append(f"samples   {len(reset)} in the last reset from {reset[0]['time']:.2f} ns, "
                     f"{len(leaving)} until edge r + 8, {len(after)} from edge r + 10 to {after[-1]['time']:.2f} ns, "
                     f"two a core cycle")
        if from_x:
            lines.append("          a reset from X: judged by the handshake rule and from edge r + 10")
        lines.append("")
        lines.append("Output       Rule       Settled (ns)  End of reset  End of run  Result  Why counted")
        for name, group, reason in OUTPUTS:
            settled, at_reset, at_end, findings = judge(name, group, reset, leaving, after, from_x)
            result = "FAIL" if findings else "PASS"
            if findings:
                failed.append(name)
            lines.append(f"{name:<11}  {group:<9}  {settled:<12}  {shown(at_reset):<12}  {shown(at_end):<10}  "
                         f"{result:<6}  {reason}")
            for finding in findings:
                lines.append(f"             {finding}")
    if failed:
        problems.append(f"outputs {', '.join(failed)} failed")

    lines.append("")
    lines.extend(problems)
    if problems:
        verdict = f"FAIL reset_x {args.view}: {'; '.join(problems)}"
    else:
        verdict = f"PASS reset_x {args.view}: {len(OUTPUTS)} outputs known after reset, handshakes low in it"
    lines.append(verdict)
    with open(os.path.join(args.out, "reset_x.rpt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    if not args.expect_fail:
        sys.exit(1 if problems else 0)
    if not samples:
        print(f"FAIL reset_x: the bad input {args.case} could not be simulated")
        sys.exit(1)
    missing = [name for name in expected if name not in failed]
    if not problems:
        print(f"FAIL reset_x: the bad input {args.case} passed")
        sys.exit(1)
    if missing:
        print(f"FAIL reset_x: the bad input {args.case} failed, but not on {', '.join(missing)}")
        sys.exit(1)
    print(f"bad input rejected as expected: {args.case}")
    sys.exit(0)


if __name__ == "__main__":
    main()
