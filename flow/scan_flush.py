#!/usr/bin/env python3
# ==========================================================================
# scan_flush.py
# Flush test of every scan chain of a final netlist
# ==========================================================================

import argparse
import glob
import os
import re
import signal
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_netlist  # noqa: E402

PARTITION = "rc_lane"
HEADER_ONES = 7
HEADER_BITS = 16
BODY = "0011"


def fail(message):
    print(f"FAIL scan_flush: {message}")
    sys.exit(1)


# --------------------------------------------------------------------------
# Cell models
# --------------------------------------------------------------------------
# The kit's models carry the RVT names only. The LVT and SLVT cells of the
# netlists have the same function, so copies under their names are made at
# run time.
FLAVORS = {"LVT": "L", "SLVT": "SL"}


def cell_models(kit_folder, out):
    originals = sorted(glob.glob(os.path.join(kit_folder, "asap7sc7p5t_*_RVT_*.v")))
    if len(originals) < 5:
        fail(f"cell models missing in {kit_folder}")
    folder = os.path.join(out, "cells")
    os.makedirs(folder, exist_ok=True)
    models = []
    for original in originals:
        text = open(original).read()
        models.append(original)
        for flavor, suffix in FLAVORS.items():
            copy = os.path.join(folder, os.path.basename(original).replace("_RVT_", f"_{flavor}_"))
            with open(copy, "w") as handle:
                handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text))
            models.append(copy)
    return models


