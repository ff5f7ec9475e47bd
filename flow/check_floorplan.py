#!/usr/bin/env python3
# ==========================================================================
# check_floorplan.py
# Holds a placed design and its settings to the targets
# ==========================================================================

import argparse
import fnmatch
import re
import sys

# --------------------------------------------------------------------------
# Targets
# --------------------------------------------------------------------------
# Each port group has its die edge in the level's own frame, and the share
# of that edge, counted from the spine end, that may hold it.
TARGETS = {
    "rc_lane": {
        "aspect": 1.5,
        "utilization": 0.62,
        "placed_utilization": (0.58, 0.68),
        "max_layer": "M6",
        "supply_layer": "M6",
        "slvt_share": 0.28,
        "sides": [
            (["lane_clk", "lane_rst_n", "lane_data*", "lane_mark*"], "north", 0.5),
            (["out_data*", "out_valid"], "south", 0.5),
            (["*"], "east", 1.0),
        ],
        "spine": "east",
        "macro_orientations": [],
        "chains": 2,
    },
    # The top is read as height over width. Its macros are turned by column,
    # west then east, and its chains are 16 to 19, all on SCAN_CLOCKS.
    "alunite_rc": {
        "aspect": 1.5,
        "aspect_of": "height",
        "settings": {"TOP_ASPECT": 1.5},
        "placed_utilization": (0.60, 0.72),
        "max_layer": "M7",
        "supply_layer": "M9",
        "slvt_share": 0.28,
        "sides": [
            (["lane*"], "west", 1.0),
            (["out_valid*", "out_data*"], "east", 1.0),
            (["core_clk", "core_rst_n", "tx_valid", "tx_data*"], "north", 1.0),
            (["axi_*", "scan_*", "test_mode"], "south", 1.0),
        ],
        "spine": "east",
        "macro_orientations": {"rc_lane": ("N", "FN"), "fakeram_*": ("FN", "N")},
        "max_channel": 10.0,
        "chains": 4,
        "first_chain": 16,
    },
}

ASPECT_TOLERANCE = 0.02
SCAN_FANOUT_LIMIT = 32

# Spare groups of flow/spares.tcl. Their flops stay off the chains.
SPARE_CELLS = "spare_*"

failures = []


def fail(message):
    failures.append(message)
    print("FAIL  " + message)


def passed(message):
    print("pass  " + message)


def plain(name):
    return name.replace("\\", "")


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


