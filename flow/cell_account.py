#!/usr/bin/env python3
# ==========================================================================
# cell_account.py
# Tables of the cells that the layout flow adds
# ==========================================================================

import argparse
import collections
import csv
import fnmatch
import os
import re
import sys

STAGES = ["1_synth", "2_floorplan", "3_place", "4_cts", "5_1_grt", "5_route", "6_final"]

# --------------------------------------------------------------------------
# Kinds
# --------------------------------------------------------------------------
KINDS = ["repeater", "hold buffer", "clock tree", "clock gate", "scan_en tree", "port buffer", "tie cell", "spare",
         "other"]

REPEATER_NAMES = ["rebuffer*", "load_slew*", "max_length*", "split*", "wire*", "fanout*"]
HOLD_NAMES     = ["hold*"]
PORT_NAMES     = ["input[0-9]*", "output[0-9]*"]

# Spare groups for metal-only changes (flow/spares.tcl), their tie cells too
SPARE_NAMES    = ["spare_*"]

# The tree builder's cells, and those that the top's clock tree script
# builds by hand: trunk, H-tree, register root and its delay chain, lane
# clock repeaters, SRAM leaf buffers, the scan_clk feeds of the lane muxes
# and the delay ahead of the forwarded axi_aclk.
CLOCK_NAMES    = ["clkbuf*", "clkload*", "clkinv*", "core_trunk_*", "core_htree*", "core_register_*",
                  "lane[0-7]_clock_*", "sram_clock_*", "scan_lane_delay_*", "axi_aclk_delay_*"]

# Added cells of kind other that the flow makes on purpose
OTHER_NAMES    = [("scan_out_buffer_*", "scan chain end buffer"),
                  ("remap*", "gate remapped by timing repair"),
                  ("clone*", "gate cloned by timing repair")]

BUFFER_MASTER  = re.compile(r"^(BUF|INV|HB|CKINV|CKBUF)")

# --------------------------------------------------------------------------
# Clock gates
# --------------------------------------------------------------------------
GATE_MASTER    = re.compile(r"^ICG")

# Origin of a gate by its name, first match
GATE_ORIGINS   = [("clockgate$_*",                    "inferred by synthesis"),
                  ("u_clock_reset.u_cfg_gate.u_gate", "RTL wrapper, cfg_clk divider"),
                  ("*.u_gate.u_gate",                 "RTL wrapper")]
CFG_GATE       = "u_clock_reset.u_cfg_gate.u_gate"
NO_ORIGIN      = "no origin"
ORIGIN_ORDER   = ["inferred by synthesis", "RTL wrapper", "RTL wrapper, cfg_clk divider", NO_ORIGIN]

# Loads of a gate in report order, with their titles
GATE_LOADS     = [("register", "Registers"), ("macro", "Macros"), ("partition", "Partitions"),
                  ("spare", "Spare flops"), ("port", "Ports"), ("gate", "Gates"), ("other", "Other loads")]

# --------------------------------------------------------------------------
# Net classes of the top
# --------------------------------------------------------------------------
# Each class in report order, with its title. A net is classed by the names
# at its ends: the instance, partition pin or port that drives it and those
# that it reaches, traced through the added buffers.
TOP_CLASSES = [
    ("lane",    "lane data and lane clocks in the channels"),
    ("window",  "window bus and broadcast"),
    ("status",  "status and control"),
    ("output",  "canceled output"),
    ("sram",    "SRAM inputs and outputs"),
    ("scan",    "scan chains, scan_en and scan_clk"),
    ("axi",     "AXI"),
    ("reset",   "reset"),
    ("clock",   "core_clk and cfg_clk trees"),
    ("other",   "other"),
]

# Units of the top by the leading part of an instance name, first match
TOP_UNITS = [
    ("u_clock_reset.g_lane_mux*",      "lane"),
    ("u_clock_reset.*reset*",          "reset"),
    ("u_clock_reset.*",                "clock"),
    ("g_window*.u_readout.*",          "window"),
    ("u_broadcast.*",                  "window"),
    ("u_lane_status.*",                "status"),
    ("u_alignment.*",                  "status"),
    ("u_setting*",                     "status"),
    ("g_window_delay*",                "status"),
    ("u_window_delay*",                "status"),
    ("u_probe_*",                      "status"),
    ("u_output_stage.*",               "output"),
    ("u_history_write.*",              "sram"),
    ("u_gap_record.*",                 "sram"),
    ("u_profile_store.*",              "sram"),
    ("u_axi_regs.*",                   "axi"),
    ("u_config_sync.*",                "axi"),
]

# Ports of the top by name
TOP_PORTS = [
    ("lane[0-7]_*",                    "lane"),
    ("tx_*",                           "sram"),
    ("out_data*",                      "output"),
    ("out_valid*",                     "output"),
    ("axi_*",                          "axi"),
    ("core_clk",                       "clock"),
    ("core_rst_n",                     "reset"),
    ("scan_*",                         "scan"),
    ("test_mode",                      "scan"),
]

