#!/usr/bin/env python3
# ==========================================================================
# eco_spares.py
# Changed register functions mapped onto spare cells
# ==========================================================================

import argparse
import gzip
import itertools
import random
import re
import sys
import time

SEGMENT          = 256
DENSITIES        = [("half", 1)] * 4 + [("sparse", 2), ("dense", 2), ("sparse", 4), ("dense", 4)]
WIDTH            = SEGMENT * len(DENSITIES)
SEED             = 1
CHECK_SEED       = 2
CONE_DEPTH       = 4
DEPTH_TWO_LIMIT  = 48
GATE_LIMIT       = 400000
INNER_LIMIT      = 20000
SEARCH_LIMIT     = 4000000
SOLUTION_LIMIT   = 20000
ROUNDS           = 12
VARIANTS         = 32
DIAGRAM_LIMIT    = 2000000
SPARE_NAME       = re.compile(r"^spare_(\d+)_(\d+|tie)$")

# Vectors found by the exact check, appended to the random ones
COUNTEREXAMPLES  = []
MASK             = (1 << WIDTH) - 1


class EcoError(Exception):
    pass


class SearchLimit(Exception):
    def __init__(self, budget):
        super().__init__()
        self.budget = budget


# --------------------------------------------------------------------------
# Liberty
# --------------------------------------------------------------------------
class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clocks = set()
        self.sequential = False
        self.memory = False


def read_liberty(paths):
    cells = {}
    group = re.compile(r"^(cell|pin|bus)\s*\(\s*\"?([^\")]+?)\"?\s*\)")
    attribute = re.compile(r"^(direction|function|clock)\s*:\s*\"?([^\";]*)\"?\s*;")
    state = re.compile(r"^(ff|latch|ff_bank|latch_bank|statetable|memory)\s*\(")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        depth = 0
        cell = None
        pin = None
        pin_depth = 0
        with opener(path, "rt") as liberty:
            for line in liberty:
                text = line.strip()
                if "\"" in text and ("{" in text or "}" in text):
                    bare = re.sub(r"\"[^\"]*\"", "", text)
                else:
                    bare = text
                match = group.match(text)
                if match:
                    kind, name = match.groups()
                    if kind == "cell" and depth == 1:
                        cell = cells.setdefault(name, Cell(name))
                    elif cell and depth == 2:
                        pin, pin_depth = name, depth
                else:
                    match = attribute.match(text)
                    if match and cell and pin and depth == pin_depth + 1:
                        key, value = match.groups()
                        if key == "direction":
                            cell.directions[pin] = value.strip()
                        elif key == "function":
                            cell.functions[pin] = value.strip()
                        elif value.strip() == "true":
                            cell.clocks.add(pin)
                    elif cell and depth == 2:
                        match = state.match(text)
                        if match:
                            cell.sequential = True
                            cell.memory |= match.group(1) == "memory"
                        elif text.startswith("clock_gating_integrated_cell"):
                            cell.sequential = True
                depth += bare.count("{") - bare.count("}")
                if depth <= 2:
                    pin = None
                if depth <= 1:
                    cell = None
    if not cells:
        raise EcoError("no cell in the Liberty files")
    return cells


def compile_function(text):
    """Pin names of a Liberty function, and the function over words and a mask."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise EcoError(f"cannot read Liberty function '{text}'")
    position = 0
    names = []

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        if position >= len(tokens):
            raise EcoError(f"cannot read Liberty function '{text}'")
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"({primary()} ^ M)"
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise EcoError(f"unbalanced Liberty function '{text}'")
            value = f"({inner})"
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "M"
        elif token and re.match(r"[A-Za-z_]", token):
            if token not in names:
                names.append(token)
            value = f"v{names.index(token)}"
        else:
            raise EcoError(f"cannot read Liberty function '{text}'")
        while peek() == "'":
            take()
            value = f"({value} ^ M)"
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value = f"({value} ^ {primary()})"
        return value

    def conjunction():
        value = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {exclusive()})"
        return value

    def disjunction():
        value = conjunction()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {conjunction()})"
        return value

    source = disjunction()
    if position != len(tokens):
        raise EcoError(f"cannot read Liberty function '{text}'")
    arguments = ", ".join(f"v{index}" for index in range(len(names)))
    function = eval(f"lambda {arguments}{', ' if names else ''}M: {source}")
    return names, function


# --------------------------------------------------------------------------
# Verilog
# --------------------------------------------------------------------------
TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=\#])
""", re.X | re.S)

CONSTANT_ZERO = "1'b0"
CONSTANT_ONE  = "1'b1"


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []
        self.order = []


def tokenize(text, path):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise EcoError(f"{path}: cannot read {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        tokens.append((kind, value))
    if position != len(text):
        raise EcoError(f"{path}: cannot read {text[position:position + 40]!r}")
    return tokens


def constant_bits(text, path):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        raise EcoError(f"{path}: bare number {text} in a connection")
    size, base, digits = match.groups()
    digits = digits.replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        raise EcoError(f"{path}: constant {text} holds x or z bits")
    value = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base.lower()])
    size = int(size) if size else 32
    return [CONSTANT_ONE if value >> bit & 1 else CONSTANT_ZERO for bit in reversed(range(size))]