# --------------------------------------------------------------------------
# Readers
# --------------------------------------------------------------------------
def read_settings(path):
    settings = {}
    with open(path) as makefile:
        for line in makefile:
            match = re.match(r"^\s*([A-Z_]+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef(paths):
    masters = {}
    layers = []
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "LAYER" and macro is None and len(words) == 2:
                    layer = words[1]
                elif words[0] == "TYPE" and macro is None and words[1] == "ROUTING":
                    layers.append(layer)
                elif words[0] == "MACRO":
                    macro = words[1]
                    masters[macro] = {"class": "", "size": (0.0, 0.0), "pins": {}}
                elif macro and words[0] == "CLASS" and pin is None:
                    masters[macro]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif macro and words[0] == "SIZE":
                    masters[macro]["size"] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                    masters[macro]["pins"][pin] = ""
                elif macro and pin and words[0] == "DIRECTION":
                    masters[macro]["pins"][pin] = words[1]
                elif macro and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return masters, layers


def statements(text, section):
    match = re.search(r"^" + section + r" \d+ ;(.*?)^END " + section, text, re.S | re.M)
    if not match:
        return []
    return [statement.strip() for statement in match.group(1).split(" ;\n") if statement.strip()]


def transform(rect, origin, orient):
    (x1, y1), (x2, y2) = rect
    corners = [(x1, y1), (x2, y2)]
    turned = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "E": lambda x, y: (y, -x), "W": lambda x, y: (-y, x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
    }[orient]
    points = [turned(x, y) for x, y in corners]
    xs = [origin[0] + x for x, _ in points]
    ys = [origin[1] + y for _, y in points]
    return (min(xs), min(ys), max(xs), max(ys))


def read_def(path):
    text = open(path).read()
    design = {}
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) for value in die.groups())

    rows = [tuple(int(value) for value in row) for row in
            re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+)", text, re.M)]
    heights = sorted({row[1] for row in rows})
    row_height = heights[1] - heights[0] if len(heights) > 1 else 0
    design["core"] = (min(row[0] for row in rows), heights[0],
                      max(row[0] + row[2] * row[3] for row in rows), heights[-1] + row_height)

    components = {}
    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        name, master = plain(words[1]), words[2]
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        components[name] = {
            "master": master,
            "placed": place is not None,
            "origin": (int(place.group(2)), int(place.group(3))) if place else None,
            "orient": place.group(4) if place else None,
            "halo": [int(value) for value in re.search(r"\+ HALO (-?\d+) (-?\d+) (-?\d+) (-?\d+)",
                                                       statement).groups()] if "+ HALO" in statement else None,
        }
    design["components"] = components

    pins = {}
    for statement in statements(text, "PINS"):
        words = statement.split()
        name = plain(words[1])
        net = re.search(r"\+ NET (\S+)", statement)
        use = re.search(r"\+ USE (\S+)", statement)
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        shapes = []
        if place:
            origin = (int(place.group(2)), int(place.group(3)))
            for layer, x1, y1, x2, y2 in layers:
                rect = ((int(x1), int(y1)), (int(x2), int(y2)))
                shapes.append((layer, transform(rect, origin, place.group(4))))
        pins[name] = {
            "net": plain(net.group(1)) if net else name,
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else "",
            "shapes": shapes,
        }
    design["pins"] = pins

    nets = {}
    for statement in statements(text, "NETS"):
        words = statement.split()
        name = plain(words[1])
        connections = [(plain(instance), pin) for instance, pin in
                       re.findall(r"\( (\S+) (\S+) \)", statement.split(" + ")[0])]
        nets[name] = connections
    design["nets"] = nets

    special_layers = set()
    for statement in statements(text, "SPECIALNETS"):
        special_layers.update(re.findall(r"(?:ROUTED|NEW) (\S+) \d+", statement))
    design["special_layers"] = special_layers
    return design


# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------
def check_settings(targets, settings):
    wanted = targets.get("settings", {"ASPECT": targets.get("aspect"), "UTILIZATION": targets.get("utilization")})
    for key, target in wanted.items():
        value = float(settings.get(key, "nan"))
        if abs(value - target) > 1e-9:
            fail(f"settings: {key} is {value}, the target {target}")
        else:
            passed(f"settings: {key} {value}")
    if settings.get("MAX_LAYER") != targets["max_layer"]:
        fail(f"settings: MAX_LAYER is {settings.get('MAX_LAYER')}, the target {targets['max_layer']}")
    else:
        passed(f"settings: signals route up to {targets['max_layer']}")


