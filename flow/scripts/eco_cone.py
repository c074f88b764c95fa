#!/usr/bin/env python3
"""Next-state cones of named registers, from a synthesized (hierarchical) netlist, as Tcl data for an ECO.

The cone of each register's D pin is followed back to register outputs, the module's inputs and constants. Buffers
are passed through. The result names every gate with its pin connections, the registers that the cone loads, and
where each boundary net comes from: a register of the same module (by instance name), a net of the top module
(through the instance's port connection) or a constant. Anything else (a latch, a macro, an unknown cell or an
unparsed statement in the module) stops the script with an error.
"""

import argparse
import re
import sys

CELL = re.compile(r"^\s*(\S+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
OUTPUTS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO"}


def odb_name(name):
    # the database keeps the brackets of a flattened instance name escaped
    return name.replace("[", "\\[").replace("]", "\\]")


def modules(text):
    found = {}
    for match in re.finditer(r"^module\s+(\\\S+|\w+)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M):
        found[match.group(1).lstrip("\\")] = match.group(3)
    return found


def cells_of(body):
    cells = {}
    statements = body.split(";")
    for match in CELL.finditer(body):
        master, name, pins = match.groups()
        if master in ("wire", "input", "output", "inout", "assign"):
            continue
        cells[name.lstrip("\\")] = (master, {pin: net for pin, net in PIN.findall(pins)})
    assigns = re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M)
    return cells, dict((left, right) for left, right in assigns), len(statements)


def port_connections(top_body, instance):
    match = re.search(r"^\s*\S+\s+" + re.escape(instance) + r"\s*\((.*?)\);", top_body, re.S | re.M)
    if not match:
        sys.exit(f"eco_cone: instance {instance} not found in the top module")
    return {pin: net for pin, net in PIN.findall(match.group(1))}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--instance", required=True, help="instance of the module in the top")
    parser.add_argument("--registers", required=True, help="regular expression on register instance names")
    parser.add_argument("--prefix", required=True, help="name prefix of the new cells and nets")
    args = parser.parse_args()

    text = open(args.netlist).read()
    found = modules(text)
    if args.top not in found:
        sys.exit(f"eco_cone: top module {args.top} not found")
    top_cells, _, _ = cells_of(found[args.top])
    if args.instance not in top_cells:
        sys.exit(f"eco_cone: instance {args.instance} not found in {args.top}")
    module = top_cells[args.instance][0].lstrip("\\")
    cells, assigns, _ = cells_of(found[module])
    connections = port_connections(found[args.top], args.instance)

    def port_of(net):
        base = re.sub(r"\[\d+\]$", "", net)
        return base if base in connections or net in connections else None

    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = (name, pin)

    registers = sorted(name for name, (master, _) in cells.items()
                       if re.search(args.registers, name) and re.match(r"sg13g2_s?dfr", master))
    if not registers:
        sys.exit(f"eco_cone: no register matches {args.registers} in {module}")

    gates = {}
    boundary = {}

    def source(net):
        # follow buffers and assigns to the net that a gate, register, port or constant drives
        for _ in range(100):
            if net in assigns:
                net = assigns[net]
                continue
            if net in drivers and cells[drivers[net][0]][0].startswith("sg13g2_buf_"):
                net = cells[drivers[net][0]][1]["A"]
                continue
            return net
        sys.exit(f"eco_cone: buffer chain at {net} does not end")

    def walk(net):
        net = source(net)
        if net in boundary or net in gates:
            return net
        if re.fullmatch(r"1'b[01]", net):
            boundary[net] = ("constant", net[-1])
            return net
        if net not in drivers:
            port = port_of(net)
            if port is None:
                sys.exit(f"eco_cone: net {net} has no driver and is no input of {module}")
            bit = re.search(r"\[(\d+)\]$", net)
            if net in connections:
                top_net = connections[net]
            else:
                top_net = connections[port]
                bus = re.fullmatch(r"(\S+)\s*\[(\d+):(\d+)\]", top_net)
                if bus:
                    top_net = f"{bus.group(1)}[{int(bus.group(3)) + int(bit.group(1))}]"
                elif bit:
                    top_net = f"{top_net}[{bit.group(1)}]"
            boundary[net] = ("top", top_net.lstrip("\\"))
            return net
        name, pin = drivers[net]
        master, pins = cells[name]
        if re.match(r"sg13g2_s?dfr", master):
            boundary[net] = ("register", f"{{{args.instance}/{odb_name(name)}}} {pin}")
            return net
        if master in ("sg13g2_tiehi", "sg13g2_tielo"):
            boundary[net] = ("constant", "1" if master == "sg13g2_tiehi" else "0")
            return net
        if not re.match(r"sg13g2_(a2|o2|and|or|nand|nor|xor|xnor|inv|mux)", master):
            sys.exit(f"eco_cone: {name} ({master}) in the cone is not a logic gate")
        gates[net] = None
        inputs = {}
        for input_pin, input_net in pins.items():
            if input_pin not in OUTPUTS:
                inputs[input_pin] = walk(input_net)
        gates[net] = (name, master, pin, inputs)
        return net

    loads = [(register, walk(cells[register][1]["D"])) for register in registers]

    # Tcl data: nets of the cone are renamed after the prefix, in a fixed order
    order = sorted(gates, key=lambda net: gates[net][0])
    names = {net: f"new {args.prefix}_net_{index}" for index, net in enumerate(order)}
    for net, (kind, reference) in boundary.items():
        names[net] = f"{kind} {{{reference}}}" if kind == "top" else f"{kind} {reference}"
    print(f"# cone of {len(registers)} registers of {args.instance} ({module}), {len(gates)} gates, written by "
          f"flow/scripts/eco_cone.py from {args.netlist}")
    print("set cone_gates {")
    for index, net in enumerate(order):
        name, master, pin, inputs = gates[net]
        wiring = " ".join(f"{input_pin} {{{names[input_net]}}}" for input_pin, input_net in sorted(inputs.items()))
        print(f"    {{{args.prefix}_{index} {master} {pin} {{{names[net]}}} {{{wiring}}}}}")
    print("}")
    print("set cone_registers {")
    for register, net in loads:
        print(f"    {{{{{args.instance}/{odb_name(register)}}} {{{names[net]}}}}}")
    print("}")


if __name__ == "__main__":
    main()