# Pins of the partition instances u_lane0 to u_lane7
PARTITION_PINS = [
    ("lane_*",                         "lane"),
    ("win_*",                          "window"),
    ("probe_data*",                    "window"),
    ("probe_valid",                    "window"),
    ("probe_dump",                     "window"),
    ("lms_*",                          "window"),
    ("tap_clear",                      "window"),
    ("tap_select*",                    "window"),
    ("out_data*",                      "output"),
    ("out_valid",                      "output"),
    ("scan_*",                         "scan"),
    ("test_mode",                      "scan"),
    ("core_clk",                       "clock"),
    ("core_rst_n",                     "reset"),
    ("*",                              "status"),
]

# --------------------------------------------------------------------------
# Net classes of the partition
# --------------------------------------------------------------------------
LANE_CLASSES = [
    ("lane",    "lane capture and elastic buffer (lane_clk domain)"),
    ("window",  "window bus and broadcast inputs"),
    ("deskew",  "marker search and deskew"),
    ("fir",     "FIR and adder tree"),
    ("lms",     "LMS and taps"),
    ("probe",   "probe"),
    ("output",  "cancel and output"),
    ("status",  "status"),
    ("scan",    "scan chains, scan_en and test_mode"),
    ("reset",   "reset"),
    ("clock",   "core_clk tree"),
    ("other",   "other"),
]

LANE_UNITS = [
    ("*reset*",                        "reset"),
    ("u_capture.*",                    "lane"),
    ("u_buffer.*",                     "lane"),
    ("u_active_sync.*",                "lane"),
    ("u_bus_capture.*",                "window"),
    ("u_marker.*",                     "deskew"),
    ("u_deskew.*",                     "deskew"),
    ("u_fir.*",                        "fir"),
    ("u_lms.*",                        "lms"),
    ("u_probe.*",                      "probe"),
    ("u_cancel.*",                     "output"),
    ("u_status.*",                     "status"),
]

LANE_PORTS = [
    ("lane_rst_n",                     "reset"),
    ("core_rst_n",                     "reset"),
    ("lane_*",                         "lane"),
    ("core_clk",                       "clock"),
    ("win_*",                          "window"),
    ("probe_data*",                    "window"),
    ("probe_valid",                    "window"),
    ("probe_dump",                     "window"),
    ("lms_*",                          "window"),
    ("tap_clear",                      "window"),
    ("tap_select*",                    "window"),
    ("deskew_*",                       "window"),
    ("probe_magnitude*",               "probe"),
    ("probe_ready",                    "probe"),
    ("out_data*",                      "output"),
    ("out_valid",                      "output"),
    ("aligned",                        "output"),
    ("scan_*",                         "scan"),
    ("test_mode",                      "scan"),
    ("*",                              "status"),
]

SCAN_PINS = {"SI", "SE"}


def first_match(rules, name):
    for pattern, value in rules:
        if fnmatch.fnmatchcase(name, pattern):
            return value
    return None


def plain(name):
    return name.replace("\\", "")


# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------
class Failure(Exception):
    pass


def read_synthesis(path):
    if not os.path.isfile(path):
        raise Failure(f"1_synth: no netlist {path}")
    cells = {}
    module = None
    instance = re.compile(r"^\s+([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\($")
    in_header = True
    with open(path) as netlist:
        for line in netlist:
            if in_header:
                found = re.match(r"^module\s+(\w+)", line)
                module = found.group(1) if found else module
                in_header = ");" not in line
                continue
            found = instance.match(line)
            if found and found.group(1) not in ("module", "assign"):
                cells[plain(found.group(2).lstrip("\\"))] = found.group(1)
    if not cells:
        raise Failure(f"1_synth: no instances in {path}")
    return module, cells


class Design:
    """Cells and connections of one stage database, from its dump."""

    def __init__(self, stage, path):
        self.stage = stage
        self.design = None
        self.cells = {}
        self.pins = collections.defaultdict(list)
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.ports = {}
        self.port_nets = {}
        self.clock_nets = set()
        self.clock_pins = set()
        if not os.path.isfile(path):
            raise Failure(f"{stage}: no dump {path}, so the database was not read")
        ended = False
        cell = None
        with open(path) as dump:
            for number, line in enumerate(dump, 1):
                fields = line.rstrip("\n").split("\t")
                record = fields[0]
                if record == "pin" and len(fields) == 5 and cell is not None:
                    pin, direction, net = fields[1], fields[2], plain(fields[4])
                    self.pins[cell].append((pin, direction, net))
                    if fields[3] == "CLOCK":
                        self.clock_pins.add((cell, pin))
                    if direction == "OUTPUT":
                        self.drivers[net] = (cell, pin)
                    else:
                        self.loads[net].append((cell, pin))
                elif record == "cell" and len(fields) == 5:
                    cell = plain(fields[1])
                    self.cells[cell] = (fields[2], fields[3])
                elif record == "port" and len(fields) == 4:
                    name, direction, net = plain(fields[1]), fields[2], plain(fields[3])
                    self.ports[name] = direction
                    if net == "-":
                        continue
                    self.port_nets[name] = net
                    if direction == "INPUT":
                        self.drivers[net] = (None, name)
                    else:
                        self.loads[net].append((None, name))
                elif record == "clock" and len(fields) == 2:
                    self.clock_nets.add(plain(fields[1]))
                elif record == "design" and len(fields) == 3 and number == 1:
                    self.design = fields[1]
                elif record == "end" and len(fields) == 3:
                    ended = int(fields[1]) == len(self.cells)
                else:
                    raise Failure(f"{stage}: line {number} of {path} is not understood")
        if self.design is None or not ended:
            raise Failure(f"{stage}: {path} is cut short")

    def net_of(self, cell, wanted):
        for pin, direction, net in self.pins[cell]:
            if direction == wanted:
                return net
        return None

    def timing_pin(self, cell, pin):
        return pin not in SCAN_PINS and (cell, pin) not in self.clock_pins


