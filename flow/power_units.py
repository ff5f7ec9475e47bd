#!/usr/bin/env python3
# ==========================================================================
# power_units.py
# Sign-off power of a final netlist, by unit and by kind
# ==========================================================================
# A register belongs to the unit of its hierarchical name (u_lms, and
# g_window[k].u_readout at the top). A combinational cell goes to the units
# of the nearest registers or macros that it drives, shared evenly when the
# nearest ones lie in several units. Clock tree cells are those that reach
# a clock pin through buffers, inverters, muxes and gates.

import argparse
import collections
import glob
import gzip
import re
from pathlib import Path

KIT = "/opt/orfs/flow/platforms/asap7/lib/NLDM"
KIT_LIBS = ["asap7sc7p5t_*_LVT_TT_*.lib*", "asap7sc7p5t_*_RVT_TT_*.lib*"]

parser = argparse.ArgumentParser()
parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
parser.add_argument("netlist", help="final netlist of the same level")
parser.add_argument("--liberty", nargs="*", default=[],
                    help="more Liberty files; the kit's typical files and the run's macro*.lib are read anyway")
parser.add_argument("--match", nargs="*", default=[], help="regular expressions of register names to sum apart")
parser.add_argument("--tsv", help="write the unit table here as well")
args = parser.parse_args()


