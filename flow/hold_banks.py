#!/usr/bin/env python3
# ==========================================================================
# hold_banks.py
# Registers that hold under an enable, by bank
# ==========================================================================
# Yosys elaborates the RTL with its hierarchy kept, so every module instance
# is its own module, named TYPE$alunite_rc.PATH. opt_dff folds the hold
# multiplexers into enables. A word of an indexed array keeps a $bwmux in
# front of its D input, whose select is folded in here as a second enable.

import argparse
import collections
import json
import re
import subprocess
from pathlib import Path

KIT_LIBS = "/opt/orfs/flow/platforms/asap7/lib/NLDM"
CELL_LIBS = ["asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz", "asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz",
             "asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib"]
MACRO_MODELS = ["sim/fakeram_256x64.sv", "sim/fakeram_256x128.sv"]
ENABLED = {"$dffe", "$sdffe", "$sdffce", "$adffe", "$aldffe", "$dffsre"}

parser = argparse.ArgumentParser()
parser.add_argument("--sources", required=True, help="root of the RTL copy, holding rtl/")
parser.add_argument("--design", default="designs/alunite_rc.json")
parser.add_argument("--out", required=True)
parser.add_argument("--min-bits", type=int, default=16)
args = parser.parse_args()

out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)

# ---------------------------------------------------------------- elaborate
design = json.loads(Path(args.design).read_text())
files = [str(Path(args.sources) / name) for name in design["files"]]
libs = " ".join(f"{KIT_LIBS}/{name}" for name in CELL_LIBS)
script = out / "hold_banks.ys"
script.write_text(
    f"read_verilog -sv -lib {' '.join(MACRO_MODELS)}\n"
    f"read_liberty -lib {libs}\n"
    f"read_slang {' '.join(files)} --top {design['top']} --keep-hierarchy --no-implicit-memories\n"
    f"hierarchy -top {design['top']}\n"
    "proc\nopt_expr\nopt_clean\n"
    f"write_json {out / 'registers.json'}\n"
    "opt\nopt_dff\nopt_clean\n"
    f"write_json {out / 'elaborated.json'}\n")
with open(out / "yosys.log", "w") as log:
    subprocess.run(["yosys", "-q", "-l", str(out / "yosys.log.full"), "-s", str(script)], stdout=log,
                   stderr=subprocess.STDOUT, check=True)
netlist = json.loads((out / "elaborated.json").read_text())


# ---------------------------------------------------------------- netlist access
def width(cell):
    value = cell["parameters"]["WIDTH"]
    return int(value, 2) if isinstance(value, str) else value


def flag(cell, name):
    value = cell["parameters"].get(name, 1)
    return int(value, 2) if isinstance(value, str) else value


def place(module_name):
    """(level, unit, instance path) of an elaborated module."""
    path = module_name.partition("$")[2].partition(".")[2]
    lane = re.match(r"u_lane(\d+)(?:\.(.*))?$", path)
    if lane:
        inner = lane[2] or ""
        return "rc_lane", inner.split(".")[0] or "rc_lane", path
    parts = path.split(".") if path else []
    if not parts:
        return "alunite_rc", "alunite_rc", path
    if parts[0].startswith("g_") and len(parts) > 1:
        return "alunite_rc", ".".join(parts[:2]), path
    return "alunite_rc", parts[0], path


# ---------------------------------------------------------------- banks
banks = collections.OrderedDict()
registers = collections.Counter()