# --------------------------------------------------------------------------
# Names of the ends of a net
# --------------------------------------------------------------------------
class Level:
    def __init__(self, design):
        self.top = design == "alunite_rc"
        self.classes = TOP_CLASSES if self.top else LANE_CLASSES
        self.units = TOP_UNITS if self.top else LANE_UNITS
        self.port_rules = TOP_PORTS if self.top else LANE_PORTS

    def end_class(self, design, cell, pin):
        """Class of one end by its own name, a port where cell is None."""
        if cell is None:
            return first_match(self.port_rules, pin.split("[")[0]) or "other"
        master, role = design.cells[cell]
        if role == "block":
            if master == "rc_lane":
                return first_match(PARTITION_PINS, pin.split("[")[0])
            return "clock" if (cell, pin) in design.clock_pins else "sram"
        if role == "register" and pin in SCAN_PINS:
            return "scan"
        return first_match(self.units, cell)


def nearest(design, label, forward):
    """Label of the nearest labelled end upstream (forward search) or
    downstream of every cell that has none of its own. The search runs level
    by level from all labelled ends at once, and the most frequent label of
    a level wins. Registers and blocks stop it, and clock nets, clock pins
    and scan pins carry it nowhere."""
    found = {}
    frontier = collections.defaultdict(collections.Counter)

    def reach(net, value):
        if net in design.clock_nets:
            return
        if forward:
            for cell, pin in design.loads.get(net, []):
                if cell is not None and design.timing_pin(cell, pin):
                    frontier[cell][value] += 1
        else:
            driver = design.drivers.get(net)
            if driver and driver[0] is not None:
                frontier[driver[0]][value] += 1

    for cell, pins in design.pins.items():
        for pin, direction, net in pins:
            if (direction == "OUTPUT") == forward and design.timing_pin(cell, pin):
                value = label(cell, pin)
                if value is not None:
                    reach(net, value)
    for port, net in design.port_nets.items():
        if (design.ports[port] == "INPUT") == forward:
            value = label(None, port)
            if value is not None:
                reach(net, value)

    while frontier:
        current, frontier = frontier, collections.defaultdict(collections.Counter)
        for cell, votes in current.items():
            if cell in found or design.cells[cell][1] in ("register", "block"):
                continue
            value = votes.most_common(1)[0][0]
            found[cell] = value
            for pin, direction, net in design.pins[cell]:
                if (direction == "OUTPUT") == forward:
                    reach(net, value)
    return found