# ---------------------------------------------------------------- Liberty
def liberty_pins(paths):
    """{cell: {pin: (direction, is clock)}} of every cell, bus pins by their base name."""
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        cell, pin = None, None
        with opener(path, "rt") as text:
            for line in text:
                found = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if found:
                    cell, pin = found[1], None
                    cells.setdefault(cell, {})
                    continue
                found = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([^\")\[]+)", line)
                if found and cell:
                    pin = found[1]
                    cells[cell].setdefault(pin, ["input", False])
                    continue
                found = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if found and cell and pin:
                    cells[cell][pin][0] = found[1]
                elif re.match(r"\s*clock\s*:\s*true", line) and cell and pin:
                    cells[cell][pin][1] = True
    return cells


power_dir = Path(args.instances).parent
libraries = [path for pattern in KIT_LIBS for path in glob.glob(f"{KIT}/{pattern}")]
libraries += sorted(str(path) for path in power_dir.glob("macro*.lib")) + args.liberty
pins = liberty_pins(libraries)


# ---------------------------------------------------------------- netlist
def nets_of(expression):
    expression = expression.strip().strip("{}")
    found = re.findall(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?", expression)
    return [net for net in found if not re.fullmatch(r"\d*'[bhd]\w*", net)]


text = Path(args.netlist).read_text()
instances = {}
drivers = collections.defaultdict(list)
sinks = collections.defaultdict(list)
outputs = set()
for statement in text.split(";"):
    statement = statement.strip()
    found = re.match(r"(output|input)\s+(?:\[\d+:\d+\]\s+)?(\S+)", statement)
    if found:
        if found[1] == "output":
            outputs.add(found[2])
        continue
    found = re.match(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)\s*$", statement, re.S)
    if not found or found[1] in ("module", "wire", "assign"):
        continue
    cell, name = found[1], found[2].lstrip("\\")
    connections = {}
    for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", found[3]):
        connections[pin] = nets_of(expression)
    instances[name] = (cell, connections)
    for pin, nets in connections.items():
        direction = pins.get(cell, {}).get(pin, ("input", False))[0]
        for net in nets:
            (drivers if direction == "output" else sinks)[net].append((name, pin))


def is_output_port(net):
    return net.split("[")[0] in {port.split("[")[0] for port in outputs}


# ---------------------------------------------------------------- kinds
def kind_of(name, cell):
    if re.match(r"(FILLER|DECAP|TAPCELL)", cell):
        return "fill, tap and decap"
    if "_ASAP7_75t_" not in cell:
        return "macro"
    if name.startswith("spare_"):
        return "spare"
    if re.match(r"(DFF|SDF|DHL|DLL|ASYNC_DFF)", cell):
        return "register"
    if name.startswith("hold"):
        return "hold buffer"
    if re.match(r"(input|output)\d", name):
        return "port buffer"
    if re.match(r"(rebuffer|fanout|load_slew|wire|split|max_length|max_cap|clone)\d", name):
        return "repair buffer"
    return "combinational"


kinds = {name: kind_of(name, cell) for name, (cell, _) in instances.items()}


def unit_of(name):
    parts = re.split(r"\.(?![^\[]*\])", name)
    if len(parts) == 1:
        return "(top level)"
    if parts[0].startswith("g_") and len(parts) > 2:
        return ".".join(parts[:2])
    return parts[0]


# Clock tree: walk back from every clock pin through the cells that drive it
clock_cells = set()
work = [net for name, (cell, connections) in instances.items() if kinds[name] in ("register", "macro")
        for pin, nets in connections.items() if pins.get(cell, {}).get(pin, ("", False))[1] for net in nets]
seen = set()
while work:
    net = work.pop()
    if net in seen:
        continue
    seen.add(net)
    for name, _ in drivers.get(net, []):
        cell, connections = instances[name]
        if kinds[name] in ("register", "macro", "spare") or name in clock_cells:
            continue
        clock_cells.add(name)
        gate = any(clock for _, clock in pins.get(cell, {}).values())
        for pin, nets in connections.items():
            direction, clock = pins.get(cell, {}).get(pin, ("input", False))
            if direction == "input" and (clock or not gate):
                work.extend(nets)
for name in clock_cells:
    kinds[name] = "clock tree"


# Nearest registers or macros downstream of each combinational cell, as
# (distance, units), from a walk in reverse topological order
def terminal(name, pin):
    cell = instances[name][0]
    if kinds[name] == "register":
        return None if pins.get(cell, {}).get(pin, ("", False))[1] else unit_of(name)
    if kinds[name] == "macro":
        return unit_of(name) if "." in name else name
    return None


nearest = {}
for start in [name for name, kind in kinds.items() if kind == "combinational"]:
    if start in nearest:
        continue
    stack = [(start, False)]
    while stack:
        name, done = stack.pop()
        if name in nearest:
            continue
        following = []
        ends = set()
        for pin, nets in instances[name][1].items():
            if pins.get(instances[name][0], {}).get(pin, ("input", False))[0] != "output":
                continue
            for net in nets:
                if is_output_port(net):
                    ends.add("(output ports)")
                for sink, sink_pin in sinks.get(net, []):
                    end = terminal(sink, sink_pin)
                    if end:
                        ends.add(end)
                    elif kinds[sink] in ("combinational", "hold buffer", "repair buffer", "port buffer"):
                        following.append(sink)
        if ends:
            nearest[name] = (1, frozenset(ends))
            continue
        waiting = [sink for sink in following if sink not in nearest and sink != name]
        if not done and waiting:
            stack.append((name, True))
            stack.extend((sink, False) for sink in waiting)
            continue
        known = [nearest[sink] for sink in following if sink in nearest]
        if not known:
            nearest[name] = (1, frozenset(["(unloaded)"]))
            continue
        distance = min(item[0] for item in known)
        nearest[name] = (distance + 1, frozenset().union(*(item[1] for item in known if item[0] == distance)))


# ---------------------------------------------------------------- sums
COLUMNS = ("internal", "switching", "leakage", "total")
by_unit = collections.defaultdict(lambda: [0.0] * 4)
by_kind = collections.defaultdict(lambda: [0.0] * 4)
cells_by_kind = collections.Counter()
registers_by_unit = collections.Counter()
combinational_by_unit = collections.Counter()
matched = collections.defaultdict(lambda: [0.0] * 4)
matched_count = collections.Counter()
total = [0.0] * 4
missing = []

for line in Path(args.instances).read_text().splitlines()[1:]:
    name, cell, *watts = line.split("\t")
    watts = [float(value) * 1e3 for value in watts]
    total = [a + b for a, b in zip(total, watts)]
    # Fill, taps and decaps stand in the layout but not in the netlist
    kind = kinds.get(name) or kind_of(name, cell)
    if kind != "fill, tap and decap" and name not in kinds:
        missing.append(name)
        continue
    cells_by_kind[kind] += 1
    by_kind[kind] = [a + b for a, b in zip(by_kind[kind], watts)]
    if kind == "register":
        unit = unit_of(name)
        registers_by_unit[unit] += 1
        by_unit[unit] = [a + b for a, b in zip(by_unit[unit], watts)]
        for pattern in args.match:
            if re.search(pattern, name):
                matched[pattern] = [a + b for a, b in zip(matched[pattern], watts)]
                matched_count[pattern] += 1
    elif kind == "combinational":
        units = nearest[name][1]
        for unit in units:
            combinational_by_unit[unit] += 1 / len(units)
            by_unit[unit] = [a + b / len(units) for a, b in zip(by_unit[unit], watts)]
    else:
        row = f"[{cell}]" if kind == "macro" else f"[{kind}]"
        by_unit[row] = [a + b for a, b in zip(by_unit[row], watts)]

if missing:
    raise SystemExit(f"{len(missing)} instances of the power table are not in the netlist, such as {missing[0]}")

# ---------------------------------------------------------------- table
print(f"{'kind':<22} {'cells':>7} " + " ".join(f"{column + '_mw':>13}" for column in COLUMNS))
for kind in sorted(by_kind, key=lambda kind: -by_kind[kind][3]):
    print(f"{kind:<22} {cells_by_kind[kind]:>7} " + " ".join(f"{value:>13.4f}" for value in by_kind[kind]))
print(f"{'all':<22} {sum(cells_by_kind.values()):>7} " + " ".join(f"{value:>13.4f}" for value in total))

print(f"\n{'unit':<30} {'registers':>9} {'comb':>8} " + " ".join(f"{column + '_mw':>13}" for column in COLUMNS))
rows = sorted(by_unit, key=lambda unit: -by_unit[unit][3])
for unit in rows:
    print(f"{unit:<30} {registers_by_unit[unit]:>9} {combinational_by_unit[unit]:>8.0f} "
          + " ".join(f"{value:>13.4f}" for value in by_unit[unit]))
print(f"{'all':<30} {sum(registers_by_unit.values()):>9} {sum(combinational_by_unit.values()):>8.0f} "
      + " ".join(f"{sum(by_unit[unit][index] for unit in rows):>13.4f}" for index in range(4)))

if args.tsv:
    with open(args.tsv, "w") as table:
        table.write("unit\tregisters\tcombinational\t" + "\t".join(f"{column}_mw" for column in COLUMNS) + "\n")
        for unit in rows:
            table.write(f"{unit}\t{registers_by_unit[unit]}\t{combinational_by_unit[unit]:.1f}\t"
                        + "\t".join(f"{value:.6f}" for value in by_unit[unit]) + "\n")

if args.match:
    print(f"\n{'registers':<40} {'count':>6} " + " ".join(f"{column + '_mw':>13}" for column in COLUMNS))
    for pattern in args.match:
        print(f"{pattern:<40} {matched_count[pattern]:>6} " + " ".join(f"{value:>13.4f}" for value in matched[pattern]))
