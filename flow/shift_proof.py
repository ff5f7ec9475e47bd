#!/usr/bin/env python3
# ==========================================================================
# shift_proof.py
# Proof of the partition's shift-mode false paths
# ==========================================================================

import argparse
import os
import re
import subprocess
import sys
import time

TOP = "rc_lane"
MODE = {"scan_en": 1, "test_mode": 1}

# Registers of the two crossings: name, pattern of the instance name without
# the synthesis suffix, bits, and whether the register is on a chain. The
# buffer's words are an array of words, or, where each word has a clock gate
# of its own (the low-power build), one packed vector.
GROUPS = [
    ("gray_pointer", "u_buffer.write_gray[*]",            r"u_buffer\.write_gray\[\d+\]",                4, True),
    ("stage1",       "u_buffer.u_pointer_sync.stage1[*]", r"u_buffer\.u_pointer_sync\.stage1\[\d+\]",    4, False),
    ("stage2",       "u_buffer.u_pointer_sync.stage2[*]", r"u_buffer\.u_pointer_sync\.stage2\[\d+\]",    4, False),
    ("storage",      "u_buffer.storage[*]",               r"u_buffer\.storage(\[\d+\]){1,2}",             256, True),
    ("read_word",    "u_buffer.read_word[*]",             r"u_buffer\.read_word\[\d+\]",                32, True),
]
STAGE_GROUPS = ("stage1", "stage2")
STAGE_SELECT = "w:u_buffer.u_pointer_sync.stage*.state.Q"

# Scan flops of the kit and the polarity of their stored state. IQN holds
# the complement of the loaded value.
SCAN_CELLS = "SDF*"
INVERTED_STATE = {"IQN": True, "IQ": False}

COMBINATIONAL = ["$_BUF_", "$_NOT_", "$_AND_", "$_NAND_", "$_OR_", "$_NOR_", "$_XOR_", "$_XNOR_",
                 "$_ANDNOT_", "$_ORNOT_", "$_MUX_", "$_NMUX_", "$_AOI3_", "$_OAI3_", "$_AOI4_", "$_OAI4_"]

# Every flip-flop of the Liberty models is replaced by a cut: its state
# becomes a free input and its next state an output. Clocks and asynchronous
# set and clear are left out, so every register is taken to load its next
# state at each scan_clk edge.
CUT_CELLS = """\
(* blackbox *)
module shift_cut (input C, input D, output Q);
endmodule

(* blackbox *)
module shift_cut_sr (input C, input S, input R, input D, output Q);
endmodule
"""


def fail(message):
    print(f"FAIL shift_proof: {message}")
    sys.exit(1)


def short(instance):
    return instance.split("$")[0]


# Register name of a next state, or the port name
def label(wire):
    if wire.endswith(".state.D"):
        return short(wire.rsplit(".", 3)[0])
    return short(wire)


# --------------------------------------------------------------------------
# Bad input
# --------------------------------------------------------------------------
def instance_span(text, name):
    matches = [match for match in re.finditer(r"\\" + re.escape(name) + r"(\$\S*)?\s+\(", text)]
    if len(matches) != 1:
        fail(f"{len(matches)} instances named {name} in the netlist")
    end = text.find(");", matches[0].end())
    return matches[0].end(), end


def pin_span(text, span, pin):
    match = re.compile(r"\.%s\(([^()]*)\)" % pin).search(text, span[0], span[1])
    if not match:
        fail(f"no pin {pin} in the instance at offset {span[0]}")
    return match.start(1), match.end(1)