def check_outline(targets, design, masters):
    units = design["units"]
    x1, y1, x2, y2 = design["die"]
    aspect = (x2 - x1) / (y2 - y1)
    reading = "wide as tall"
    if targets.get("aspect_of") == "height":
        aspect = 1 / aspect
        reading = "tall as wide"
    if abs(aspect / targets["aspect"] - 1) > ASPECT_TOLERANCE:
        fail(f"outline: die is {aspect:.3f} times as {reading}, the target {targets['aspect']}")
    else:
        passed(f"outline: die {(x2 - x1) / units:.3f} x {(y2 - y1) / units:.3f} um, ratio {aspect:.3f}")

    cx1, cy1, cx2, cy2 = design["core"]
    core_area = (cx2 - cx1) * (cy2 - cy1) / units ** 2
    cell_area = 0.0
    slvt = 0
    cells = 0
    outside = []
    unplaced = []
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            fail(f"cells: {name} is of {component['master']}, which no LEF holds")
            continue
        if master["class"].startswith("CORE SPACER"):
            continue
        width, height = master["size"]
        cell_area += width * height
        cells += 1
        if component["master"].endswith("_ASAP7_75t_SL"):
            slvt += 1
        if not component["placed"]:
            unplaced.append(name)
            continue
        x, y = component["origin"]
        if x < cx1 or y < cy1 or x + width * units > cx2 + 1 or y + height * units > cy2 + 1:
            if not master["class"].startswith("BLOCK"):
                outside.append(name)

    low, high = targets["placed_utilization"]
    utilization = cell_area / core_area
    if not low <= utilization <= high:
        fail(f"utilization: placed cells fill {100 * utilization:.1f}% of the core, the range {100 * low:.0f} to {100 * high:.0f}%")
    else:
        passed(f"utilization: placed cells fill {100 * utilization:.1f}% of the core")
    if unplaced or outside:
        fail(f"placement: {len(unplaced)} cells unplaced, {len(outside)} outside the core, such as {(unplaced + outside)[:3]}")
    else:
        passed(f"placement: all {cells} cells placed inside the core")
    share = slvt / max(cells, 1)
    if share > targets["slvt_share"]:
        fail(f"vt: {100 * share:.1f}% of the cells are SLVT, the limit {100 * targets['slvt_share']:.0f}%")
    else:
        passed(f"vt: {100 * share:.1f}% of the cells are SLVT")


def pin_side(box, die):
    x1, y1, x2, y2 = die
    sides = []
    if box[0] <= x1:
        sides.append("west")
    if box[2] >= x2:
        sides.append("east")
    if box[1] <= y1:
        sides.append("south")
    if box[3] >= y2:
        sides.append("north")
    return sides


def check_pins(targets, design, layers):
    die = design["die"]
    top = layers.index(targets["max_layer"])
    wrong = []
    count = 0
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            used = {layer for layer, _ in pin["shapes"]}
            if used != {targets["supply_layer"]}:
                fail(f"pins: supply {name} is on {sorted(used)}, the target {targets['supply_layer']}")
            else:
                passed(f"pins: supply {name} on {targets['supply_layer']}, {len(pin['shapes'])} straps")
            continue
        count += 1
        if not pin["shapes"]:
            wrong.append(f"{name} has no place")
            continue
        layer, box = pin["shapes"][0]
        if layers.index(layer) > top:
            wrong.append(f"{name} on {layer}")
        for patterns, side, reach in targets["sides"]:
            if matches(name, patterns):
                break
        sides = pin_side(box, die)
        if sides != [side]:
            wrong.append(f"{name} on {sides or 'no edge'}, not {side}")
            continue
        if reach < 1.0:
            x1, _, x2, _ = die
            spine_end = x2 if targets["spine"] == "east" else x1
            if abs((box[0] + box[2]) / 2 - spine_end) > reach * (x2 - x1):
                wrong.append(f"{name} lies far from the spine end of the {side} edge")
    if wrong:
        fail(f"pins: {len(wrong)} of {count} misplaced: " + "; ".join(wrong[:6]))
    else:
        passed(f"pins: all {count} signal pins on their sides, on {targets['max_layer']} or below")


def check_layers(targets, design, layers):
    top = layers.index(targets["supply_layer"])
    above = sorted(layer for layer in design["special_layers"] if layer in layers and layers.index(layer) > top)
    if above:
        fail(f"grid: supply wires on {above}, above {targets['supply_layer']}")
    else:
        passed(f"grid: supply wires end at {targets['supply_layer']}")