# --------------------------------------------------------------------------
# Account of one database
# --------------------------------------------------------------------------
class Account:
    def __init__(self, design, level, original):
        self.design = design
        self.level = level
        self.added = {cell for cell in design.cells if cell not in original}
        self.transparent = {cell for cell in self.added
                            if BUFFER_MASTER.match(design.cells[cell][0]) and not other_name(cell)}
        self.origins = {}
        self.reached = {}
        self.roots = {}
        self.searches = {}

    def search(self, name, forward):
        """Each nearest-label search once, when first asked for."""
        if (name, forward) not in self.searches:
            label = {"class": lambda cell, pin: self.level.end_class(self.design, cell, pin),
                     "branch": self.end_branch, "source": self.end_source}[name]
            self.searches[(name, forward)] = nearest(self.design, label, forward)
        return self.searches[(name, forward)]

    # Tracing through the added buffers and inverters
    def origin(self, net):
        chain = []
        while net is not None and net not in self.origins:
            driver = self.design.drivers.get(net)
            if driver is None or driver[0] not in self.transparent:
                self.origins[net] = driver
                break
            chain.append(net)
            net = self.design.net_of(driver[0], "INPUT")
        result = self.origins.get(net)
        for link in chain:
            self.origins[link] = result
        return result

    def ends(self, net):
        if net is None:
            return []
        if net not in self.reached:
            result = []
            pending = [net]
            while pending:
                current = pending.pop()
                for cell, pin in self.design.loads.get(current, []):
                    if cell in self.transparent:
                        pending.append(self.design.net_of(cell, "OUTPUT"))
                    else:
                        result.append((cell, pin))
            self.reached[net] = result
        return self.reached[net]

    # Clock tree branch of a register, named by the cell or port at the root
    def clock_root(self, net):
        seen = []
        while net is not None and net not in self.roots:
            seen.append(net)
            driver = self.design.drivers.get(net)
            if driver is None:
                root = "undriven clock"
            elif driver[0] is None:
                root = f"{driver[1]} tree"
            elif BUFFER_MASTER.match(self.design.cells[driver[0]][0]):
                net = self.design.net_of(driver[0], "INPUT")
                continue
            else:
                root = branch_name(driver[0])
            self.roots[net] = root
            break
        root = self.roots.get(net, "no clock")
        for link in seen:
            self.roots[link] = root
        return root

    def end_branch(self, cell, pin):
        if cell is None:
            return "input port" if self.design.ports[pin] == "INPUT" else "output port"
        master, role = self.design.cells[cell]
        if role == "block":
            return "partition pin" if master == "rc_lane" else "SRAM"
        if role == "register":
            clock = next((net for name, _, net in self.design.pins[cell] if (cell, name) in self.design.clock_pins),
                         None)
            return self.clock_root(clock)
        return None

    def end_source(self, cell, pin):
        if cell is None:
            return f"port {pin}"
        role = self.design.cells[cell][1]
        if role == "block":
            return f"{cell}/{pin}"
        return cell if role == "register" else None

    # Classes and kinds
    def driver_class(self, end):
        if end is None:
            return None
        cell, pin = end
        own = self.level.end_class(self.design, cell, pin)
        return own if own is not None else self.search("class", True).get(cell)

    def load_class(self, end):
        cell, pin = end
        own = self.level.end_class(self.design, cell, pin)
        return own if own is not None else self.search("class", False).get(cell)

    def driver_of(self, cell):
        if cell in self.transparent:
            return self.origin(self.design.net_of(cell, "INPUT"))
        output = next((pin for pin, direction, _ in self.design.pins[cell] if direction == "OUTPUT"), None)
        return (cell, output) if output else None

    def interface(self, end):
        return end[0] is None or self.design.cells[end[0]][1] == "block"

    # Scan and reset go first, then the partition pins, SRAM pins and ports
    # at either end, then the driver and last the loads.
    def net_class(self, driver, loads):
        driver_class = self.driver_class(driver)
        load_classes = [self.load_class(end) for end in loads]
        if driver_class == "scan" or (load_classes and all(value == "scan" for value in load_classes)):
            return "scan"
        if driver_class == "reset":
            return "reset"
        if driver is not None and self.interface(driver) and driver_class:
            return driver_class
        at_pins = [self.load_class(end) for end in loads if self.interface(end)]
        at_pins = [value for value in at_pins if value not in (None, "scan")]
        if at_pins:
            return collections.Counter(at_pins).most_common(1)[0][0]
        if driver_class:
            return driver_class
        known = [value for value in load_classes if value not in (None, "scan")]
        return collections.Counter(known).most_common(1)[0][0] if known else "other"

    def kind(self, cell, driver, loads):
        master, role = self.design.cells[cell]
        if matches(SPARE_NAMES, cell):
            return "spare", ""
        if GATE_MASTER.match(master):
            return "clock gate", ""
        if role == "tie":
            return "tie cell", ""
        if matches(HOLD_NAMES, cell):
            return "hold buffer", ""
        if matches(CLOCK_NAMES, cell):
            return "clock tree", ""
        if matches(PORT_NAMES, cell):
            return "port buffer", ""
        if any(net in self.design.clock_nets for _, _, net in self.design.pins[cell]) or \
                (loads and all(end in self.design.clock_pins for end in loads)):
            return "clock tree", ""
        if cell in self.transparent and driver == (None, "scan_en"):
            return "scan_en tree", ""
        if matches(REPEATER_NAMES, cell) and cell in self.transparent:
            return "repeater", ""
        return "other", f"{other_name(cell) or 'unknown name'}, {master}"

    # Loads and clock branches of a hold buffer
    def hold_loads(self, loads):
        found = set()
        for cell, pin in loads:
            if cell is None:
                found.add("scan output" if pin.startswith("scan_out") else "output port")
                continue
            master, role = self.design.cells[cell]
            if role == "block":
                if master != "rc_lane":
                    found.add("SRAM input")
                elif pin.startswith("scan_in"):
                    found.add("scan input")
                else:
                    found.add("partition pin")
            elif role == "register":
                found.add({"SI": "scan input", "SE": "scan enable", "D": "functional D"}.get(pin, "register " + pin))
            else:
                found.add("logic")
        return " and ".join(sorted(found)) if found else "none"

    def launch(self, driver):
        if driver is None:
            return "undriven"
        own = self.end_branch(*driver)
        return own if own is not None else self.search("branch", True).get(driver[0], "no register")

    def capture(self, loads):
        found = set()
        for cell, pin in loads:
            own = self.end_branch(cell, pin)
            found.add(own if own is not None else self.search("branch", False).get(cell, "no register"))
        return " and ".join(sorted(found)) if found else "none"

    def record(self, cell):
        driver = self.driver_of(cell)
        loads = self.ends(self.design.net_of(cell, "OUTPUT"))
        kind, detail = self.kind(cell, driver, loads)
        source = ""
        if driver is not None:
            source = self.end_source(*driver) or self.search("source", True).get(driver[0], "")
        entry = {"kind": kind, "detail": detail, "class": self.net_class(driver, loads),
                 "driver": end_name(driver), "source": source, "loads": len(loads),
                 "hold_loads": "", "launch": "", "capture": ""}
        if kind == "hold buffer":
            entry.update({"hold_loads": self.hold_loads(loads), "launch": self.launch(driver),
                          "capture": self.capture(loads)})
        return entry