# --------------------------------------------------------------------------
# Faulty copy of the partition netlist
# --------------------------------------------------------------------------
def read_case(path):
    steps = []
    expected = []
    for number, line in enumerate(open(path), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "expect":
            expected.extend(words[1:])
        elif words[0] in ("cut", "swap", "enable") and all(word.isdigit() for word in words[1:]):
            steps.append((words[0], [int(word) for word in words[1:]]))
        else:
            fail(f"{path} line {number} is not understood: {line.strip()}")
    if not steps or not expected:
        fail(f"{path} names no change or no expected failure")
    return steps, expected


def apply_case(path, netlist, out):
    steps, expected = read_case(path)
    try:
        modules, text = scan_netlist.read_netlist(netlist)
    except scan_netlist.NetlistError as error:
        fail(f"netlist not read: {error}")
    if PARTITION not in modules:
        fail(f"no module {PARTITION} in {netlist}")
    lane = modules[PARTITION]
    chains = [scan_netlist.trace_chain(lane, index) for index in range(len(lane.port_bits("scan_in")))]
    edits = []
    notes = []

    def flop(chain, position):
        if chain >= len(chains) or not 1 <= position <= chains[chain].length:
            fail(f"{path}: chain {chain} has no flop {position}")
        return lane.by_name[chains[chain].flops[position - 1]]

    for kind, numbers in steps:
        if kind == "cut" and len(numbers) == 2:
            instance = flop(*numbers)
            edits.append((instance.spans["SI"], "()"))
            notes.append(f"scan input of {instance.name} (chain {numbers[0]} flop {numbers[1]}) left open")
        elif kind == "enable" and len(numbers) == 2:
            instance = flop(*numbers)
            edits.append((instance.spans["SE"], "(1'b0)"))
            notes.append(f"scan enable of {instance.name} (chain {numbers[0]} flop {numbers[1]}) tied low")
        elif kind == "swap" and len(numbers) == 3:
            first = flop(numbers[0], numbers[1])
            second = flop(numbers[0], numbers[2])
            first_span = first.spans["SI"]
            second_span = second.spans["SI"]
            edits.append((first_span, text[second_span[0]:second_span[1]]))
            edits.append((second_span, text[first_span[0]:first_span[1]]))
            notes.append(f"scan inputs of {first.name} and {second.name} "
                         f"(chain {numbers[0]} flops {numbers[1]} and {numbers[2]}) exchanged")
        else:
            fail(f"{path}: '{kind} {' '.join(map(str, numbers))}' has the wrong number of values")

    for (start, end), replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    copy = os.path.join(out, os.path.basename(os.path.dirname(netlist)) + "_6_final.v")
    with open(copy, "w") as handle:
        handle.write(text)
    return copy, notes, expected


# --------------------------------------------------------------------------
# Chains from the netlist
# --------------------------------------------------------------------------
def trace(level, netlist, partition_netlist):
    lane_modules, _ = scan_netlist.read_netlist(partition_netlist)
    if PARTITION not in lane_modules:
        fail(f"no module {PARTITION} in {partition_netlist}")
    lane = lane_modules[PARTITION]
    lane_chains = [scan_netlist.trace_chain(lane, index) for index in range(len(lane.port_bits("scan_in")))]
    if level == PARTITION:
        return lane, None, lane_chains

    modules, _ = scan_netlist.read_netlist(netlist)
    if level not in modules:
        fail(f"no module {level} in {netlist}")
    top = modules[level]
    partition = (PARTITION, lane, lane_chains)
    chains = [scan_netlist.trace_chain(top, index, partition) for index in range(len(top.port_bits("scan_in")))]
    return top, partition, chains


# --------------------------------------------------------------------------
# Stimulus and response
# --------------------------------------------------------------------------
# Each chain gets a 16-bit header (a run of seven ones between zeros, then
# its six-bit index) and then 0011 repeated. No other part of a stream
# holds a run of seven ones, so only the true delay lines the streams up,
# and a chain that reaches another chain's output shows the wrong index.
def streams(count, cycles):
    result = []
    for index in range(count):
        header = ("0" + "1" * HEADER_ONES + "0" + f"{index:06b}").ljust(HEADER_BITS, "0")
        body = BODY * ((cycles - len(header)) // len(BODY) + 1)
        result.append((header + body)[:cycles])
    return result


def write_stimulus(path, inputs):
    cycles = len(inputs[0])
    with open(path, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(stream[cycle] for stream in reversed(inputs)) + "\n")


def read_response(path, count, cycles):
    if not os.path.exists(path):
        return None, "no response file"
    outputs = [[] for _ in range(count)]
    ended = None
    for line in open(path):
        words = line.split()
        if len(words) == 2 and words[0] == "end":
            ended = int(words[1])
            continue
        if len(words) != 2 or not words[0].isdigit() or len(words[1]) != count:
            return None, f"unparsed response line: {line.strip()}"
        if int(words[0]) != len(outputs[0]):
            return None, f"response cycle {words[0]} out of order"
        for position, bit in enumerate(reversed(words[1].lower())):
            outputs[position].append(bit)
    if ended != cycles or len(outputs[0]) != cycles + 1:
        return None, f"response holds {len(outputs[0])} of {cycles + 1} samples"
    return outputs, None


def compare(stream_in, stream_out, length, inverted):
    """Mismatches of scan_out against scan_in delayed and inverted"""
    mismatches = []
    for cycle, bit in enumerate(stream_out):
        if cycle < length:
            expected = "x"
        else:
            expected = stream_in[cycle - length]
            if inverted:
                expected = "1" if expected == "0" else "0"
        if bit != expected:
            mismatches.append((cycle, expected, bit))
    return mismatches


def first_known(stream_out):
    for cycle, bit in enumerate(stream_out):
        if bit in "01":
            return cycle
    return None


# --------------------------------------------------------------------------
# Simulation
# --------------------------------------------------------------------------
def simulate(template, files, top, plusargs, log, timeout):
    command = template.format(files=files, top=top, args=" ".join(plusargs))
    start = time.time()
    with open(log, "w") as handle:
        handle.write(command + "\n")
        handle.flush()
        process = subprocess.Popen(command, shell=True, stdout=handle, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
            return None, time.time() - start
    return status, time.time() - start


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=[PARTITION, "alunite_rc"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--memories", nargs="*", default=[])
    parser.add_argument("--testbench", nargs="+", required=True)
    parser.add_argument("--bench-top", required=True)
    parser.add_argument("--simulate", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--out", required=True)
    parser.add_argument("--case")
    parser.add_argument("--expect-fail", action="store_true")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    for path in [args.netlist, args.partition] + args.memories + args.testbench:
        if not os.path.isfile(path):
            fail(f"missing input {path}")

    lines = []
    lines.append(f"Scan flush of {args.level}")
    lines.append(f"netlist   {args.netlist}")
    if args.level != PARTITION:
        lines.append(f"partition {args.partition}")

    notes, expected = [], []
    if args.case:
        copy, notes, expected = apply_case(args.case, args.partition, args.out)
        if args.level == PARTITION:
            args.netlist = copy
        args.partition = copy
        lines.append(f"case      {args.case}, applied to {copy}")
        lines.extend(f"          {note}" for note in notes)

    # Trace
    try:
        module, partition, chains = trace(args.level, args.netlist, args.partition)
    except scan_netlist.NetlistError as error:
        fail(f"netlist not read: {error}")
    if not chains:
        fail("the netlist has no scan_in port")
    every = scan_netlist.registers(module, partition)

    # A broken chain may hold any register behind its break, so the flush
    # then runs long enough for a chain of every register.
    longest = max(chain.length for chain in chains)
    if any(chain.error for chain in chains):
        longest = max(longest, len(every))
    cycles = 2 * (longest + HEADER_BITS)

    # Simulate
    inputs = streams(len(chains), cycles)
    stimulus = os.path.join(args.out, "stimulus.txt")
    response = os.path.join(args.out, "response.txt")
    if os.path.exists(response):
        os.remove(response)
    write_stimulus(stimulus, inputs)
    sources = cell_models(args.cells, args.out)
    sources += [args.partition] + ([args.netlist] if args.level != PARTITION else [])
    sources += args.memories + args.testbench
    file_list = os.path.join(args.out, "sources.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(os.path.abspath(source) for source in sources) + "\n")
    log = os.path.join(args.out, "simulation.log")
    status, seconds = simulate(args.simulate, file_list, args.bench_top,
                               [f"+stimulus={stimulus}", f"+response={response}"], log, args.timeout)
    lines.append(f"shift     {cycles} scan_clk cycles, test_mode 1, scan_en 1, from X")
    lines.append(f"run       {seconds:.0f} s, log {log}")

    problems = []
    outputs = None
    if status is None:
        problems.append(f"simulation stopped after the {args.timeout} s limit")
    elif status != 0:
        problems.append(f"simulation ended with status {status}, see {log}")
    else:
        outputs, error = read_response(response, len(chains), cycles)
        if error:
            problems.append(error)
    simulated = outputs is not None

    # Per chain
    lines.append("")
    lines.append("Every scan flop shifts through QN and inverts. Inversion is the parity of the flops and")
    lines.append("inverters between scan_in and scan_out. First out is the first cycle at which scan_out")
    lines.append("is known, which must equal the chain's flop count.")
    lines.append("")
    lines.append("Chain  Flops  Inverters  Inversion  Through          First out  Mismatches  Result")
    failed_chains = []
    for chain in chains:
        inverted = chain.inversions % 2 == 1
        through = ",".join(chain.partitions) if chain.partitions else "-"
        stream_out = outputs[chain.index] if simulated else None
        first = first_known(stream_out) if simulated else None
        mismatch_text = "-"
        detail = ""
        if chain.error:
            detail = f"chain {chain.error}"
        elif chain.end != f"scan_out[{chain.index}]":
            detail = f"chain ends at {chain.end}"
        elif not simulated:
            detail = "not simulated"
        else:
            mismatches = compare(inputs[chain.index], stream_out, chain.length, inverted)
            mismatch_text = str(len(mismatches))
            if mismatches:
                cycle, want, got = mismatches[0]
                detail = f"first mismatch at cycle {cycle}: expected {want}, simulated {got}"
        result = "FAIL" if detail else "PASS"
        if detail:
            failed_chains.append(str(chain.index))
        parity = "odd" if inverted else "even"
        first_text = "-" if first is None else str(first)
        lines.append(f"{chain.index:<5}  {chain.length:<5}  {chain.inverters:<9}  {parity:<9}  {through:<15}  "
                     f"{first_text:<9}  {mismatch_text:<10}  {result}")
        if detail:
            lines.append(f"       {detail}")

    # Registers off the chains
    on_chain = {name for chain in chains for name in chain.flops}
    off_chain = sorted(name for name in every if name not in on_chain)
    stages = [name for name in off_chain if scan_netlist.SYNCHRONIZER_STAGE.search(name)]
    spares = [name for name in off_chain if scan_netlist.SPARE_FLOP.search(name)]
    stray = [name for name in off_chain if name not in stages and name not in spares]
    latches = [name for name in on_chain if scan_netlist.LATCH.match(every.get(name, ""))]
    clock_gates = scan_netlist.count_cells(module, scan_netlist.CLOCK_GATE)
    if partition:
        clock_gates += 8 * scan_netlist.count_cells(partition[1], scan_netlist.CLOCK_GATE)
    memories = sum(1 for instance in module.instances if instance.cell.startswith("fakeram"))

    lines.append("")
    lines.append("Registers                          Count  Result")
    lines.append(f"in the netlist                     {len(every):<5}")
    lines.append(f"on a chain                         {len(on_chain):<5}")
    lines.append(f"synchronizer stages off the chains {len(stages):<5}")
    lines.append(f"spare flops off the chains         {len(spares):<5}")
    lines.append(f"other registers off the chains     {len(stray):<5}  {'FAIL' if stray else 'PASS'}")
    for name in stray[:20]:
        lines.append(f"       {name}")
    if len(stray) > 20:
        lines.append(f"       and {len(stray) - 20} more")
    lines.append(f"lockup latches on the chains       {len(latches):<5}")
    lines.append(f"clock gates (not registers)        {clock_gates:<5}")
    lines.append(f"SRAM macros (not scanned)          {memories:<5}")

    lines.append("")
    if stray:
        problems.append(f"{len(stray)} registers lie on no chain")
    if failed_chains:
        problems.append(f"failed chains {', '.join(failed_chains)}")
    lines.extend(problems)
    if problems:
        verdict = f"FAIL scan_flush {args.level}: {'; '.join(problems)}"
    else:
        verdict = f"PASS scan_flush {args.level}: {len(chains)} chains, {len(on_chain)} flops, longest {longest}"
    lines.append(verdict)

    report = os.path.join(args.out, "scan_flush.rpt")
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(args.out, "chains.txt"), "w") as handle:
        for chain in chains:
            for position, name in enumerate(chain.flops, 1):
                handle.write(f"{chain.index} {position} {name}\n")
    print("\n".join(lines))

    if not args.expect_fail:
        sys.exit(1 if problems else 0)

    # A bad input must fail, and on the chains that its case names
    missing = [name for name in expected
               if not (name == "registers" and stray) and name not in failed_chains]
    if not simulated:
        print(f"FAIL scan_flush: the bad input {args.case} could not be simulated")
        sys.exit(1)
    if not problems:
        print(f"FAIL scan_flush: the bad input {args.case} passed")
        sys.exit(1)
    if missing:
        print(f"FAIL scan_flush: the bad input {args.case} failed, but not on {', '.join(missing)}")
        sys.exit(1)
    print(f"bad input rejected as expected: {args.case}")
    sys.exit(0)


if __name__ == "__main__":
    main()