def apply_case(path, netlist, out):
    text = open(netlist).read()
    edits, notes = [], []
    for number, line in enumerate(open(path), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "enable" and len(words) == 2:
            edits.append((pin_span(text, instance_span(text, words[1]), "SE"), "1'b0"))
            notes.append(f"scan enable of {words[1]} tied low")
        elif words[0] == "feed" and len(words) == 3:
            source = instance_span(text, words[2])
            output = next((pin for pin in ("QN", "Q") if re.search(r"\.%s\(" % pin, text[source[0]:source[1]])),
                          None)
            if output is None:
                fail(f"{words[2]} has no output pin")
            start, end = pin_span(text, source, output)
            edits.append((pin_span(text, instance_span(text, words[1]), "SI"), text[start:end].strip()))
            notes.append(f"scan input of {words[1]} fed from {words[2]} {output}")
        else:
            fail(f"{path} line {number} is not understood: {line.strip()}")
    if not edits:
        fail(f"{path} makes no change")
    for (start, end), replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    copy = os.path.join(out, "bad_6_final.v")
    with open(copy, "w") as handle:
        handle.write(text)
    return copy, notes


# --------------------------------------------------------------------------
# Yosys
# --------------------------------------------------------------------------
def yosys(command, script, log, timeout):
    start = time.time()
    try:
        result = subprocess.run([command, "-q", "-l", log, "-s", script], stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=timeout)
    except FileNotFoundError:
        fail(f"{command} not found")
    except subprocess.TimeoutExpired:
        fail(f"{os.path.basename(script)} ran over {timeout} s, see {log}")
    if result.returncode != 0:
        print(result.stdout[-3000:])
        fail(f"{os.path.basename(script)} stopped with status {result.returncode}, see {log}")
    return time.time() - start


def read_list(path):
    if not os.path.isfile(path):
        fail(f"no list {path}")
    return [line.strip().split("/", 1)[1] for line in open(path) if line.strip()]


# Decided proofs only: anything but a finished proof or a finished search
# for a model is undecided.
def verdict(path):
    if not os.path.isfile(path):
        return "undecided"
    text = open(path).read()
    if "SAT proof finished - no model found: SUCCESS!" in text:
        return "proved"
    if "SAT proof finished - model found: FAIL!" in text:
        return "refuted"
    return "undecided"


# Cells without a function (the clock gates) come in as black boxes. They
# must drop out with the clock nets, or the model has more than gates.
def model_script(args, work):
    lines = [f"read_liberty -ignore_miss_func {library}" for library in args.libs]
    lines += [f"read_liberty -lib -ignore_redef {library}" for library in args.libs]
    lines += [
        f"read_verilog {work}/cut_cells.v",
        "opt_clean",
        "rename -wire -suffix .state t:$_DFF_P_ t:$_DFF_N_ t:$_DFFSR_*",
        "chtype -map $_DFF_P_ shift_cut -map $_DFF_N_ shift_cut -map $_DFFSR_PPP_ shift_cut_sr "
        "-map $_DFFSR_NPP_ shift_cut_sr",
        f"read_verilog {args.netlist}",
        f"hierarchy -check -top {TOP}",
        f"tee -q -o {work}/scan_cells.txt select -list t:{SCAN_CELLS}",
        "flatten -noscopeinfo",
        "expose -evert t:shift_cut t:shift_cut_sr",
        "delete -output w:*.state.C w:*.state.S w:*.state.R",
        "opt_clean",
        "check -assert",
        "select -assert-none t:* " + " ".join(f"t:{cell} %d" for cell in COMBINATIONAL),
        f"tee -q -o {work}/states.txt select -list w:*.state.Q",
        f"tee -q -o {work}/stages.txt select -list {STAGE_SELECT}",
        f"tee -q -o {work}/reach.txt select -list {STAGE_SELECT} %co* o:* %i",
        f"write_rtlil {work}/cut.il",
    ]
    return lines


# Input cone of exact wire names, read from a list to avoid pattern matching
def cone(work, module, name, signals):
    path = os.path.join(work, f"{name}.txt")
    with open(path, "w") as handle:
        handle.write("".join(f"{module}/{signal}\n" for signal in signals))
    return [f"select -set {name} -read {path}", f"select -set {name} @{name} %ci*"]


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--timeout", type=int, default=60)
    parser.add_argument("--run-timeout", type=int, default=600)
    parser.add_argument("--case")
    args = parser.parse_args()

    work = os.path.abspath(args.out)
    os.makedirs(work, exist_ok=True)
    for path in [args.netlist] + args.libs + ([args.case] if args.case else []):
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    for name in os.listdir(work):
        if name.endswith((".log", ".txt", ".il", ".ys", ".rpt")):
            os.remove(os.path.join(work, name))

    lines = [f"Shift-mode proof of {TOP}", f"netlist   {args.netlist}"]
    if args.case:
        args.netlist, notes = apply_case(args.case, args.netlist, work)
        lines.append(f"case      {args.case}, applied to {args.netlist}")
        lines.extend(f"          {note}" for note in notes)
    lines.append("mode      " + ", ".join(f"{port} = {value}" for port, value in MODE.items()))
    start = time.time()

    # Cut model
    with open(os.path.join(work, "cut_cells.v"), "w") as handle:
        handle.write(CUT_CELLS)
    script = os.path.join(work, "model.ys")
    with open(script, "w") as handle:
        handle.write("\n".join(model_script(args, work)) + "\n")
    yosys(args.yosys, script, os.path.join(work, "model.log"), args.run_timeout)

    state = {}
    for wire in read_list(os.path.join(work, "states.txt")):
        instance, variable = wire[:-len(".state.Q")].rsplit(".", 1)
        if instance in state:
            fail(f"{instance} holds two state variables, {state[instance]} and {variable}")
        state[instance] = variable
    scanned = set(read_list(os.path.join(work, "scan_cells.txt")))
    if not state:
        fail("no registers in the netlist")
    if not scanned:
        fail("no scan flops in the netlist")
    if scanned - set(state):
        fail(f"{len(scanned - set(state))} scan flops without a state, first {sorted(scanned - set(state))[0]}")
    lines.append(f"registers {len(state)}, {len(scanned)} of them scanned")

    # Registers by name
    problems = []
    members = {}
    for group, shown, expression, bits, on_chain in GROUPS:
        found = sorted((name for name in state if re.fullmatch(expression, short(name))), key=short)
        members[group] = found
        wrong = [name for name in found if (name in scanned) != on_chain]
        lines.append(f"group     {shown:36s} {len(found):4d} of {bits:4d}, "
                     f"{'scanned' if on_chain else 'unscanned'}")
        if len(found) != bits:
            problems.append(f"{shown} has {len(found)} registers, {bits} expected")
        for name in wrong:
            problems.append(f"{short(name)} is {'not ' if on_chain else ''}on a chain")
    stages = [name for group in STAGE_GROUPS for name in members[group]]
    stage_ports = sorted(f"{name}.{state[name]}.state.Q" for name in stages)
    if sorted(read_list(os.path.join(work, "stages.txt"))) != stage_ports:
        problems.append(f"the stage selection {STAGE_SELECT} differs from the stages found by name")
    unknown = sorted({state[name] for name in members["read_word"]} - set(INVERTED_STATE))
    if unknown:
        problems.append(f"read word state {', '.join(unknown)} of unknown polarity")
    if problems:
        lines.extend(f"FAIL shift_proof: {problem}" for problem in problems)
        print("\n".join(lines))
        sys.exit(1)

    # Outputs that the stage values reach: next states of scanned registers
    # and scan outputs. Every other output lies outside their cone.
    reach = read_list(os.path.join(work, "reach.txt"))
    kept = [wire for wire in reach
            if (wire.endswith(".state.D") and wire[:-len(".state.D")].rsplit(".", 1)[0] in scanned)
            or re.fullmatch(r"scan_out(\[\d+\])?", wire)]
    declared = re.search(r"\boutput\s*(?:\[(\d+):(\d+)\])?\s*scan_out\s*;", open(args.netlist).read())
    if not declared:
        fail("no scan_out port in the netlist")
    scan_outputs = abs(int(declared.group(1) or 0) - int(declared.group(2) or 0)) + 1

    # Proof script
    proof = [f"read_rtlil {work}/cut.il"]
    checks = []
    signals = [wire for name in members["read_word"] for wire in (f"{name}.SI", f"{name}.{state[name]}.state.D")]
    proof += cone(work, TOP, "words", signals + list(MODE))
    for index, name in enumerate(members["read_word"]):
        scan_in = f"{name}.SI"
        next_state = f"{name}.{state[name]}.state.D"
        for value in (0, 1):
            loaded = 1 - value if INVERTED_STATE[state[name]] else value
            log = f"{work}/read_word_{index}_{value}.log"
            proof.append(f"tee -q -o {log} sat " + " ".join(f"-set {port} {level}" for port, level in MODE.items())
                         + f" -set {scan_in} {value} -prove {next_state} {loaded} -timeout {args.timeout} @words")
            checks.append(("read_word", name, log))

    if kept:
        with open(f"{work}/kept.txt", "w") as handle:
            handle.write("".join(f"{TOP}/{wire}\n" for wire in kept))
        proof += [
            f"select -set kept -read {work}/kept.txt",
            f"delete -output {TOP}/o:* @kept %d",
            "opt_clean",
            f"copy {TOP} shifted",
            "cd shifted",
        ]
        proof += [f"rename {port} {port}.shifted" for port in stage_ports]
        proof += [f"add -input {port} 1" for port in stage_ports]
        proof += [f"cd {TOP}"] + [f"add -input {port}.shifted 1" for port in stage_ports]
        proof += ["cd", f"miter -equiv -flatten -make_outcmp {TOP} shifted stage_miter", "cd stage_miter"]
        proof += cone(work, "stage_miter", "outputs", [f"cmp_{wire}" for wire in kept] + [f"in_{port}" for port in MODE])
        for index, wire in enumerate(kept):
            log = f"{work}/stages_{index}.log"
            proof.append(f"tee -q -o {log} sat " + " ".join(f"-set in_{port} {level}" for port, level in MODE.items())
                         + f" -prove cmp_{wire} 1 -timeout {args.timeout} @outputs")
            checks.append(("stages", wire, log))

    script = os.path.join(work, "proof.ys")
    with open(script, "w") as handle:
        handle.write("\n".join(proof) + "\n")
    yosys(args.yosys, script, os.path.join(work, "proof.log"), args.run_timeout)

    # Verdicts
    outcomes = {"read_word": {}, "stages": {}}
    for kind, name, log in checks:
        outcome = verdict(log)
        if outcomes[kind].get(name, "proved") == "proved":
            outcomes[kind][name] = outcome

    def failures(kind, refuted_text):
        found = []
        for outcome, text in (("refuted", refuted_text), ("undecided", ("is undecided", "are undecided"))):
            names = sorted(label(name) for name, result in outcomes[kind].items() if result == outcome)
            if names:
                shown = ", ".join(names[:8]) + (f" and {len(names) - 8} more" if len(names) > 8 else "")
                found.append(f"{shown} {text[len(names) > 1]}")
        return "; ".join(found)

    verdicts = []
    problem = failures("read_word", ("does not load its scan input", "do not load their scan input"))
    if problem:
        verdicts.append(f"FAIL shift_proof read_word: {problem}")
    else:
        verdicts.append(f"PASS shift_proof read_word: {len(outcomes['read_word'])} registers "
                        f"u_buffer.read_word[*] load their scan input, whatever D and the "
                        f"{len(members['storage'])} buffer bits hold")
    problem = failures("stages", ("depends on the unscanned stages", "depend on the unscanned stages"))
    if problem:
        verdicts.append(f"FAIL shift_proof pointer_sync: {problem}")
    else:
        verdicts.append(f"PASS shift_proof pointer_sync: no scanned register or scan output depends on the "
                        f"{len(stages)} unscanned stages, {len(kept)} in their cone proved independent")
    lines.append(f"cone      {len(kept)} of {len(scanned)} scanned next states and {scan_outputs} scan outputs "
                 f"lie in the cone of the stages, beside {len(reach) - len(kept)} other outputs")
    lines.extend(verdicts)
    failed = sum(line.startswith("FAIL") for line in verdicts)
    lines.append(f"run       {time.time() - start:.0f} s, {len(checks)} SAT proofs, logs in {work}")
    if failed:
        lines.append(f"FAIL shift_proof: {failed} of {len(verdicts)} properties failed")
    else:
        lines.append(f"PASS shift_proof: {len(verdicts)} of {len(verdicts)} properties proved")

    with open(os.path.join(work, "shift_proof.rpt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