def check_macros(targets, design, masters):
    units = design["units"]
    macros = {name: component for name, component in design["components"].items()
              if masters.get(component["master"], {}).get("class", "").startswith("BLOCK")}
    if not macros:
        passed("macros: none, so no keep-out or orientation to hold")
        return
    boxes = {}
    for name, component in macros.items():
        width, height = masters[component["master"]]["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = component["origin"]
        boxes[name] = (x, y, x + width * units, y + height * units)
        allowed = targets["macro_orientations"]
        if isinstance(allowed, dict):
            column = 0 if x + width * units / 2 < (design["die"][0] + design["die"][2]) / 2 else 1
            allowed = [orients[column] for pattern, orients in allowed.items()
                       if fnmatch.fnmatchcase(component["master"], pattern)]
        if component["orient"] not in allowed:
            fail(f"macros: {name} is oriented {component['orient']}, not {allowed}")
    for name, component in design["components"].items():
        master = masters.get(component["master"], {})
        if not master.get("class", "").startswith("CORE") or not component["placed"]:
            continue
        x, y = component["origin"]
        for macro, (x1, y1, x2, y2) in boxes.items():
            halo = macros[macro]["halo"] or [0, 0, 0, 0]
            if x1 - halo[0] < x + master["size"][0] * units and x < x2 + halo[2] and \
               y1 - halo[1] < y + master["size"][1] * units and y < y2 + halo[3]:
                fail(f"keep-out: {name} lies within the keep-out of {macro}")
                return
    passed(f"macros: {len(macros)} oriented as planned, keep-outs clear")


def check_channels(targets, design, masters):
    if "max_channel" not in targets:
        return
    units = design["units"]
    columns = {}
    for name, component in design["components"].items():
        if component["master"] == "rc_lane" and component["placed"]:
            height = masters["rc_lane"]["size"][1] * units
            columns.setdefault(component["origin"][0], []).append((component["origin"][1], height))
    widest = 0.0
    for rows in columns.values():
        rows.sort()
        for (low, height), (high, _) in zip(rows, rows[1:]):
            widest = max(widest, (high - low - height) / units)
    if not columns:
        fail("channels: no partition placed")
    elif widest > targets["max_channel"]:
        fail(f"channels: a channel is {widest:.2f} um, over {targets['max_channel']} um")
    else:
        passed(f"channels: {len(columns)} partition columns, channels at most {widest:.2f} um")


def check_chains(targets, design, masters, settings):
    skip = settings.get("SCAN_SKIP", "").split()
    clocks = settings.get("SCAN_CLOCKS", "").split()
    components = design["components"]
    loads = {}
    drivers = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                continue
            direction = masters[components[instance]["master"]]["pins"].get(pin, "")
            if direction == "OUTPUT":
                drivers[net] = (instance, pin)
            else:
                loads.setdefault(net, []).append((instance, pin))
    net_of = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net
    port_nets = {name: pin["net"] for name, pin in design["pins"].items()}

    def is_repeater(instance):
        master = components[instance]["master"]
        return re.match(r"(BUF|INV|HB)", master) is not None

    def onward(net, pin_name):
        # Pins named pin_name reached from net through buffers and inverters
        found = []
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in loads.get(current, []):
                if pin == pin_name:
                    found.append(instance)
                elif is_repeater(instance):
                    output = [p for p, d in masters[components[instance]["master"]]["pins"].items() if d == "OUTPUT"]
                    if output and (instance, output[0]) in net_of:
                        stack.append(net_of[(instance, output[0])])
        return found, seen

    def clock_of(instance):
        net = net_of.get((instance, "CLK"))
        for _ in range(32):
            for name, port_net in port_nets.items():
                if port_net == net and design["pins"][name]["direction"] == "INPUT":
                    return name
            driver = drivers.get(net)
            if driver is None:
                return None
            net = net_of.get((driver[0], "A")) or net_of.get((driver[0], "A1")) or net_of.get((driver[0], "CLK"))
        return None

    scan_flops = {name for name, component in components.items() if component["master"].startswith("SDF")}
    plain_flops = {name for name, component in components.items()
                   if re.match(r"(DFF|ASYNC)", component["master"]) and name not in scan_flops}
    spare_flops = {name for name in plain_flops if matches(name, [SPARE_CELLS])}
    plain_flops -= spare_flops
    unscanned = sorted(name for name in plain_flops if not matches(name, skip))
    if unscanned:
        fail(f"chains: {len(unscanned)} flops are on no chain and no synchronizer stage, such as {unscanned[:3]}")
    else:
        passed(f"chains: every flop but {len(plain_flops)} synchronizer stages and {len(spare_flops)} spare flops "
               "is a scan flop")

    on_chain = set()
    first = targets.get("first_chain")
    if first is not None and len(clocks) == 1:
        chains = [(first + offset, clocks[0]) for offset in range(targets["chains"])]
    else:
        chains = list(enumerate(clocks))
        if len(clocks) != targets["chains"]:
            fail(f"chains: SCAN_CLOCKS names {len(clocks)} clocks, the target {targets['chains']} chains")
    for index, clock in chains:
        net = port_nets.get(f"scan_in[{index}]")
        scan_out = port_nets.get(f"scan_out[{index}]")
        chain = []
        broken = False
        while True:
            found, seen = onward(net, "SI")
            if scan_out in seen:
                break
            if len(found) != 1:
                fail(f"chains: chain {index} forks or stops after {len(chain)} flops ({len(found)} next flops)")
                broken = True
                break
            flop = found[0]
            if flop in chain:
                fail(f"chains: chain {index} loops at {flop}")
                broken = True
                break
            chain.append(flop)
            net = net_of.get((flop, "QN"))
        foreign = [flop for flop in chain if clock_of(flop) != clock]
        if broken:
            pass
        elif foreign:
            fail(f"chains: chain {index} holds {len(foreign)} flops not on {clock}, such as {foreign[:2]}")
        elif chain and matches(chain[-1], skip):
            fail(f"chains: chain {index} ends on synchronizer stage {chain[-1]}")
        elif chain:
            passed(f"chains: chain {index} runs {len(chain)} flops on {clock} from scan_in[{index}] to scan_out[{index}]")
        on_chain.update(chain)
    missing = scan_flops - on_chain
    if missing:
        fail(f"chains: {len(missing)} scan flops are on no chain, such as {sorted(missing)[:3]}")

    # Scan enable tree
    # The clock gates of the low-power build take scan_en at their test
    # enables too, so that every gate is open while the chains shift.
    enable = port_nets.get("scan_en")
    reached, tree = onward(enable, "SE")
    widest = max(len(loads.get(net, [])) for net in tree)
    gates = {name for name, component in components.items() if component["master"].startswith("ICG")}
    gated = set(reached) & gates
    if set(reached) - gated != scan_flops:
        fail(f"scan_en: reaches {len(set(reached) - gated)} of {len(scan_flops)} scan enable pins")
    elif widest > SCAN_FANOUT_LIMIT:
        fail(f"scan_en: a net of its tree drives {widest} pins, over {SCAN_FANOUT_LIMIT}")
    else:
        passed(f"scan_en: a tree of {len(tree)} nets, at most {widest} loads each, reaches every scan flop"
               + (f" and {len(gated)} of {len(gates)} clock gates" if gates else ""))


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    args = parser.parse_args()

    targets = TARGETS[args.level]
    settings = read_settings(args.settings)
    masters, layers = read_lef(args.lef)
    design = read_def(args.def_file)

    check_settings(targets, settings)
    check_outline(targets, design, masters)
    check_pins(targets, design, layers)
    check_layers(targets, design, layers)
    check_macros(targets, design, masters)
    check_channels(targets, design, masters)
    check_chains(targets, design, masters, settings)

    if failures:
        print(f"check_floorplan: {len(failures)} checks failed on {args.def_file}")
        sys.exit(1)
    print(f"check_floorplan: all checks passed on {args.def_file}")


if __name__ == "__main__":
    main()
