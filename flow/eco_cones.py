#!/usr/bin/env python3
# ==========================================================================
# eco_cones.py
# Fan-in cones of changed registers, as Tcl data
# ==========================================================================

import argparse
import re
import sys

# Cells that end a cone: registers, latches, clock gates and macros
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC_DFF)")


def lef_outputs(paths):
    """Output pins of every master, from the LEF files."""
    outputs = {}
    macro = None
    pin = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return outputs


def read_netlist(path, top):
    """Instances of the top module: name -> (master, {pin: net}), and its ports."""
    text = open(path).read()
    start = re.search(r"^module\s+" + re.escape(top) + r"\b", text, re.M)
    if not start:
        sys.exit(f"eco_cones: no module {top} in {path}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]

    ports = set()
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = (int(value) for value in re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports.add(f"{name}[{bit}]")
            else:
                ports.add(name)

    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
    instances = {}
    for master, name, pins in instance.findall(body):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        name = name[1:] if name.startswith("\\") else name
        connections = {}
        for pin, net in connection.findall(pins):
            net = net.strip()
            if net.startswith("\\"):
                net = net[1:]
            if net:
                connections[pin] = net
        instances[name] = (master, connections)
    if re.search(r"^\s*assign\b", body, re.M):
        sys.exit("eco_cones: the netlist holds assign statements, which the cone copy does not take")
    return instances, ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--registers", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    outputs = lef_outputs(args.lef)
    instances, ports = read_netlist(args.netlist, args.top)

    drivers = {}
    for name, (master, connections) in instances.items():
        if master not in outputs:
            sys.exit(f"eco_cones: no LEF for {master} ({name})")
        for pin, net in connections.items():
            if pin in outputs[master]:
                if net in drivers:
                    sys.exit(f"eco_cones: net {net} has two drivers")
                drivers[net] = (name, pin)

    registers = [line.strip() for line in open(args.registers) if line.strip() and not line.startswith("#")]
    if not registers:
        sys.exit("eco_cones: no changed register listed")

    # Cone walk
    gates = set()
    internal = {}
    leaves = {}
    pending = []
    ends = []
    for register in registers:
        if register not in instances:
            sys.exit(f"eco_cones: register {register} is not in the new netlist")
        master, connections = instances[register]
        if not SEQUENTIAL.match(master) or "D" not in connections:
            sys.exit(f"eco_cones: {register} ({master}) is not a register with a D pin")
        ends.append((register, connections["D"]))
        pending.append(connections["D"])

    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net):
            sys.exit(f"eco_cones: constant {net} in a cone; the netlist should use tie cells")
        if net in drivers:
            name, pin = drivers[net]
            master, connections = instances[name]
            if SEQUENTIAL.match(master) or master.startswith("fakeram") or master == "rc_lane":
                leaves[net] = ("pin", name, pin)
                continue
            internal[net] = f"{args.prefix}_net_{len(internal)}"
            if name in gates:
                continue
            gates.add(name)
            for input_pin, input_net in connections.items():
                if input_pin not in outputs[master]:
                    pending.append(input_net)
        elif net in ports:
            leaves[net] = ("port", net, "")
        else:
            sys.exit(f"eco_cones: net {net} has no driver in {args.netlist}")

    gates = sorted(gates)
    names = {gate: f"{args.prefix}_cell_{index}" for index, gate in enumerate(gates)}

    def reference(net):
        if net in internal:
            return f"net {internal[net]}"
        kind, name, pin = leaves[net]
        return f"{kind} {{{name}}} {pin}".rstrip()

    # Tcl data
    with open(args.tcl, "w") as tcl:
        tcl.write("# Generated by flow/eco_cones.py from the patched netlist; do not edit\n")
        tcl.write("set eco_cells {\n")
        for gate in gates:
            tcl.write(f"  {{{names[gate]} {instances[gate][0]} {{{gate}}}}}\n")
        tcl.write("}\n")
        tcl.write("set eco_nets {\n")
        for net in sorted(internal.values()):
            tcl.write(f"  {net}\n")
        tcl.write("}\n")
        tcl.write("set eco_pins {\n")
        for gate in gates:
            master, connections = instances[gate]
            for pin, net in sorted(connections.items()):
                # An output that leaves the cone, such as a full adder's
                # carry, stays open on the copy.
                if pin in outputs[master] and net not in internal:
                    continue
                tcl.write(f"  {{{names[gate]} {pin} {reference(net)}}}\n")
        tcl.write("}\n")
        tcl.write("set eco_ends {\n")
        for register, net in ends:
            tcl.write(f"  {{{{{register}}} {reference(net)}}}\n")
        tcl.write("}\n")

    # Report
    with open(args.report, "w") as report:
        report.write(f"changed registers  {len(registers)}\n")
        report.write(f"cone cells         {len(gates)}\n")
        report.write(f"cone nets          {len(internal)}\n")
        report.write(f"leaf registers     {sum(1 for leaf in leaves.values() if leaf[0] == 'pin')}\n")
        report.write(f"leaf ports         {sum(1 for leaf in leaves.values() if leaf[0] == 'port')}\n")
        masters = {}
        for gate in gates:
            masters[instances[gate][0]] = masters.get(instances[gate][0], 0) + 1
        report.write("\ncells by master\n")
        for master, count in sorted(masters.items(), key=lambda item: (-item[1], item[0])):
            report.write(f"  {master:32s} {count}\n")
        report.write("\nregisters\n")
        for register in registers:
            report.write(f"  {register}\n")


if __name__ == "__main__":
    main()