def read_verilog(path, top):
    text = open(path).read()
    tokens = tokenize(text, path)
    netlist = Netlist(path)
    position = 0

    def expect(value):
        nonlocal position
        if position >= len(tokens) or tokens[position][1] != value:
            found = tokens[position][1] if position < len(tokens) else "end of file"
            raise EcoError(f"{path}: expected '{value}', found '{found}'")
        position += 1

    def take():
        nonlocal position
        if position >= len(tokens):
            raise EcoError(f"{path}: unexpected end of file")
        position += 1
        return tokens[position - 1]

    def peek(offset=0):
        index = position + offset
        return tokens[index][1] if index < len(tokens) else None

    def number():
        kind, value = take()
        if kind != "number" or not value.isdigit():
            raise EcoError(f"{path}: expected a bit index, found '{value}'")
        return int(value)

    def bit_range():
        expect("[")
        high = number()
        expect(":")
        low = number()
        expect("]")
        return high, low

    def bits_of(name, high, low):
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression():
        if peek() == "{":
            take()
            if tokens[position][0] == "number" and peek(1) == "{":
                count = number()
                inner = expression()
                expect("}")
                return inner * count
            bits = expression()
            while peek() == ",":
                take()
                bits += expression()
            expect("}")
            return bits
        kind, value = take()
        if kind == "number":
            return constant_bits(value, path)
        if kind not in ("name", "escaped"):
            raise EcoError(f"{path}: unexpected '{value}' in a connection")
        if peek() == "[":
            take()
            high = number()
            if peek() == ":":
                take()
                low = number()
                expect("]")
                return bits_of(value, high, low)
            expect("]")
            return [f"{value}[{high}]"]
        if value in netlist.ranges:
            return bits_of(value, *netlist.ranges[value])
        return [value]

    # Module header
    while position < len(tokens):
        if tokens[position][1] == "module" and peek(1) == top:
            break
        position += 1
    else:
        raise EcoError(f"{path}: no module {top}")
    position += 2
    if peek() == "(":
        depth = 0
        while True:
            value = take()[1]
            depth += (value == "(") - (value == ")")
            if depth == 0:
                break
    expect(";")

    # Statements
    while True:
        kind, keyword = take()
        if keyword == "endmodule":
            break
        if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            if peek() in ("wire", "reg", "logic"):
                take()
            span = bit_range() if peek() == "[" else None
            names = []
            while True:
                names.append(take()[1])
                if peek() == ";":
                    take()
                    break
                expect(",")
            for name in names:
                if span:
                    netlist.ranges[name] = span
                bits = bits_of(name, *span) if span else [name]
                if keyword in ("input", "output", "inout"):
                    for bit in bits:
                        netlist.ports[bit] = keyword
                elif keyword.startswith("supply"):
                    for bit in bits:
                        netlist.assigns.append((bit, CONSTANT_ONE if keyword == "supply1" else CONSTANT_ZERO))
            continue
        if keyword == "assign":
            while True:
                left = expression()
                expect("=")
                right = expression()
                if len(left) != len(right):
                    raise EcoError(f"{path}: assign of {len(right)} bits to {len(left)}")
                netlist.assigns.extend(zip(left, right))
                if peek() == ";":
                    take()
                    break
                expect(",")
            continue
        if kind not in ("name", "escaped"):
            raise EcoError(f"{path}: cannot read the statement at '{keyword}'")
        master = keyword
        if peek() == "#":
            raise EcoError(f"{path}: parameterized instance of {master}")
        name = take()[1]
        expect("(")
        connections = {}
        while peek() != ")":
            if peek() != ".":
                raise EcoError(f"{path}: positional connection on {name}")
            take()
            pin = take()[1]
            expect("(")
            connections[pin] = expression() if peek() != ")" else []
            expect(")")
            if peek() == ",":
                take()
        expect(")")
        expect(";")
        if name in netlist.instances:
            raise EcoError(f"{path}: instance {name} appears twice")
        netlist.instances[name] = (master, connections)
        netlist.order.append(name)
    return netlist