def matches(patterns, name):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def other_name(cell):
    return first_match(OTHER_NAMES, cell)


def branch_name(cell):
    for pattern, name in (("*lane_mux*", "lane clock"), ("*core_mux*", "core_clk"), ("*cfg_gate*", "cfg_clk")):
        if fnmatch.fnmatchcase(cell, pattern):
            return name + " tree"
    return cell


def end_name(end):
    if end is None:
        return "undriven"
    cell, pin = end
    return f"port {pin}" if cell is None else f"{cell}/{pin}"


# --------------------------------------------------------------------------
# Clock gates of the netlist and the databases
# --------------------------------------------------------------------------
def is_gate(cell, master):
    return GATE_MASTER.match(master) is not None and not matches(SPARE_NAMES, cell)


def gate_origin(gate):
    return first_match(GATE_ORIGINS, gate) or NO_ORIGIN


def gate_loads(design, gate):
    """Ends that the output of a gate reaches through buffers and
    inverters, counted by their kind."""
    found = collections.Counter()
    seen = set()
    pending = [design.net_of(gate, "OUTPUT")]
    while pending:
        net = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for cell, pin in design.loads.get(net, []):
            if cell is None:
                found["port"] += 1
                continue
            master, role = design.cells[cell]
            if is_gate(cell, master):
                found["gate"] += 1
            elif matches(SPARE_NAMES, cell):
                found["spare"] += 1
            elif BUFFER_MASTER.match(master):
                pending.append(design.net_of(cell, "OUTPUT"))
            elif role == "register" and (cell, pin) in design.clock_pins:
                found["register"] += 1
            elif role == "block":
                found["partition" if master == "rc_lane" else "macro"] += 1
            else:
                found["other"] += 1
    return found


def account_gates(synthesis, designs):
    netlist = {cell: master for cell, master in synthesis.items() if is_gate(cell, master)}
    held = {"1_synth": netlist}
    loads = {}
    for stage in STAGES[1:]:
        held[stage] = {cell: value[0] for cell, value in designs[stage].cells.items() if is_gate(cell, value[0])}
        loads[stage] = {gate: gate_loads(designs[stage], gate) for gate in held[stage]}

    failures = []
    for gate in sorted(set().union(*held.values())):
        missing = [stage for stage in STAGES[1:] if gate in netlist and gate not in held[stage]]
        if missing:
            failures.append(f"clock gate {gate} of the netlist is missing from {', '.join(missing)}")
        if gate not in netlist:
            first = next(stage for stage in STAGES[1:] if gate in held[stage])
            failures.append(f"clock gate {gate} in {first} is not in the netlist")
        if gate_origin(gate) == NO_ORIGIN:
            failures.append(f"clock gate {gate} fits no origin")
        idle = [stage for stage in STAGES[1:] if gate in held[stage] and
                not any(loads[stage][gate][key] for key in ("register", "macro", "partition"))]
        if idle:
            failures.append(f"clock gate {gate} drives no register or macro in {', '.join(idle)}")
    return {"netlist": netlist, "held": held, "loads": loads, "failures": failures}


def load_words(counts):
    words = []
    for key, title in GATE_LOADS:
        if counts[key]:
            name = title.lower()
            words.append(f"{counts[key]:,} {name[:-1] if counts[key] == 1 else name}")
    if not words:
        return "nothing"
    return words[0] if len(words) == 1 else ", ".join(words[:-1]) + " and " + words[-1]


# --------------------------------------------------------------------------
# Tables
# --------------------------------------------------------------------------
def rst_table(headers, rows):
    rows = [[str(value) for value in row] for row in rows]
    widths = [max(len(str(header)), *(len(row[index]) for row in rows)) for index, header in enumerate(headers)]
    rule = "  ".join("=" * width for width in widths)

    def line(values):
        cells = []
        for index, value in enumerate(values):
            numeric = index > 0 and re.fullmatch(r"[-+]?[\d,]+", value or "x")
            cells.append(value.rjust(widths[index]) if numeric else value.ljust(widths[index]))
        return "  ".join(cells).rstrip()

    return [rule, line(headers), rule] + [line(row) for row in rows] + [rule, ""]


def count(value):
    return f"{value:,}" if value else "0"


def gates_shown(gates):
    every = set().union(*gates["held"].values())
    return bool(gates["failures"]) or bool(every - {CFG_GATE})


def gate_line(gates, level):
    netlist = gates["netlist"]
    if gates_shown(gates):
        return (f"Clock gates come from synthesis, so these tables leave them out unless the flow adds one. "
                f"Section 8 gives the {len(netlist):,} gates of the netlist by origin and stage.")
    if CFG_GATE in netlist:
        return (f"The build has only the cfg_clk gate ({CFG_GATE}, {netlist[CFG_GATE]}), which every database "
                f"holds and which drives {load_words(gates['loads'][STAGES[-1]][CFG_GATE])} in the final database.")
    return f"The {'top' if level.top else 'partition'} has no clock gates in the netlist or in any database."


