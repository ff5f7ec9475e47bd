# ==========================================================================
# scan_netlist.py
# Structural netlist reader and scan chain tracer
# ==========================================================================

import re

# --------------------------------------------------------------------------
# Cell classes of the kit
# --------------------------------------------------------------------------
BUFFER = re.compile(r"^(BUFx\w+|HB\dxp67)_ASAP7_75t_\w+$")
# Timing repair also inverts with the clock inverter CKINVDC on data nets.
INVERTER = re.compile(r"^(INVx|CKINVDCx)\w+_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDF[HL]x\w+_ASAP7_75t_\w+$")
REGISTER = re.compile(r"^(SDF[HL]|DFF\w*|DHL|DLL)x?\w*_ASAP7_75t_\w+$")
LATCH = re.compile(r"^(DHL|DLL)x\w+_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_\w+$")

# The stages of the synchronizer wrappers (cell_sync stage1 and stage2,
# cell_reset_sync stage, one or two bits) are the only registers allowed off
# the chains.
SYNCHRONIZER_STAGE = re.compile(r"_sync\.stage(1|2|\[[01]\])?(\[\d+\])?\$")

# Spare flops of the spare cell groups (flow/spares.tcl) stand off the chains
# too.
SPARE_FLOP = re.compile(r"(^|/)spare_\d+_\d+$")


class NetlistError(Exception):
    pass