# --------------------------------------------------------------------------
# Connectivity and evaluation
# --------------------------------------------------------------------------
class Design:
    """Drivers, loads and the evaluation order of one netlist."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.drivers = {}
        self.loads = {}
        self.free = {}
        self.gates = {}
        self.kinds = {}
        self.added = {}
        macro_pins = {}
        for name in netlist.order:
            master, connections = netlist.instances[name]
            cell = cells.get(master)
            if cell is None or cell.memory:
                kind = "macro"
            elif cell.sequential:
                kind = "register"
            else:
                kind = "gate"
            self.kinds[name] = kind
            for pin, bits in connections.items():
                if kind != "macro" and len(bits) > 1:
                    raise EcoError(f"{netlist.path}: {len(bits)} bits on pin {name}/{pin}")
                for index, net in enumerate(bits):
                    pin_name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    direction = cell.directions.get(pin) if cell else None
                    if kind == "macro" and direction is None:
                        macro_pins.setdefault(net, []).append((name, pin_name))
                    elif direction == "output":
                        self.drive(net, (name, pin_name))
                        if kind != "gate":
                            self.free[net] = f"{name}/{pin_name}"
                    else:
                        self.loads.setdefault(net, []).append((name, pin_name))
            if kind == "gate":
                for pin, bits in connections.items():
                    if bits and cell.directions.get(pin) == "output" and pin not in cell.functions:
                        raise EcoError(f"{netlist.path}: {master} output {pin} has no Liberty function")
                for pin, function in cell.functions.items():
                    if cell.directions.get(pin) != "output" or not connections.get(pin):
                        continue
                    inputs, evaluate = compiled(master, pin, function)
                    nets = []
                    for input_pin in inputs:
                        bits = connections.get(input_pin)
                        nets.append(bits[0] if bits else f"{name}/{input_pin}")
                    self.gates[connections[pin][0]] = (name, pin, evaluate, nets)
        for left, right in netlist.assigns:
            self.drive(left, ("assign", right))
            self.loads.setdefault(right, []).append(("assign", left))
        for bit, direction in netlist.ports.items():
            if direction == "input":
                self.drive(bit, ("port", bit))
                self.free[bit] = bit
            else:
                self.loads.setdefault(bit, []).append(("port", bit))

        # Macro pins without a Liberty view: a net that nothing else drives
        # is taken as driven by the macro, named by its first macro pin.
        for net, pins in macro_pins.items():
            pins = sorted(pins)
            if net not in self.drivers:
                self.drive(net, pins[0])
                self.free[net] = f"{pins[0][0]}/{pins[0][1]}"
                pins = pins[1:]
            self.loads.setdefault(net, []).extend(pins)
        for constant in (CONSTANT_ZERO, CONSTANT_ONE):
            self.drivers.setdefault(constant, ("constant", constant))

    def drive(self, net, driver):
        if net in self.drivers and self.drivers[net] != driver:
            raise EcoError(f"{self.netlist.path}: net {net} has two drivers, "
                           f"{'/'.join(self.drivers[net])} and {'/'.join(driver)}")
        self.drivers[net] = driver

    def sources(self, net):
        if net in self.gates:
            return self.gates[net][3]
        driver = self.drivers.get(net)
        if driver and driver[0] == "assign":
            return [driver[1]]
        return []

    def order(self, targets=None):
        """Nets to evaluate, inputs first; every net when no targets are given."""
        pending = list(targets) if targets is not None else list(self.drivers) + list(self.gates)
        order = []
        state = {}
        for start in pending:
            if start in state:
                continue
            stack = [(start, False)]
            while stack:
                net, done = stack.pop()
                if done:
                    state[net] = 2
                    order.append(net)
                    continue
                if state.get(net) == 2:
                    continue
                state[net] = 1
                stack.append((net, True))
                for source in self.sources(net):
                    if state.get(source) == 1:
                        raise EcoError(f"{self.netlist.path}: combinational loop through net {source}")
                    if state.get(source) != 2:
                        stack.append((source, False))
        return order

    def evaluate(self, leaf, zero, one, targets=None):
        values = {CONSTANT_ZERO: zero, CONSTANT_ONE: one}
        for net in self.order(targets):
            if net in values:
                continue
            if net in self.gates:
                function, nets = self.gates[net][2], self.gates[net][3]
                value = function(*[values[source] for source in nets], one)
                if type(value) is int and type(one) is not int:
                    value = one if value else zero
                values[net] = value
                continue
            driver = self.drivers.get(net)
            if driver and driver[0] == "assign":
                values[net] = values[driver[1]]
            elif net in self.free:
                values[net] = leaf(self.free[net])
            else:
                values[net] = leaf(f"undriven {net}")
        return values

    def simulate(self, seed, targets=None):
        return self.evaluate(lambda name: word(seed, name), 0, MASK, targets)

    def cone(self, net, depth=None):
        """Nets of the combinational fan-in of a net, with their depth."""
        seen = {net: 0}
        frontier = [net]
        level = 0
        while frontier and (depth is None or level < depth):
            level += 1
            following = []
            for current in frontier:
                for source in self.sources(current):
                    if source not in seen:
                        seen[source] = level
                        following.append(source)
            frontier = following
        return seen


FUNCTIONS = {}


def compiled(master, pin, function):
    key = (master, pin)
    if key not in FUNCTIONS:
        FUNCTIONS[key] = compile_function(function)
    return FUNCTIONS[key]


WORDS = {}


def word(seed, name):
    """Vectors of one free variable: segments of set densities, then counterexamples."""
    key = (seed, name)
    if key not in WORDS:
        generator = random.Random(f"{seed}/{name}")
        value = 0
        for position, (density, count) in enumerate(DENSITIES):
            bits = generator.getrandbits(SEGMENT)
            for _ in range(count - 1):
                other = generator.getrandbits(SEGMENT)
                bits = bits & other if density == "sparse" else bits | other
            value |= bits << (position * SEGMENT)
        for position, assignment in enumerate(COUNTEREXAMPLES):
            bit = assignment.get(name)
            if bit is None:
                bit = generator.getrandbits(1)
            value |= bit << (WIDTH + position)
        WORDS[key] = value
    return WORDS[key]


def add_counterexamples(assignments):
    global MASK
    for assignment in assignments:
        COUNTEREXAMPLES.extend([assignment] * VARIANTS)
    MASK = (1 << (WIDTH + len(COUNTEREXAMPLES))) - 1
    WORDS.clear()


# --------------------------------------------------------------------------
# Decision diagrams
# --------------------------------------------------------------------------
class Diagram:
    """Reduced ordered decision diagrams over named variables."""

    TERMINAL = 1 << 30

    def __init__(self, limit):
        self.limit = limit
        self.level = [self.TERMINAL, self.TERMINAL]
        self.low = [0, 1]
        self.high = [0, 1]
        self.unique = {}
        self.memo = {}
        self.names = []
        self.index = {}
        self.zero = Function(self, 0)
        self.one = Function(self, 1)

    def variable(self, name):
        if name not in self.index:
            self.index[name] = len(self.names)
            self.names.append(name)
        return Function(self, self.node(self.index[name], 0, 1))

    def node(self, level, low, high):
        if low == high:
            return low
        key = (level, low, high)
        found = self.unique.get(key)
        if found is None:
            if len(self.level) >= self.limit:
                raise EcoError(f"the exact check passed {self.limit} decision diagram nodes")
            found = len(self.level)
            self.level.append(level)
            self.low.append(low)
            self.high.append(high)
            self.unique[key] = found
        return found

    def apply(self, operator, first, second):
        if operator == "and":
            if first == 0 or second == 0:
                return 0
            if first == 1 or first == second:
                return second
            if second == 1:
                return first
        elif operator == "or":
            if first == 1 or second == 1:
                return 1
            if first == 0 or first == second:
                return second
            if second == 0:
                return first
        else:
            if first == second:
                return 0
            if first == 0:
                return second
            if second == 0:
                return first
        if first > second:
            first, second = second, first
        key = (operator, first, second)
        found = self.memo.get(key)
        if found is not None:
            return found
        level = min(self.level[first], self.level[second])
        first_low, first_high = self.split(first, level)
        second_low, second_high = self.split(second, level)
        found = self.node(level, self.apply(operator, first_low, second_low),
                          self.apply(operator, first_high, second_high))
        self.memo[key] = found
        return found

    def split(self, node, level):
        if self.level[node] == level:
            return self.low[node], self.high[node]
        return node, node

    def satisfying(self, node):
        assignment = {}
        while node > 1:
            name = self.names[self.level[node]]
            if self.high[node] != 0:
                assignment[name] = 1
                node = self.high[node]
            else:
                assignment[name] = 0
                node = self.low[node]
        return assignment


class Function:
    __slots__ = ("diagram", "node")

    def __init__(self, diagram, node):
        self.diagram = diagram
        self.node = node

    def combine(self, operator, other):
        if type(other) is int:
            other = self.diagram.one if other else self.diagram.zero
        return Function(self.diagram, self.diagram.apply(operator, self.node, other.node))

    def __and__(self, other):
        return self.combine("and", other)

    def __or__(self, other):
        return self.combine("or", other)

    def __xor__(self, other):
        return self.combine("xor", other)

    __rand__ = __and__
    __ror__ = __or__
    __rxor__ = __xor__


def difference(first, first_net, second, second_net):
    """An assignment on which two nets differ, or None when they are equal."""
    diagram = Diagram(DIAGRAM_LIMIT)
    one = first.evaluate(diagram.variable, diagram.zero, diagram.one, [first_net])[first_net]
    other = second.evaluate(diagram.variable, diagram.zero, diagram.one, [second_net])[second_net]
    miter = one ^ other
    if miter.node == 0:
        return None
    return diagram.satisfying(miter.node)


# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------
def read_def(path):
    units = 1000
    places = {}
    section = None
    statement = ""
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and len(words) > 3:
                    units = int(words[3])
                elif words[0] in ("COMPONENTS", "PINS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            match = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            name = statement.split()[1].replace("\\", "")
            statement = ""
            if match:
                key = name if section == "COMPONENTS" else ("port", name)
                places[key] = (int(match.group(1)) / units, int(match.group(2)) / units)
    if not places:
        raise EcoError(f"{path}: no placed component")
    return places


def distance(first, second):
    if first is None or second is None:
        return 0.0
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def driver_place(design, places, net):
    driver = design.drivers.get(net) or design.added.get(net)
    while driver and driver[0] == "assign":
        driver = design.drivers.get(driver[1])
    if not driver or driver[0] == "constant":
        return None
    if driver[0] == "port":
        return places.get(("port", driver[1]))
    return places.get(driver[0])


# --------------------------------------------------------------------------
# Spares
# --------------------------------------------------------------------------
class Gate:
    """One spare master as a single-output function of its inputs."""

    def __init__(self, master, cell):
        outputs = [pin for pin, direction in cell.directions.items() if direction == "output"]
        if len(outputs) != 1 or outputs[0] not in cell.functions:
            raise EcoError(f"spare master {master} is not a single-output gate")
        self.master = master
        self.output = outputs[0]
        self.text = cell.functions[self.output]
        self.inputs, self.function = compiled(master, self.output, self.text)
        self.inverter = len(self.inputs) == 1 and self.function(0, 1) == 1
        self.symmetric = []
        probes = [random.Random(f"{master}/{pin}").getrandbits(64) for pin in self.inputs]
        reference = self.function(*probes, (1 << 64) - 1)
        for first, second in itertools.combinations(range(len(self.inputs)), 2):
            swapped = list(probes)
            swapped[first], swapped[second] = swapped[second], swapped[first]
            if self.function(*swapped, (1 << 64) - 1) == reference:
                self.symmetric.append((first, second))

    def evaluate(self, values):
        return self.function(*values, MASK)


class Spares:
    """Spare groups, their tie nets and the cells still free."""

    def __init__(self, design, cells, places):
        self.groups = {}
        self.gates = {}
        self.free = {}
        self.tie = {}
        self.group_of = {}
        self.places = places
        netlist = design.netlist
        for name in netlist.order:
            match = SPARE_NAME.match(name)
            if not match:
                continue
            group = match.group(1)
            master, connections = netlist.instances[name]
            if match.group(2) == "tie":
                nets = [bits[0] for bits in connections.values() if bits]
                if len(nets) != 1:
                    raise EcoError(f"spare tie {name} has {len(nets)} connected pins")
                self.tie[group] = nets[0]
            else:
                self.groups.setdefault(group, []).append(name)
                self.group_of[name] = group
        if not self.groups:
            raise EcoError(f"{netlist.path}: no spare cell")
        for group, members in self.groups.items():
            if group not in self.tie:
                raise EcoError(f"spare group spare_{group} has no tie cell")
            for name in members:
                master, connections = netlist.instances[name]
                cell = cells.get(master)
                if cell is None or cell.sequential:
                    continue
                if master not in self.gates:
                    self.gates[master] = Gate(master, cell)
                gate = self.gates[master]
                tied = all(connections.get(pin) == [self.tie[group]] for pin in gate.inputs)
                if tied and not connections.get(gate.output):
                    self.free.setdefault(master, []).append(name)
        self.origins = {}
        for group, members in self.groups.items():
            located = [places[name] for name in members if name in places]
            if located:
                self.origins[group] = (min(place[0] for place in located), min(place[1] for place in located))

    def count(self, master):
        return len(self.free.get(master, []))

    def take(self, needs, anchor):
        """Free spares for a list of masters, from one group when possible."""
        ranked = sorted(self.groups, key=lambda group: (distance(self.origins.get(group), anchor), group))
        for group in ranked:
            chosen = []
            for master in needs:
                names = [name for name in self.free.get(master, [])
                         if self.group_of[name] == group and name not in chosen]
                if not names:
                    break
                chosen.append(min(names))
            else:
                return chosen
        chosen = []
        for master in needs:
            names = [name for name in self.free.get(master, []) if name not in chosen]
            if not names:
                return None
            chosen.append(min(names, key=lambda name: (distance(self.places.get(name), anchor), name)))
        return chosen

    def use(self, name):
        for names in self.free.values():
            if name in names:
                names.remove(name)


# --------------------------------------------------------------------------
# Search
# --------------------------------------------------------------------------
class Budget:
    """Feasibility tests left to one search and to the search around it."""

    def __init__(self, limit, parent=None):
        self.left = limit
        self.parent = parent

    def spend(self):
        self.left -= 1
        if self.left < 0:
            raise SearchLimit(self)
        if self.parent:
            self.parent.spend()


def feasible(gate, assigned, target, care, budget):
    """Whether the open pins can still give the target on every care bit."""
    budget.spend()
    open_pins = [index for index, value in enumerate(assigned) if value is None]
    ones = 0
    zeros = 0
    for combination in range(1 << len(open_pins)):
        values = list(assigned)
        for bit, index in enumerate(open_pins):
            values[index] = MASK if combination >> bit & 1 else 0
        output = gate.evaluate(values)
        ones |= output
        zeros |= output ^ MASK
    return not (target & care & ~ones) and not (care & ~target & ~zeros)


def solve_gate(gate, target, care, pool, limit, parent=None, skip=None):
    """Pool indices for the gate's inputs that give the target on the care bits.

    The pin named by skip is left open (None in each result) for the caller
    to fill with a second gate. Returns the solutions and whether the limit
    cut the search short."""
    budget = Budget(limit, parent)
    solutions = []
    try:
        enumerate_gate(gate, target, care, pool, budget, skip, solutions)
    except SearchLimit as error:
        if error.budget is not budget:
            raise
        return solutions, True
    return solutions, False


def enumerate_gate(gate, target, care, pool, budget, skip, solutions):
    width = len(gate.inputs)
    pins = [pin for pin in range(width) if pin != skip]
    allowed = {}
    for pin in pins:
        assigned = [None] * width
        allowed[pin] = []
        for index, item in enumerate(pool):
            assigned[pin] = item[0]
            if feasible(gate, assigned, target, care, budget):
                allowed[pin].append(index)
        if not allowed[pin]:
            return
    pins.sort(key=lambda pin: len(allowed[pin]))
    chosen = [None] * width
    values = [None] * width

    def ordered(pin, index):
        for first, second in gate.symmetric:
            if pin == first and chosen[second] is not None and index >= chosen[second]:
                return False
            if pin == second and chosen[first] is not None and index <= chosen[first]:
                return False
        return True

    def descend(level):
        if level == len(pins):
            solutions.append(tuple(chosen))
            return
        pin = pins[level]
        for index in allowed[pin]:
            if len(solutions) >= SOLUTION_LIMIT:
                return
            if not ordered(pin, index):
                continue
            chosen[pin] = index
            values[pin] = pool[index][0]
            if feasible(gate, values, target, care, budget):
                descend(level + 1)
            chosen[pin] = None
            values[pin] = None

    descend(0)


def open_pin_need(gate, values, pin, target, care):
    """Signal and care bits that the open pin must supply."""
    low = list(values)
    high = list(values)
    low[pin] = 0
    high[pin] = MASK
    low_output = gate.evaluate(low)
    high_output = gate.evaluate(high)
    sensitive = (low_output ^ high_output) & care
    need = (high_output ^ target ^ MASK) & sensitive
    return need, sensitive


def cells_of(tree):
    if tree[0] != "cell":
        return []
    found = [tree[1]]
    for child in tree[2]:
        found += cells_of(child)
    return found


def search(spares, classes, target):
    """Depth, trees and a cut-short flag for the first depth with a solution.

    A tree is ("class", index) for a candidate signal or ("cell", master,
    children) for a spare."""
    inverter = next((gate for gate in spares.gates.values() if gate.inverter and spares.count(gate.master)), None)
    kinds = [gate for gate in spares.gates.values() if len(gate.inputs) > 1 and spares.count(gate.master)]
    kinds.sort(key=lambda gate: len(gate.inputs))
    pool = [(signature, ("class", index)) for index, (signature, nets) in enumerate(classes)]
    known = {signature for signature, _ in pool}
    limited = False

    # Depth 0
    found = [tree for signature, tree in pool if signature == target]
    if not found and inverter:
        found = [("cell", inverter.master, [tree]) for signature, tree in pool if signature == target ^ MASK]
    if found:
        return 0, found, limited

    # Depth 1
    wide = list(pool)
    goals = [(target, None)]
    if inverter:
        wide += [(signature ^ MASK, ("cell", inverter.master, [tree])) for signature, tree in pool
                 if signature ^ MASK not in known]
        goals.append((target ^ MASK, inverter))
    for gate in kinds:
        for goal, wrap in goals:
            solutions, cut = solve_gate(gate, goal, MASK, wide, GATE_LIMIT)
            limited |= cut
            for solution in solutions:
                tree = ("cell", gate.master, [wide[index][1] for index in solution])
                found.append(("cell", wrap.master, [tree]) if wrap else tree)
    if found:
        return 1, found, limited

    # Depth 2, over the leading candidates only
    narrow = pool[:DEPTH_TWO_LIMIT]
    total = Budget(SEARCH_LIMIT)
    try:
        for outer in kinds:
            open_pins = [pin for pin in range(len(outer.inputs))
                         if not any(second == pin for _, second in outer.symmetric)]
            for pin in open_pins:
                partials, cut = solve_gate(outer, target, MASK, narrow, GATE_LIMIT, total, skip=pin)
                limited |= cut
                for partial in partials:
                    values = [narrow[index][0] if index is not None else None for index in partial]
                    need, care = open_pin_need(outer, values, pin, target, MASK)
                    for inner in kinds:
                        solutions, cut = solve_gate(inner, need, care, narrow, INNER_LIMIT, total)
                        limited |= cut
                        for solution in solutions:
                            inner_tree = ("cell", inner.master, [narrow[index][1] for index in solution])
                            children = [narrow[index][1] if index is not None else inner_tree
                                        for index in partial]
                            found.append(("cell", outer.master, children))
                            if len(found) >= SOLUTION_LIMIT:
                                return 2, found, True
    except SearchLimit:
        limited = True
    return (2 if found else None), found, limited


def realize(tree, design, spares, places, classes, anchor):
    """Spare instances for a tree, their input nets and a wire length estimate."""
    chosen = spares.take(cells_of(tree), anchor)
    if chosen is None:
        return None
    queue = list(chosen)
    cells = []
    length = 0.0

    def place(node, consumer):
        nonlocal length
        if node[0] == "class":
            nets = classes[node[1]][1]
            net = min(nets, key=lambda net: (distance(driver_place(design, places, net), consumer), net))
            length += distance(driver_place(design, places, net), consumer)
            return net
        instance = queue.pop(0)
        location = places.get(instance)
        length += distance(location, consumer)
        inputs = [place(child, location) for child in node[2]]
        cells.append((instance, node[1], inputs))
        return ("new", instance)

    output = place(tree, anchor)
    return {"cells": cells, "output": output, "length": length}


# --------------------------------------------------------------------------
# Mapping
# --------------------------------------------------------------------------
class Context:
    """Both netlists and what the mapping reads of them."""

    def __init__(self, args):
        self.cells = read_liberty(args.liberty)
        self.base_netlist = read_verilog(args.base, args.top)
        self.patched_netlist = read_verilog(args.patched, args.top)
        self.places = read_def(args.def_file)
        self.base = Design(self.base_netlist, self.cells)
        self.patched = Design(self.patched_netlist, self.cells)

        self.registers = []
        for line in open(args.registers):
            line = line.split("#")[0].strip()
            if line:
                self.registers.append(line)
        if not self.registers:
            raise EcoError(f"{args.registers}: no register listed")
        for register in self.registers:
            for design in (self.base, self.patched):
                if design.kinds.get(register) != "register":
                    raise EcoError(f"{design.netlist.path}: {register} is not a register there")
                if len(design.netlist.instances[register][1].get("D", [])) != 1:
                    raise EcoError(f"{design.netlist.path}: {register} has no connected D pin")
            if register not in self.places:
                raise EcoError(f"{args.def_file}: {register} is not placed")

        # Patched cones read only what the base has
        self.targets = {register: self.patched_netlist.instances[register][1]["D"][0]
                        for register in self.registers}
        self.cones = {register: self.patched.cone(net) for register, net in self.targets.items()}
        self.cone_nets = sorted(set().union(*self.cones.values()))
        base_names = set(self.base.free.values())
        for net in self.cone_nets:
            if net in self.patched.free:
                if self.patched.free[net] not in base_names:
                    raise EcoError(f"{args.patched}: {self.patched.free[net]} feeds a changed register "
                                   f"but is not in the base netlist")
            elif net not in self.patched.gates and \
                    self.patched.drivers.get(net, ("",))[0] not in ("assign", "constant"):
                raise EcoError(f"{args.patched}: net {net} in a changed cone has no driver")

        # Nets that are never reused: spare outputs, tie and clock nets
        self.barred = set()
        clocks = set()
        for name in self.base_netlist.order:
            master, connections = self.base_netlist.instances[name]
            cell = self.cells.get(master)
            if cell is None:
                continue
            outputs = {bits[0] for pin, bits in connections.items()
                       if bits and cell.directions.get(pin) == "output"}
            if SPARE_NAME.match(name):
                self.barred |= outputs
            if cell.functions and not cell.sequential and \
                    all(function.strip() in ("0", "1") for function in cell.functions.values()):
                self.barred |= outputs
            if cell.sequential:
                clocks |= {connections[pin][0] for pin in cell.clocks if connections.get(pin)}
        pending = list(clocks)
        while pending:
            sources = self.base.sources(pending.pop())
            if len(sources) == 1 and sources[0] not in clocks:
                clocks.add(sources[0])
                pending.append(sources[0])
        self.barred |= clocks
        for net in self.base.drivers:
            if net in (CONSTANT_ZERO, CONSTANT_ONE) or self.base.drivers[net][0] == "constant":
                self.barred.add(net)
        self.new_net_names = set(self.base.drivers) | set(self.base.loads)


def map_registers(context):
    """One pass of the mapping under the present vectors."""
    base = context.base
    base.added = {}
    spares = Spares(base, context.cells, context.places)
    base_values = base.simulate(SEED)
    patched_values = context.patched.simulate(SEED, list(context.targets.values()))

    by_signature = {}
    for net, value in base_values.items():
        if net not in context.barred and not net.startswith("undriven") and value not in (0, MASK):
            by_signature.setdefault(value, []).append(net)

    connects = []
    new_nets = []
    made = []
    records = []
    for register in context.registers:
        target = patched_values[context.targets[register]]
        old_net = context.base_netlist.instances[register][1]["D"][0]
        anchor = context.places.get(register)

        # Candidates: nets that give the change against the present D, then
        # the patched cones, the register's own first, then the base cone.
        # A change often exists in the base as the select of a sibling bit.
        present = base_values[old_net]
        ranked = []
        for change in (target ^ present, target & ~present, present & ~target, target | present,
                       target & present):
            ranked += [change & MASK, (change & MASK) ^ MASK]
        cone = context.cones[register]
        for net in sorted(context.cone_nets, key=lambda net: (cone.get(net, len(context.cone_nets)), net)):
            value = patched_values.get(net)
            if value is not None:
                ranked += [value, value ^ MASK]
        ranked.append(present)
        for net, _ in sorted(base.cone(old_net, CONE_DEPTH).items(), key=lambda item: (item[1], item[0])):
            if net in base_values:
                ranked.append(base_values[net])
        classes = []
        seen = set()
        for signature, net in made:
            if signature not in seen and signature not in by_signature:
                seen.add(signature)
                classes.append((signature, [net]))
        for signature in ranked:
            if signature not in seen and signature in by_signature:
                seen.add(signature)
                classes.append((signature, sorted(by_signature[signature])))

        depth, trees, limited = search(spares, classes, target)
        if depth is None:
            raise EcoError(f"{register}: no mapping onto free spare cells within two levels "
                           f"({len(classes)} candidate signals"
                           f"{', and the search limits cut parts of it short' if limited else ''})")

        # Fewest cells, then the shortest wiring
        best = None
        for tree in trees:
            result = realize(tree, base, spares, context.places, classes, anchor)
            if result is None:
                continue
            key = (len(result["cells"]), round(result["length"], 3), str(tree))
            if best is None or key < best[0]:
                best = (key, result)
        if best is None:
            raise EcoError(f"{register}: not enough free spare cells for any of {len(trees)} solutions")
        result = best[1]

        outputs = {}
        for instance, master, inputs in result["cells"]:
            spares.use(instance)
            net = f"eco2_{len(new_nets)}"
            if net in context.new_net_names:
                raise EcoError(f"net {net} is already in the base netlist")
            outputs[instance] = net
            new_nets.append(net)

        def resolve(net):
            return outputs[net[1]] if isinstance(net, tuple) else net

        wired_cells = []
        for instance, master, inputs in result["cells"]:
            gate = spares.gates[master]
            wired = [(pin, resolve(net)) for pin, net in zip(gate.inputs, inputs)]
            wired_cells.append((instance, gate, wired))
            connects += [(instance, pin, net) for pin, net in wired]
            connects.append((instance, gate.output, outputs[instance]))
        final_net = resolve(result["output"])
        if final_net != old_net:
            connects.append((register, "D", final_net))
        records.append({"register": register, "target": target, "old_net": old_net, "depth": depth,
                        "cells": wired_cells, "outputs": outputs, "final_net": final_net, "anchor": anchor,
                        "classes": len(classes), "solutions": len(trees), "limited": limited})

        # Outputs made here are candidates for the next register
        edited = Design(edited_netlist(context.base_netlist, connects), context.cells)
        edited_values = edited.simulate(SEED, list(outputs.values()))
        for instance, net in outputs.items():
            base_values[net] = edited_values[net]
            base.added[net] = (instance, spares.gates[context.base_netlist.instances[instance][0]].output)
            made.append((edited_values[net], net))

    return {"connects": connects, "new_nets": new_nets, "records": records, "values": base_values}


def edited_netlist(netlist, connects):
    copy = Netlist(netlist.path + " with the edits")
    copy.ports = netlist.ports
    copy.ranges = netlist.ranges
    copy.assigns = netlist.assigns
    copy.order = netlist.order
    copy.instances = dict(netlist.instances)
    for instance, pin, net in connects:
        master, connections = copy.instances[instance]
        connections = dict(connections)
        connections[pin] = [net]
        copy.instances[instance] = (master, connections)
    return copy


def check_points(design):
    """Nets read by registers, macros and output ports, by reading pin."""
    points = {}
    for net, loads in design.loads.items():
        for load in loads:
            if load[0] == "port" or design.kinds.get(load[0]) in ("register", "macro"):
                points[load] = net
    return points


def self_check(context, mapping):
    """Failures of the edited base against the patched netlist and the base."""
    failures = []
    base_netlist = context.base_netlist
    for instance, pin, net in mapping["connects"]:
        if instance not in base_netlist.instances:
            failures.append(f"no instance {instance}")
            continue
        cell = context.cells.get(base_netlist.instances[instance][0])
        if cell is None or pin not in cell.directions:
            failures.append(f"no pin {instance}/{pin}")
    if failures:
        return failures
    edited = Design(edited_netlist(base_netlist, mapping["connects"]), context.cells)

    before = context.base.simulate(CHECK_SEED)
    after = edited.simulate(CHECK_SEED)
    changed_pins = {(register, "D") for register in context.registers}
    after_points = check_points(edited)
    for point, net in check_points(context.base).items():
        if point in changed_pins:
            continue
        if point not in after_points:
            failures.append(f"{'/'.join(point)} lost its net")
        elif after[after_points[point]] != before[net]:
            failures.append(f"{'/'.join(point)} changed function")
    return failures


def exact_check(context, mapping):
    """Registers whose edited D differs from the patched D, with a vector."""
    edited = Design(edited_netlist(context.base_netlist, mapping["connects"]), context.cells)
    misses = []
    for register in context.registers:
        net = edited.netlist.instances[register][1]["D"][0]
        assignment = difference(context.patched, context.targets[register], edited, net)
        if assignment is not None:
            misses.append((register, assignment))
    return misses


# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------
def describe_driver(design, net):
    driver = design.drivers.get(net) or design.added.get(net)
    if not driver:
        return "undriven"
    if driver[0] == "port":
        return f"input port {driver[1]}"
    if driver[0] == "assign":
        return f"assign from {driver[1]}"
    if driver[0] == "constant":
        return "constant"
    if driver[0] in design.netlist.instances:
        return f"{driver[0]}/{driver[1]} ({design.netlist.instances[driver[0]][0]})"
    return f"{driver[0]}/{driver[1]} (spare used here)"


def expression(design, net, depth=3):
    if net in design.free:
        return design.free[net]
    if net not in design.gates or depth == 0:
        return net
    name, pin, _, nets = design.gates[net]
    master = design.netlist.instances[name][0]
    text = design.cells[master].functions[pin]
    inputs, _ = compiled(master, pin, text)
    parts = {}
    for input_pin, source in zip(inputs, nets):
        part = expression(design, source, depth - 1)
        parts[input_pin] = f"({part})" if " " in part else part
    text = re.sub(r"[A-Za-z_][A-Za-z0-9_]*", lambda match: parts.get(match.group(), match.group()), text)
    return re.sub(r"!\(!([^()\s]+)\)|!!", r"\1", text)


def shorten(text, length):
    return text if len(text) <= length else text[:length] + " ..."


def format_place(place):
    if place is None:
        return "unplaced"
    return f"({place[0]:.3f}, {place[1]:.3f}) um"


def write_report(path, args, context, mapping, rounds, runtime):
    base = context.base
    values = mapping["values"]
    width = MASK.bit_length()
    lines = [
        f"base           {args.base}",
        f"patched        {args.patched}",
        f"top            {args.top}",
        f"vectors        {WIDTH} random in {len(DENSITIES)} segments of set density, "
        f"{len(COUNTEREXAMPLES)} from the exact check",
        f"rounds         {rounds}",
        f"runtime        {runtime:.1f} s",
        "",
    ]
    for record in mapping["records"]:
        register = record["register"]
        target_net = context.targets[register]
        old_net = record["old_net"]
        outputs = record["outputs"]
        differ = bin(record["target"] ^ values[old_net]).count("1")
        lines += [
            f"register {register}",
            f"  location       {format_place(record['anchor'])}, cell origin",
            f"  patched D      {target_net}, driven by {describe_driver(context.patched, target_net)}",
            f"  patched cone   {shorten(expression(context.patched, target_net), 400)}",
            f"  target         one on {bin(record['target']).count('1')} of {width} vectors, "
            f"differs from the base D net {old_net} on {differ}",
            f"  candidates     {record['classes']} signals, {record['solutions']} solutions at depth "
            f"{record['depth']}{' (search cut short)' if record['limited'] else ''}",
            f"  spare cells    {len(record['cells'])}",
            "  reused base nets",
        ]
        uses = {}
        for instance, gate, wired in record["cells"]:
            for pin, net in wired:
                if net not in outputs.values():
                    uses.setdefault(net, set()).add("inverted" if gate.inverter else "true")
        if not record["cells"] and record["final_net"] != old_net:
            uses[record["final_net"]] = {"true"}
        if not uses:
            lines.append("    none")
        for net in sorted(uses):
            polarity = " and ".join(sorted(uses[net]))
            lines.append(f"    {net:34s} {polarity:18s} {describe_driver(base, net)}")
        lines.append("  spares")
        if not record["cells"]:
            lines.append("    none")
        for instance, gate, wired in record["cells"]:
            place = context.places.get(instance)
            lines.append(f"    {instance:14s} {gate.master:24s} {gate.output} = {gate.text}")
            lines.append(f"      at {format_place(place)}, {distance(place, record['anchor']):.2f} um "
                         f"from the register")
            for pin, net in wired:
                source = driver_place(base, context.places, net)
                if source is None or place is None:
                    lines.append(f"      {pin:4s} <- {net:34s} driver not placed")
                else:
                    lines.append(f"      {pin:4s} <- {net:34s} {distance(place, source):8.2f} um to its driver")
            lines.append(f"      {gate.output:4s} -> {outputs[instance]}")
        if record["final_net"] == old_net:
            lines.append(f"  D              stays on {old_net}")
        else:
            lines.append(f"  D              {old_net} -> {record['final_net']}")
        lines.append("")

    gained = {}
    lost = {}
    for instance, pin, net in mapping["connects"]:
        before = context.base_netlist.instances[instance][1].get(pin)
        if before and before[0] != net:
            lost.setdefault(before[0], []).append(f"{instance}/{pin}")
        gained.setdefault(net, []).append(f"{instance}/{pin}")
    lines += ["nets whose pins change", f"  {'net':34s} {'change':8s} pins"]
    for net in sorted(set(gained) | set(lost)):
        if net in mapping["new_nets"]:
            change = "new"
        elif net in gained and net in lost:
            change = "both"
        else:
            change = "gains" if net in gained else "loses"
        pins = [f"+{pin}" for pin in gained.get(net, [])] + [f"-{pin}" for pin in lost.get(net, [])]
        lines.append(f"  {net:34s} {change:8s} {' '.join(pins)}")
    lines += [
        "",
        f"registers      {len(mapping['records'])}",
        f"spare cells    {sum(len(record['cells']) for record in mapping['records'])}",
        f"new nets       {len(mapping['new_nets'])}",
        f"pin moves      {len(mapping['connects'])}",
        "exact check    passed, each changed D equals the patched D as a decision diagram",
        f"other inputs   unchanged on {width} vectors of a second seed, at every register, macro "
        f"and output port",
    ]
    with open(path, "w") as report:
        report.write("\n".join(lines) + "\n")


def tcl_word(text):
    if re.search(r"[{}\\\s]", text):
        raise EcoError(f"name {text} cannot be written as a Tcl word")
    return "{" + text + "}"


def write_tcl(path, mapping):
    with open(path, "w") as tcl:
        tcl.write("# Generated by flow/eco_spares.py from the base and patched netlists; do not edit\n")
        tcl.write("set eco_nets {\n")
        for net in mapping["new_nets"]:
            tcl.write(f"  {tcl_word(net)}\n")
        tcl.write("}\n")
        tcl.write("set eco_connects {\n")
        for instance, pin, net in mapping["connects"]:
            tcl.write(f"  {{{tcl_word(instance)} {tcl_word(pin)} {tcl_word(net)}}}\n")
        tcl.write("}\n")


def read_edits(path):
    """New nets and pin moves of an edit list as write_tcl gives it."""
    word = r"\{([^{}\\\s]+)\}"
    mapping = {"new_nets": [], "connects": []}
    section = None
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        if section is None and text in ("set eco_nets {", "set eco_connects {"):
            section = "new_nets" if text == "set eco_nets {" else "connects"
            continue
        if section is not None and text == "}":
            section = None
            continue
        net = re.fullmatch(word, text)
        connect = re.fullmatch(r"\{" + word + " " + word + " " + word + r"\}", text)
        if section == "new_nets" and net:
            mapping["new_nets"].append(net.group(1))
        elif section == "connects" and connect:
            mapping["connects"].append(connect.groups())
        else:
            raise EcoError(f"{path}:{number}: cannot read '{text}'")
    if section is not None:
        raise EcoError(f"{path}: list {section} is not closed")
    if not mapping["connects"]:
        raise EcoError(f"{path}: no pin move")
    return mapping


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------
def run(args):
    started = time.time()
    context = Context(args)

    # A match on random vectors can miss a rare difference, such as one
    # address in a decoder, so each result is proven on decision diagrams
    # and a counterexample goes back into the vectors.
    for rounds in range(1, ROUNDS + 1):
        mapping = map_registers(context)
        misses = exact_check(context, mapping)
        if not misses:
            break
        add_counterexamples([assignment for _, assignment in misses])
    else:
        names = ", ".join(register for register, _ in misses)
        raise EcoError(f"the exact check still fails for {names} after {ROUNDS} rounds")

    failures = self_check(context, mapping)
    if failures:
        raise EcoError("self-check failed: " + "; ".join(failures[:10]))

    runtime = time.time() - started
    write_tcl(args.tcl, mapping)
    write_report(args.report, args, context, mapping, rounds, runtime)
    total = sum(len(record["cells"]) for record in mapping["records"])
    print(f"eco_spares: {len(context.registers)} registers, {total} spare cells, "
          f"{len(mapping['new_nets'])} new nets, {len(mapping['connects'])} pin moves, {rounds} rounds, "
          f"checks passed ({runtime:.1f} s)")


# A given edit list, such as a hand edit or a known bad one, is judged by
# the same exact check and self-check as a mapping, and nothing is written.
def check_edits(args):
    context = Context(args)
    mapping = read_edits(args.check_edits)
    for instance, pin, net in mapping["connects"]:
        if instance not in context.base_netlist.instances:
            raise EcoError(f"{args.check_edits}: no instance {instance}")
    misses = exact_check(context, mapping)
    if misses:
        details = []
        for register, assignment in misses:
            vector = " ".join(f"{name}={value}" for name, value in sorted(assignment.items()))
            details.append(f"{register} (differs at {vector or 'every vector'})")
        raise EcoError("the exact check fails for " + ", ".join(details))
    failures = self_check(context, mapping)
    if failures:
        raise EcoError("self-check failed: " + "; ".join(failures[:10]))
    print(f"eco_spares: {args.check_edits}: {len(context.registers)} registers, "
          f"{len(mapping['connects'])} pin moves, exact check and self-check passed")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--registers", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tcl")
    parser.add_argument("--report")
    parser.add_argument("--check-edits", metavar="FILE")
    args = parser.parse_args()
    if not args.check_edits and not (args.tcl and args.report):
        parser.error("--tcl and --report are required unless --check-edits is given")
    sys.setrecursionlimit(20000)
    try:
        if args.check_edits:
            check_edits(args)
        else:
            run(args)
    except EcoError as error:
        sys.exit(f"eco_spares: {error}")


if __name__ == "__main__":
    main()