for module_name, module in netlist["modules"].items():
    if module.get("attributes", {}).get("blackbox"):
        continue
    level, unit, path = place(module_name)

    names = {}
    for net, item in module["netnames"].items():
        for index, bit in enumerate(item["bits"]):
            if not isinstance(bit, int):
                continue
            label = net if len(item["bits"]) == 1 else f"{net}[{index}]"
            if bit not in names or (names[bit].startswith("$") and not net.startswith("$")):
                names[bit] = label
    driver = {}
    for cell_name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                for index, bit in enumerate(bits):
                    driver[bit] = (cell, port, index)

    def describe(bit):
        if not isinstance(bit, int):
            return f"const {bit}"
        if not names.get(bit, "$").startswith("$"):
            return names[bit]
        cell, port, index = driver.get(bit, (None, None, None))
        if cell is None:
            return names.get(bit, "?")
        if cell["type"] == "$demux":
            select = ",".join(names.get(bit, "?") for bit in cell["connections"]["S"])
            return f"{{{select}}} == {index // len(cell['connections']['A'])}"
        operands = [describe(bits[0]) for port, bits in cell["connections"].items()
                    if cell["port_directions"][port] == "input" and len(bits) == 1]
        return f"{cell['type'][1:]}({', '.join(operands)})" if operands else names.get(bit, "?")

    for cell in module["cells"].values():
        if "dff" not in cell["type"]:
            continue
        bits = width(cell)
        clock = names.get(cell["connections"]["CLK"][0], "?")
        enables = []
        if cell["type"] in ENABLED:
            enable = describe(cell["connections"]["EN"][0])
            enables.append(enable if flag(cell, "EN_POLARITY") else f"!{enable}")

        # Indexed array words: D = bwmux(A = Q, B = new, S = word select)
        words = collections.Counter()
        for d, q in zip(cell["connections"]["D"], cell["connections"]["Q"]):
            source, port, index = driver.get(d, (None, None, None))
            if source is not None and source["type"] == "$bwmux" and source["connections"]["A"][index] == q:
                words[describe(source["connections"]["S"][index])] += 1
            elif enables:
                words[None] += 1
        for select, count in words.items():
            enable = " & ".join(enables + ([select] if select else []))
            reset = {"$sdffe": "over enable", "$sdffce": "under enable", "$adffe": "asynchronous"}.get(cell["type"], "no")
            key = (level, unit, path, clock, enable, reset)
            q = names.get(cell["connections"]["Q"][0], "?").split("[")[0]
            bank = banks.setdefault(key, {"bits": 0, "registers": []})
            bank["bits"] += count
            if q not in bank["registers"]:
                bank["registers"].append(q)

# opt merges registers that share their D input, as the broadcast copies
# do, so the totals come from the netlist before it
for module_name, module in json.loads((out / "registers.json").read_text())["modules"].items():
    if not module.get("attributes", {}).get("blackbox"):
        registers[place(module_name)[:2]] += sum(width(cell) for cell in module["cells"].values() if "dff" in cell["type"])

# ---------------------------------------------------------------- reports
# The lanes are elaborated eight times; a bank of the partition is listed
# once, with the number of lanes that carry it.
merged = collections.OrderedDict()
for (level, unit, path, clock, enable, reset), bank in banks.items():
    local = re.sub(r"^u_lane\d+\.?", "", path) if level == "rc_lane" else path
    # Nets that Yosys named itself differ from lane to lane
    if level == "rc_lane":
        enable = re.sub(r"\$(auto\$\S*?\$\d+|\d+y)", "(logic)", enable)
    key = (level, unit, local, clock, enable, reset, ",".join(bank["registers"]), bank["bits"])
    merged[key] = merged.get(key, 0) + 1

with open(out / "banks.tsv", "w") as table:
    table.write("level\tunit\tinstance\tclock\tenable\tsync_reset\tregisters\tbits\tinstances\n")
    for (level, unit, local, clock, enable, reset, held, bits), count in merged.items():
        table.write(f"{level}\t{unit}\t{local}\t{clock}\t{enable}\t{reset}\t{held}\t{bits}\t{count}\n")

lanes = len({path.split(".")[0] for (level, _, path, *_) in banks if level == "rc_lane"})
print(f"{'level':<11} {'unit':<28} {'registers':>9} {'enabled':>8} {'banks':>6}")
for level, unit in sorted(unit for unit, count in registers.items() if count):
    share = lanes if level == "rc_lane" else 1
    enabled = sum(bank["bits"] for key, bank in banks.items() if key[:2] == (level, unit))
    count = sum(1 for key in banks if key[:2] == (level, unit))
    print(f"{level:<11} {unit:<28} {registers[level, unit] // share:>9} {enabled // share:>8} {count // share:>6}")
print(f"(rc_lane figures per lane, from {lanes} lanes)")

print(f"\nbanks of {args.min_bits} bits or more")
print(f"{'level':<11} {'instance':<36} {'bits':>5} {'lanes':>6}  {'reset':<12} enable")
for (level, unit, local, clock, enable, reset, held, bits), count in merged.items():
    if bits >= args.min_bits:
        print(f"{level:<11} {(local or level):<36} {bits:>5} {count:>6}  {reset:<12} {enable}  [{held}]")