def load_counts(counts):
    return tuple(counts[key] for key, _ in GATE_LOADS)


def gate_section(gates, level):
    netlist, held, loads = gates["netlist"], gates["held"], gates["loads"]
    final = STAGES[-1]
    every = set().union(*held.values())
    origins = [title for title in ORIGIN_ORDER if any(gate_origin(gate) == title for gate in every)]
    out = ["8. Clock gates", "--------------", "",
           "The integrated clock gates come from synthesis, which infers a gate from a register enable "
           "(``clockgate$_N``) or keeps the one that the RTL places through its clock gate wrapper (``u_gate`` "
           "of ``cell_clock_gate``). The account fails if a database lacks a gate of the netlist or holds one "
           "that is not in it, if a gate fits no origin, or if a gate drives no register or macro.", "",
           f"The table gives the gates of each origin in the netlist and in each stage database, with the gates "
           f"that a database holds beyond the netlist's (added), those that a database lacks (removed) and those "
           f"that take another master (resized).", ""]

    def origin_rows(members):
        held_counts = [count(sum(1 for gate in held[stage] if gate in members)) for stage in STAGES]
        added = sum(1 for gate in members if gate not in netlist)
        removed = sum(1 for gate in members if gate in netlist and any(gate not in held[stage] for stage in STAGES))
        resized = sum(1 for gate in members if gate in netlist and
                      any(held[stage].get(gate, netlist[gate]) != netlist[gate] for stage in STAGES))
        return held_counts + [count(added), count(removed), count(resized)]

    rows = [[origin] + origin_rows({gate for gate in every if gate_origin(gate) == origin}) for origin in origins]
    if len(origins) > 1:
        rows.append(["total"] + origin_rows(every))
    out += rst_table(["Origin"] + STAGES + ["Added", "Removed", "Resized"], rows)

    # Loads in the final database
    final_loads = loads[final]
    shown = [(key, title) for key, title in GATE_LOADS[1:] if any(counts[key] for counts in final_loads.values())]
    out += ["The table gives the loads of the gates in the final database, traced through buffers and inverters: "
            "the fewest and most registers that one gate drives, the registers of all gates of the origin, "
            "and the other ends that the gates reach, with their masters.", ""]

    def load_row(members):
        registers = [final_loads[gate]["register"] for gate in members]
        masters = sorted({held[final][gate] for gate in members})
        return [count(len(members)), count(min(registers, default=0)), count(max(registers, default=0)),
                count(sum(registers))] + \
            [count(sum(final_loads[gate][key] for gate in members)) for key, _ in shown] + [", ".join(masters)]

    rows = []
    for origin in origins:
        members = [gate for gate in held[final] if gate_origin(gate) == origin]
        if members:
            rows.append([origin] + load_row(members))
    if len(rows) > 1:
        rows.append(["total"] + load_row(list(held[final])))
    out += rst_table(["Origin", "Gates", "Min", "Max", "Registers"] + [title for _, title in shown] + ["Masters"],
                     rows) if rows else ["The final database holds no clock gates.", ""]

    # Loads of the earlier databases, gate by gate
    changes = []
    for gate in sorted(held[final]):
        differ = collections.defaultdict(list)
        for stage in STAGES[1:-1]:
            if gate in loads[stage] and load_counts(loads[stage][gate]) != load_counts(final_loads[gate]):
                differ[load_counts(loads[stage][gate])].append(stage)
        for counts, stages in differ.items():
            words = load_words(collections.Counter(dict(zip([key for key, _ in GATE_LOADS], counts))))
            changes.append(f"- {gate} drives {words} at {', '.join(stages)}.")
    if changes:
        out += ["The earlier databases differ from the final one in these loads:", ""] + changes + [""]
    else:
        out += ["Every gate drives as many registers and other ends in each earlier database as in the final one.",
                ""]

    if gates["failures"]:
        out += ["The account fails on these findings:", ""] + [f"- {failure}" for failure in gates["failures"]] + [""]
    return out