# --------------------------------------------------------------------------
# Reader
# --------------------------------------------------------------------------
TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[(){}\[\]:;,.=\#])
""", re.S | re.X)


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}
        self.spans = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.by_name = {}
        self.loads = {}

    def port_bits(self, port):
        if port not in self.ranges:
            return [port]
        msb, lsb = self.ranges[port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{index}]" for index in range(msb, lsb + step, step)]


class Tokens:
    def __init__(self, text):
        self.items = []
        position = 0
        while position < len(text):
            match = TOKEN.match(text, position)
            if not match:
                line = text.count("\n", 0, position) + 1
                raise NetlistError(f"unreadable text at line {line}: {text[position:position + 40]!r}")
            position = match.end()
            kind = match.lastgroup
            if kind != "space":
                self.items.append((kind, match.group(), match.start(), match.end()))
        self.index = 0
        self.text = text

    def peek(self):
        return self.items[self.index] if self.index < len(self.items) else (None, None, len(self.text), len(self.text))

    def take(self, expected=None):
        item = self.peek()
        if item[0] is None:
            raise NetlistError("netlist ends early")
        if expected is not None and item[1] != expected:
            line = self.text.count("\n", 0, item[2]) + 1
            raise NetlistError(f"expected '{expected}' at line {line}, found '{item[1]}'")
        self.index += 1
        return item


def identifier(item):
    kind, text = item[0], item[1]
    if kind == "name":
        return text
    if kind == "escaped":
        return text[1:]
    raise NetlistError(f"expected a name, found '{text}'")


def read_range(tokens):
    tokens.take("[")
    msb = int(tokens.take()[1])
    tokens.take(":")
    lsb = int(tokens.take()[1])
    tokens.take("]")
    return msb, lsb


def constant_bits(text):
    size, value = text.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "").lower()
    width = int(size) if size else 32
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join("xxxx" if digit == "x" else "zzzz" if digit == "z" else f"{int(digit, 16):04b}"
                       for digit in digits)
    else:
        bits = f"{int(digits, 8 if base == 'o' else 10):b}"
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in bits]


def read_expression(tokens, module):
    """Bits of a connection, most significant first"""
    kind, text, _, _ = tokens.peek()
    if text == ")":
        return []
    if text == "{":
        tokens.take("{")
        bits = []
        while True:
            bits.extend(read_expression(tokens, module))
            if tokens.take()[1] == "}":
                return bits
    if kind == "constant":
        tokens.take()
        return constant_bits(text)
    name = identifier(tokens.take())
    if tokens.peek()[1] == "[":
        tokens.take("[")
        high = int(tokens.take()[1])
        if tokens.peek()[1] == ":":
            tokens.take(":")
            low = int(tokens.take()[1])
            tokens.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        tokens.take("]")
        return [f"{name}[{high}]"]
    return module.port_bits(name)


def read_netlist(path):
    text = open(path).read()
    tokens = Tokens(text)
    modules = {}
    while tokens.peek()[0] is not None:
        tokens.take("module")
        module = Module(identifier(tokens.take()))
        modules[module.name] = module
        tokens.take("(")
        while tokens.peek()[1] != ")":
            module.ports.append(identifier(tokens.take()))
            if tokens.peek()[1] == ",":
                tokens.take(",")
        tokens.take(")")
        tokens.take(";")
        while True:
            item = tokens.take()
            word = item[1]
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                span = read_range(tokens) if tokens.peek()[1] == "[" else None
                while True:
                    name = identifier(tokens.take())
                    if span:
                        module.ranges[name] = span
                    if word != "wire":
                        module.directions[name] = word
                    if tokens.take()[1] == ";":
                        break
                continue
            if word == "assign":
                raise NetlistError(f"{module.name}: continuous assignments are not read")
            instance = Instance(identifier(item), identifier(tokens.take()))
            tokens.take("(")
            while tokens.peek()[1] != ")":
                tokens.take(".")
                pin = identifier(tokens.take())
                open_paren = tokens.take("(")
                bits = read_expression(tokens, module)
                close_paren = tokens.take(")")
                instance.pins[pin] = bits
                instance.spans[pin] = (open_paren[2], close_paren[3])
                if tokens.peek()[1] == ",":
                    tokens.take(",")
            tokens.take(")")
            tokens.take(";")
            module.instances.append(instance)
            module.by_name[instance.name] = instance
        index_loads(module)
    return modules, text


def index_loads(module):
    """Net to the (instance, pin) pairs that it reaches, one entry a bit"""
    module.loads = {}
    for instance in module.instances:
        for pin, bits in instance.pins.items():
            width = len(bits)
            for position, net in enumerate(bits):
                key = pin if width == 1 else f"{pin}[{width - 1 - position}]"
                module.loads.setdefault(net, []).append((instance, key))


# --------------------------------------------------------------------------
# Chain tracing
# --------------------------------------------------------------------------
class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.inverters = 0
        self.partitions = []
        self.end = None
        self.error = None

    @property
    def length(self):
        return len(self.flops)

    @property
    def inversions(self):
        return len(self.flops) + self.inverters


def successors(module, net, partition_name):
    """Scan entries reached from a net through buffers and inverters

    Returns (kind, instance or port, pin, inverters passed)."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inverters = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        port = current.split("[")[0]
        if module.directions.get(port) == "output" and port == "scan_out":
            found.append(("out", current, None, inverters))
        for instance, pin in module.loads.get(current, []):
            output = instance.pins.get("Y", [])
            if pin == "A" and BUFFER.match(instance.cell) and output:
                pending.append((output[0], inverters))
            elif pin == "A" and INVERTER.match(instance.cell) and output:
                pending.append((output[0], inverters + 1))
            elif pin == "SI" and SCAN_FLOP.match(instance.cell):
                found.append(("flop", instance, pin, inverters))
            elif instance.cell == partition_name and pin.startswith("scan_in"):
                found.append(("partition", instance, pin, inverters))
    return found


def trace_chain(module, index, partition=None):
    """Follows scan_in[index] to a scan output, flop by flop

    partition is (name, module, chains) of a partition instantiated in the
    module, whose own chains are traced already."""
    chain = Chain(index)
    partition_name = partition[0] if partition else None
    net = f"scan_in[{index}]"
    where = f"scan_in[{index}]"
    visited = set()
    while True:
        found = successors(module, net, partition_name)
        if not found:
            chain.error = f"broken after {where}: its output reaches no scan input"
            return chain
        if len(found) > 1:
            names = ", ".join(entry[1] if entry[0] == "out" else entry[1].name for entry in found)
            chain.error = f"forks after {where}: {names}"
            return chain
        kind, target, pin, inverters = found[0]
        chain.inverters += inverters
        if kind == "out":
            chain.end = target
            return chain
        if target.name in visited:
            chain.error = f"loops back to {target.name}"
            return chain
        if kind == "flop":
            visited.add(target.name)
            chain.flops.append(target.name)
            if not target.pins.get("QN"):
                chain.error = f"ends at {target.name}, whose QN is open"
                return chain
            net = target.pins["QN"][0]
            where = target.name
            continue
        inner_index = int(pin.split("[")[1].rstrip("]"))
        inner = partition[2][inner_index]
        if inner.error or inner.end != f"scan_out[{inner_index}]":
            chain.error = f"enters {target.name} chain {inner_index}, which is broken"
            return chain
        segment = f"{target.name}:{inner_index}"
        if segment in visited:
            chain.error = f"loops back to {segment}"
            return chain
        visited.add(segment)
        chain.flops.extend(f"{target.name}/{flop}" for flop in inner.flops)
        chain.inverters += inner.inverters
        chain.partitions.append(segment)
        out_bits = target.pins["scan_out"]
        net = out_bits[len(out_bits) - 1 - inner_index]
        where = f"{target.name}.scan_out[{inner_index}]"


def registers(module, partition=None):
    """Every register of the module, partitions expanded, by path"""
    found = {}
    for instance in module.instances:
        if REGISTER.match(instance.cell):
            found[instance.name] = instance.cell
        elif partition and instance.cell == partition[0]:
            for name, cell in registers(partition[1]).items():
                found[f"{instance.name}/{name}"] = cell
    return found


def count_cells(module, pattern):
    return sum(1 for instance in module.instances if pattern.match(instance.cell))