def write_rst(path, design, database_folder, stage_rows, records, level, others, returned, gates):
    stages = STAGES[1:]
    classes = level.classes
    final = [entry for entry in records.values() if entry["removed"] == ""]

    # Clock gates come from synthesis, so an added one is a fault of the
    # flow. Its row and column are left out while there is none.
    kinds = [kind for kind in KINDS
             if kind != "clock gate" or any(entry["kind"] == kind for entry in records.values())]
    out = [f"Cell account of {design}", "=" * len(f"Cell account of {design}"), ""]
    out += ["Generated by flow/cell_account.py from dumps of the databases by flow/cell_account.tcl.", ""]
    out += [f"Stage databases read from ``{database_folder}``, with the synthesis netlist ``1_synth.v``. "
            "Fill, decap and tap cells are left out. A cell is added at the first stage whose database holds "
            "its name, and is removed at the first stage whose database no longer holds it. Its kind and net "
            "class are taken from the last database that holds it. Every buffer and inverter is traced "
            "through chains of added buffers and inverters to the cell or port that drives it and to the "
            "cells and ports that it reaches, and the net is classed by their names.", ""]

    out += ["1. Stages", "---------", "", "The table gives the cells of each stage and the change from the one before "
            "(resized cells keep their name and take another master; at the floorplan these are the scan swap).", ""]
    out += rst_table(["Stage", "Cells", "Added", "Removed", "Resized", "Change"], stage_rows)
    if returned:
        out += [f"{returned:,} names leave a database and come back in a later one. Each is counted once, as "
                "added at its first stage and removed after its last.", ""]

    out += ["2. Kinds", "--------", "", "The table gives the added cells of each kind by the stage that added them, "
            "the cells that a later stage removed again, and those left in the final database.", ""]
    rows = []
    for kind in kinds:
        added = [sum(1 for entry in records.values() if entry["kind"] == kind and entry["added"] == stage)
                 for stage in stages]
        removed = sum(1 for entry in records.values() if entry["kind"] == kind and entry["removed"])
        left = sum(1 for entry in final if entry["kind"] == kind)
        rows.append([kind] + [count(value) for value in added] + [count(removed), count(left)])
    rows.append(["total"] + [count(sum(1 for entry in records.values() if entry["added"] == stage)) for stage in stages]
                + [count(len(records) - len(final)), count(len(final))])
    out += rst_table(["Kind"] + stages + ["Removed", "Final"], rows)
    spares = sum(1 for entry in final if entry["kind"] == "spare")
    if spares:
        out += [f"The {spares:,} spare cells carry no logic of the design. They stand in groups for metal-only "
                "changes, with inputs tied low and outputs open, and are kept from repair (floorplan document, "
                "section 3).", ""]
    out += [gate_line(gates, level), ""]

    out += ["3. Net classes", "--------------", "", "The table gives the added cells of each net class in the same "
            "way.", ""]
    rows = []
    for key, title in classes:
        added = [sum(1 for entry in records.values() if entry["class"] == key and entry["added"] == stage)
                 for stage in stages]
        removed = sum(1 for entry in records.values() if entry["class"] == key and entry["removed"])
        left = sum(1 for entry in final if entry["class"] == key)
        rows.append([title] + [count(value) for value in added] + [count(removed), count(left)])
    out += rst_table(["Net class"] + stages + ["Removed", "Final"], rows)

    out += ["4. Kinds by net class", "---------------------", "", "The table gives the added cells of the final "
            "database by kind and net class.", ""]
    short = {"repeater": "Repeater", "hold buffer": "Hold", "clock tree": "Clock", "clock gate": "Gate",
             "scan_en tree": "scan_en", "port buffer": "Port", "tie cell": "Tie", "spare": "Spare", "other": "Other"}
    rows = []
    for key, title in classes:
        values = [sum(1 for entry in final if entry["class"] == key and entry["kind"] == kind) for kind in kinds]
        rows.append([title] + [count(value) for value in values] + [count(sum(values))])
    totals = [sum(1 for entry in final if entry["kind"] == kind) for kind in kinds]
    rows.append(["total"] + [count(value) for value in totals] + [count(sum(totals))])
    out += rst_table(["Net class"] + [short[kind] for kind in kinds] + ["Total"], rows)

    out += ["5. Nets with the most added cells", "---------------------------------", "",
            "The table gives the 15 original drivers with the most added cells in the final database behind "
            "them, with their net class and the kinds of those cells. Where a gate drives a data net, the "
            "register, port or block pin nearest upstream of it is named too.", ""]
    by_driver = collections.defaultdict(list)
    for entry in final:
        by_driver[entry["driver"]].append(entry)
    ranked = sorted(by_driver.items(), key=lambda item: (-len(item[1]), item[0]))[:15]
    rows = []
    for rank, (driver, entries) in enumerate(ranked, 1):
        kinds = collections.Counter(entry["kind"] for entry in entries)
        title = dict(classes)[collections.Counter(entry["class"] for entry in entries).most_common(1)[0][0]]
        source = entries[0]["source"]
        if kinds["clock tree"] == len(entries) or source in driver:
            source = ""
        rows.append([rank, driver, source, title, count(len(entries)),
                     ", ".join(f"{short[kind].lower()} {number}" for kind, number in kinds.most_common())])
    out += rst_table(["Rank", "Original driver", "Nearest register or pin upstream", "Net class", "Cells", "Kinds"], rows)

    out += ["6. Hold buffers", "---------------", "", "The table gives the hold buffers of the final database by "
            "the pins that they reach and by the clock tree branches of the register or pin that launches "
            "the path and of those that capture it, as far as the names tell. Scan inputs need hold in shift "
            "mode and the others in functional mode. The paths were not timed here, so the corner is not "
            "given.", ""]
    holds = collections.Counter((entry["hold_loads"], entry["launch"], entry["capture"])
                                for entry in final if entry["kind"] == "hold buffer")
    rows = [[loads, launch, capture, "same" if launch == capture else "different", count(number)]
            for (loads, launch, capture), number in sorted(holds.items(), key=lambda item: (-item[1], item[0]))]
    out += rst_table(["Loads", "Launched by", "Captured by", "Branches", "Cells"], rows) if rows else \
        ["There are no hold buffers.", ""]

    out += ["7. Other cells", "--------------", "", "The table gives the added cells of kind other, by what "
            "they are and their master.", ""]
    rows = [[detail, count(number)] for detail, number in sorted(others.items(), key=lambda item: (-item[1], item[0]))]
    out += rst_table(["Cell and master", "Cells"], rows) if rows else ["There are none.", ""]

    if gates_shown(gates):
        out += gate_section(gates, level)

    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w") as document:
        document.write("\n".join(out))


def write_csv(path, records):
    fields = ["cell", "master", "added", "removed", "kind", "detail", "class", "driver", "source", "loads",
              "hold_loads", "launch", "capture"]
    with open(path, "w", newline="") as table:
        writer = csv.DictWriter(table, fieldnames=fields)
        writer.writeheader()
        for cell in sorted(records):
            writer.writerow({"cell": cell, **{key: records[cell][key] for key in fields[1:]}})


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--databases", required=True, help="folder of the stage databases")
    parser.add_argument("--dumps", required=True, help="folder of the dumps of the databases")
    parser.add_argument("--rst", required=True)
    parser.add_argument("--csv", required=True)
    args = parser.parse_args()

    failures = []
    module = None
    designs = {}
    try:
        module, synthesis = read_synthesis(os.path.join(args.databases, "1_synth.v"))
    except Failure as error:
        failures.append(str(error))
    for stage in STAGES[1:]:
        try:
            designs[stage] = Design(stage, os.path.join(args.dumps, f"{stage}.txt"))
        except Failure as error:
            failures.append(str(error))
    names = {design.design for design in designs.values()} | ({module} if module else set())
    if len(names) > 1:
        failures.append(f"the netlist and databases hold different designs: {', '.join(sorted(names))}")
    if failures:
        for failure in failures:
            print("FAIL  " + failure)
        print(f"cell_account: {len(failures)} inputs missing or unreadable")
        sys.exit(1)

    design_name = names.pop()
    level = Level(design_name)
    class_keys = {key for key, _ in level.classes}

    # Stage of each cell and the change of each stage
    masters = {"1_synth": synthesis}
    masters.update({stage: {cell: value[0] for cell, value in design.cells.items()}
                    for stage, design in designs.items()})
    first_seen = {}
    last_seen = {}
    stage_rows = [["1_synth", count(len(synthesis)), "", "", "", ""]]
    for index, stage in enumerate(STAGES):
        for cell in masters[stage]:
            first_seen.setdefault(cell, stage)
            last_seen[cell] = stage
        if index == 0:
            continue
        before, after = masters[STAGES[index - 1]], masters[stage]
        added = sum(1 for cell in after if cell not in before)
        removed = sum(1 for cell in before if cell not in after)
        resized = sum(1 for cell, master in after.items() if cell in before and before[cell] != master)
        stage_rows.append([stage, count(len(after)), count(added), count(removed), count(resized),
                           f"{len(after) - len(before):+,}"])

    # A name that leaves a database and comes back in a later one is counted
    # once, from its first stage to its last.
    returned = sum(1 for cell, first in first_seen.items()
                   if any(cell not in masters[stage]
                          for stage in STAGES[STAGES.index(first):STAGES.index(last_seen[cell]) + 1]))

    # Each added cell, classed in the last database that holds it
    records = {}
    others = collections.Counter()
    for stage in STAGES[1:]:
        design = designs[stage]
        leaving = [cell for cell in design.cells if cell not in synthesis and last_seen[cell] == stage]
        if not leaving:
            continue
        account = Account(design, level, synthesis)
        for cell in sorted(leaving):
            entry = account.record(cell)
            if entry["class"] not in class_keys:
                raise SystemExit(f"cell_account: class {entry['class']} of {cell} has no title")
            later = STAGES.index(stage) + 1
            entry.update({"master": design.cells[cell][0], "added": first_seen[cell],
                          "removed": STAGES[later] if later < len(STAGES) else ""})
            records[cell] = entry
            if entry["kind"] == "other":
                others[entry["detail"]] += 1

    gates = account_gates(synthesis, designs)

    write_rst(args.rst, design_name, args.databases, stage_rows, records, level, others, returned, gates)
    write_csv(args.csv, records)
    final = sum(1 for entry in records.values() if not entry["removed"])
    print(f"cell_account: {design_name}, {len(synthesis):,} cells at synthesis, {len(records):,} added by the "
          f"flow, {final:,} of them in the final database, {sum(others.values())} of kind other, "
          f"{len(gates['netlist'])} clock gate{'' if len(gates['netlist']) == 1 else 's'} in the netlist; "
          f"see {args.rst}")

    # The account is written before it fails, so that its section 8 shows
    # the gates behind each finding.
    if gates["failures"]:
        for failure in gates["failures"]:
            print("FAIL  " + failure)
        print(f"cell_account: {len(gates['failures'])} clock gate findings")
        sys.exit(1)


if __name__ == "__main__":
    main()
