#!/usr/bin/env python3
# ==============================================================================
# eco_cone.py  Fan-in cones that a functional change moves
# ==============================================================================

"""Compare the netlist synthesized from the changed RTL with the released
netlist, register by register, and write the gates that the released layout
needs so that every changed register input gets its new function.

Each net is given a structural signature: its driver's function and the
signatures of the driver's inputs, down to registers, clock gates, macros,
ports and constants. A register input whose signature differs between the
two netlists has changed. Its new cone is copied from the new netlist, gate
by gate, up to the first net whose signature the released netlist already
has, and that net is then taken from the layout, where synthesized gates keep
their names.
"""

import argparse
import hashlib
import json
import re
import sys
from collections import defaultdict

# ------------------------------------------------------------------------------
# Cell kinds
# ------------------------------------------------------------------------------

SEQUENTIAL = re.compile(r"dfrbp|sdfrbp|sdfbbp|dfbbp|dllrq|dlhq|dlhr|dlhrq|slgcp|lgcp|^RM_")
TIE        = re.compile(r"_tie(lo|hi)$")
BUFFER     = re.compile(r"_(buf|dlygate\w*)_\d+$")
NO_OUTPUT  = re.compile(r"_(fill|decap|antennanp|tap)")

# Scan flops of the layout, as the scan stage swaps them
SCAN_FLOPS = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1":  "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2":  "sg13g2_sdfrbp_2",
}

# Cells whose single-letter inputs may be exchanged, and cells whose numbered
# input groups may be exchanged within the group
SYMMETRIC  = re.compile(r"(and|or|xor)[234]$")
AOI        = re.compile(r"[ao](21|22|221|222)[ao]$")
SWAPPABLE  = {"a22o": "AB", "o22a": "AB", "a221o": "AB", "o221a": "AB", "a222o": "ABC", "o222a": "ABC"}


def base_name(cell):
    return re.sub(r"_\d+$", "", cell)


def toggle(signature):
    return signature[1:] if signature.startswith("~") else "~" + signature


def canonical(cell):
    """Function of a cell with its output inversion split off: nand2 is an
    inverted and2, a21oi an inverted a21o, and a trailing b only marks
    inputs that carry _N."""
    function = base_name(cell).split("_", 1)[1]
    negate = False
    match = re.match(r"(nand|nor|xnor)(\d)(b?)$", function)
    if match:
        function = {"nand": "and", "nor": "or", "xnor": "xor"}[match.group(1)] + match.group(2) + match.group(3)
        negate = True
    match = re.match(r"([ao]\d+)(oi|ai)$", function)
    if match:
        function = match.group(1) + match.group(2)[0]
        negate = True
    if function == "inv":
        negate = True
    return re.sub(r"(\d)b$", r"\1", function), negate


# ------------------------------------------------------------------------------
# LEF pins
# ------------------------------------------------------------------------------

def read_lef_pins(paths):
    """Pin directions by cell, and bus widths by cell and bus name."""
    direction = defaultdict(dict)
    widths = defaultdict(dict)
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    direction[macro][pin] = words[1].rstrip(";").upper()
                    match = re.match(r"(.+)\[(\d+)\]$", pin)
                    if match:
                        bus, bit = match.group(1), int(match.group(2))
                        widths[macro][bus] = max(widths[macro].get(bus, 0), bit + 1)
                elif words[0] == "END" and macro and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return direction, widths


# ------------------------------------------------------------------------------
# Structural Verilog
# ------------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=]")


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self, path, lef_direction, lef_widths):
        self.path = path
        self.ports = {}          # bit name -> input/output
        self.vectors = {}        # vector name -> (msb, lsb)
        self.cells = {}          # instance -> cell
        self.pins = {}           # instance -> {pin bit: net bit}
        self.driver = {}         # net bit -> (instance, pin) or ("port", name)
        self.loads = defaultdict(list)
        self.direction = lef_direction
        self.widths = lef_widths
        self.parse(list(tokens_of(open(path).read())))
        self.index()

    def bits(self, name, msb, lsb):
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    def parse(self, tokens):
        position = 0

        def expect(value):
            nonlocal position
            if tokens[position] != value:
                raise SyntaxError(f"{self.path}: expected {value}, found {tokens[position]} at token {position}")
            position += 1

        def expression():
            """A list of net bits, most significant first."""
            nonlocal position
            token = tokens[position]
            if token == "{":
                position += 1
                bits = []
                while True:
                    bits += expression()
                    if tokens[position] == ",":
                        position += 1
                        continue
                    expect("}")
                    return bits
            position += 1
            constant = re.match(r"(\d+)'([bB])([01xXzZ_]+)$", token)
            if constant:
                value = constant.group(3).replace("_", "")
                return [f"1'b{bit}" for bit in value.rjust(int(constant.group(1)), value[0] if value[0] in "xz" else "0")]
            if position < len(tokens) and tokens[position] == "[":
                msb = int(tokens[position + 1])
                if tokens[position + 2] == ":":
                    lsb = int(tokens[position + 3])
                    position += 5
                    return self.bits(token, msb, lsb)
                position += 3
                return [f"{token}[{msb}]"]
            if token in self.vectors:
                return self.bits(token, *self.vectors[token])
            return [token]

        while position < len(tokens):
            token = tokens[position]
            if token == "module":
                while tokens[position] != ";":
                    position += 1
                position += 1
            elif token == "endmodule":
                position += 1
            elif token in ("input", "output", "wire", "inout"):
                position += 1
                msb = lsb = None
                if tokens[position] == "[":
                    msb, lsb = int(tokens[position + 1]), int(tokens[position + 3])
                    position += 5
                while True:
                    name = tokens[position]
                    position += 1
                    if msb is not None:
                        self.vectors[name] = (msb, lsb)
                    if token in ("input", "output", "inout"):
                        for bit in (self.bits(name, msb, lsb) if msb is not None else [name]):
                            self.ports[bit] = token
                    if tokens[position] == ",":
                        position += 1
                        continue
                    expect(";")
                    break
            elif token == "assign":
                position += 1
                left = expression()
                expect("=")
                right = expression()
                expect(";")
                if len(left) != len(right):
                    raise SyntaxError(f"{self.path}: assign of unequal widths")
                for target, source in zip(left, right):
                    name = f"assign:{target}"
                    self.cells[name] = "assign"
                    self.pins[name] = {"A": source, "X": target}
            else:
                cell = token
                name = tokens[position + 1]
                position += 2
                expect("(")
                connections = {}
                while tokens[position] != ")":
                    expect(".")
                    pin = tokens[position]
                    position += 1
                    expect("(")
                    bits = expression() if tokens[position] != ")" else []
                    expect(")")
                    width = self.widths.get(cell, {}).get(pin)
                    if width:
                        if len(bits) != width:
                            raise SyntaxError(f"{self.path}: {name}.{pin} has {len(bits)} bits for {width}")
                        for offset, bit in enumerate(bits):
                            connections[f"{pin}[{width - 1 - offset}]"] = bit
                    elif len(bits) == 1:
                        connections[pin] = bits[0]
                    elif bits:
                        raise SyntaxError(f"{self.path}: {name}.{pin} has {len(bits)} bits")
                    if tokens[position] == ",":
                        position += 1
                expect(")")
                expect(";")
                self.cells[name] = cell
                self.pins[name] = connections

    def pin_direction(self, instance, pin):
        cell = self.cells[instance]
        if cell == "assign":
            return "OUTPUT" if pin == "X" else "INPUT"
        directions = self.direction.get(cell)
        if directions is None:
            raise KeyError(f"{self.path}: no LEF for cell {cell}")
        if pin not in directions:
            raise KeyError(f"{self.path}: cell {cell} has no pin {pin}")
        return directions[pin]

    def index(self):
        for bit, kind in self.ports.items():
            if kind == "input":
                self.driver[bit] = ("port", bit)
        for instance, connections in self.pins.items():
            for pin, net in connections.items():
                if net.startswith("1'b"):
                    continue
                if self.pin_direction(instance, pin) == "OUTPUT":
                    if net in self.driver:
                        raise ValueError(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))

    def kind(self, instance):
        cell = self.cells[instance]
        if cell == "assign" or BUFFER.search(cell):
            return "buffer"
        if SEQUENTIAL.search(cell):
            return "sequential"
        if TIE.search(cell):
            return "tie"
        return "gate"

    def inputs(self, instance):
        return {pin: net for pin, net in self.pins[instance].items()
                if self.pin_direction(instance, pin) != "OUTPUT"}

    def endpoints(self):
        """Register, clock-gate and macro inputs, and output ports."""
        points = {}
        for instance in self.cells:
            if self.kind(instance) == "sequential":
                for pin, net in self.inputs(instance).items():
                    points[(instance, pin)] = net
        for bit, kind in self.ports.items():
            if kind == "output":
                points[("port", bit)] = bit
        return points


# ------------------------------------------------------------------------------
# Signatures
# ------------------------------------------------------------------------------

def dual(function):
    """The function that, with inputs and output inverted, equals this one."""
    if function.startswith("and"):
        return "or" + function[3:]
    if function.startswith("or"):
        return "and" + function[2:]
    match = re.match(r"([ao])(\d+)([ao])$", function)
    if match:
        swap = {"a": "o", "o": "a"}
        return swap[match.group(1)] + match.group(2) + swap[match.group(3)]
    return None


def form_digest(function, parts):
    if SYMMETRIC.match(function) and all(len(name) == 1 for name in parts):
        items = sorted(parts.values())
    elif AOI.match(function):
        groups = defaultdict(list)
        for name, value in parts.items():
            match = re.match(r"([A-Z])(\d)$", name)
            groups[match.group(1) if match else name].append(value)
        grouped = {key: tuple(sorted(values)) for key, values in groups.items()}
        swappable = SWAPPABLE.get(function, "")
        items = [sorted(grouped[key] for key in grouped if key in swappable),
                 sorted((key, grouped[key]) for key in grouped if key not in swappable)]
    else:
        items = sorted(parts.items())
    return hashlib.sha1(f"{function}({items})".encode()).hexdigest()


def signatures(netlist):
    """Signature of every net that a driver or a port gives a value."""
    memo = {}

    def leaf(net):
        if net.startswith("1'b"):
            return f"const:{net[3:]}"
        if net not in netlist.driver:
            return f"open:{net}"
        instance, pin = netlist.driver[net]
        if instance == "port":
            return f"port:{pin}"
        kind = netlist.kind(instance)
        if kind == "sequential":
            return f"reg:{instance}:{pin}"
        if kind == "tie":
            return "const:0" if netlist.cells[instance].endswith("tielo") else "const:1"
        return None

    def children(net):
        instance, _ = netlist.driver[net]
        return list(netlist.inputs(instance).values())

    def combine(net):
        instance, pin = netlist.driver[net]
        inputs = netlist.inputs(instance)
        if netlist.kind(instance) == "buffer":
            return memo[inputs["A"]]
        function, negate = canonical(netlist.cells[instance])
        if function == "inv":
            return toggle(memo[inputs["A"]]) if negate else memo[inputs["A"]]
        parts = {}
        for name, value in inputs.items():
            if name.endswith("_N"):
                parts[name[:-2]] = toggle(memo[value])
            else:
                parts[name] = memo[value]

        # Inverted inputs of an exclusive OR move to its output
        if function.startswith("xor"):
            for name, value in list(parts.items()):
                if value.startswith("~"):
                    parts[name] = value[1:]
                    negate = not negate

        # An AND with inverted inputs is an inverted OR: both forms are
        # hashed and the smaller digest stands for the net
        digest = form_digest(function, parts)
        other = dual(function)
        if other:
            other_digest = form_digest(other, {name: toggle(value) for name, value in parts.items()})
            if other_digest < digest:
                digest = other_digest
                negate = not negate
        return toggle(digest) if negate else digest

    for root in list(netlist.driver) + [net for connections in netlist.pins.values() for net in connections.values()]:
        if root in memo:
            continue
        stack = [(root, False)]
        while stack:
            net, expanded = stack.pop()
            if net in memo:
                continue
            value = leaf(net)
            if value is not None:
                memo[net] = value
                continue
            if expanded:
                memo[net] = combine(net)
                continue
            stack.append((net, True))
            for child in children(net):
                if child not in memo:
                    stack.append((child, False))
    return memo


# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist synthesized from the released RTL")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist written from the released layout")
    parser.add_argument("--points", required=True, help="register inputs that differ, one a line")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--tcl", required=True, help="patch for the layout stage")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    direction, widths = read_lef_pins(arguments.lef)
    old = Netlist(arguments.old, direction, widths)
    new = Netlist(arguments.new, direction, widths)
    layout = Netlist(arguments.layout, direction, widths)
    old_signature = signatures(old)
    new_signature = signatures(new)

    # Registers, macros and ports must be the same in both netlists
    faults = []
    old_points = old.endpoints()
    new_points = new.endpoints()
    for point in sorted(set(old_points) ^ set(new_points)):
        if point[0] in new.cells and point[0] not in old.cells:
            continue
        faults.append(f"endpoint {point[0]}/{point[1]} is in one netlist only")
    for instance in new.cells:
        if new.kind(instance) == "sequential" and instance not in layout.cells and instance not in old.cells:
            continue
        if new.kind(instance) == "sequential" and instance not in layout.cells:
            faults.append(f"register {instance} is not in the layout")

    # The equivalence run names the register inputs whose function changed.
    # Register data inputs are given as REGISTER:data.
    changed = []
    added_registers = []
    for line in open(arguments.points):
        line = line.strip()
        if line.startswith("# new register "):
            added_registers.append(line[len("# new register "):])
        if not line or line.startswith("#"):
            continue
        name, _, kind = line.rpartition(":")
        if name in added_registers:
            continue
        if kind == "data" and name in new.cells and new.kind(name) == "sequential" and "D" in new.pins[name]:
            point = (name, "D")
        elif ("port", line) in new_points:
            point = ("port", line)
        else:
            faults.append(f"point {line} is neither a register data input nor an output port")
            continue
        if new_signature.get(new_points[point]) == old_signature.get(old_points[point]):
            faults.append(f"point {line} differs by proof but has the same structure")
        changed.append(point)
    if not changed:
        faults.append("no changed point")
    structural = sum(1 for point in new_points if point in old_points
                     and new_signature.get(new_points[point]) != old_signature.get(old_points[point]))

    # Nets of the layout by their own signature. The layout's repairs have
    # rebuilt some cones that keep their gate names, so a net is taken only
    # where the layout itself computes the value, never by the name of its
    # driver in the released netlist.
    layout_signature = signatures(layout)
    by_signature = defaultdict(list)
    for net, value in layout_signature.items():
        if net not in layout.driver:
            continue
        instance, pin = layout.driver[net]
        if instance == "port":
            by_signature[value].append(("port", pin))
        elif layout.kind(instance) in ("gate", "sequential"):
            by_signature[value].append((instance, pin))

    def layout_reference(value):
        """A layout pin or port that already carries this signature."""
        if value.startswith("reg:"):
            _, instance, pin = value.split(":", 2)
            if instance in register_nets:
                return ("net", register_nets[instance])
            return ("pin", instance, pin)
        if value.startswith("port:"):
            return ("port", value[5:])
        for instance, pin in by_signature.get(value, []):
            if instance == "port":
                return ("port", pin)
            return ("pin", instance, pin)
        return None

    new_cells = {}       # new instance -> (master, {pin: reference})
    new_nets = {}        # net of the new netlist -> name in the layout
    reused = {}

    def reference(net):
        if net.startswith("1'b") or new_signature[net].startswith("const:"):
            value = "0" if new_signature.get(net, f"const:{net[3:]}").endswith("0") else "1"
            name = f"{arguments.prefix}_tie{value}"
            if name not in new_cells:
                new_cells[name] = ("sg13g2_tielo" if value == "0" else "sg13g2_tiehi", {})
                new_nets[name] = f"{arguments.prefix}_net_tie{value}"
                new_cells[name][1]["L_LO" if value == "0" else "L_HI"] = ("net", new_nets[name])
            return ("net", new_nets[name])
        if net in new_nets:
            return ("net", new_nets[net])
        found = layout_reference(new_signature[net])
        if found:
            reused[net] = found
            return found

        # The inverse is at hand: one inverter in place of a copied cone
        found = layout_reference(toggle(new_signature[net]))
        if found:
            reused[net] = found
            name = f"{arguments.prefix}_{len(new_cells)}"
            new_nets[net] = f"{arguments.prefix}_net_{len(new_nets)}"
            new_cells[name] = ("sg13g2_inv_2", {"Y": ("net", new_nets[net]), "A": found})
            return ("net", new_nets[net])
        instance, pin = new.driver[net]
        if new.kind(instance) == "buffer":
            return reference(new.inputs(instance)["A"])
        name = f"{arguments.prefix}_{len(new_cells)}"
        new_nets[net] = f"{arguments.prefix}_net_{len(new_nets)}"
        connections = {pin: ("net", new_nets[net])}
        new_cells[name] = (new.cells[instance], connections)
        for input_pin, input_net in new.inputs(instance).items():
            connections[input_pin] = reference(input_net)
        return ("net", new_nets[net])

    # A new register becomes the scan flop of its kind. Its data and reset
    # come from their cones, and the layout step gives it its clock, its
    # scan enable and its place in a chain next to a register of its cone.
    sys.setrecursionlimit(100000)
    register_nets = {}
    for instance in added_registers:
        if instance not in new.cells or new.kind(instance) != "sequential" or instance in old.cells:
            faults.append(f"new register {instance} is not a new register of the changed netlist")
            continue
        cell = new.cells[instance]
        if cell not in SCAN_FLOPS or set(new.pins[instance]) != {"Q", "CLK", "D", "RESET_B"}:
            faults.append(f"new register {instance} ({cell}) has no scan flop of its kind")
            continue
        register_nets[instance] = f"{arguments.prefix}_net_{len(new_nets)}"
        new_nets[f"register:{instance}"] = register_nets[instance]
    scan_registers = []
    for instance in register_nets:
        connections = {"Q": ("net", register_nets[instance])}
        new_cells[instance] = (SCAN_FLOPS[new.cells[instance]], connections)
        connections["D"] = reference(new.pins[instance]["D"])
        connections["RESET_B"] = reference(new.pins[instance]["RESET_B"])
        neighbours = []
        stack = [new.pins[instance]["D"]]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen or net not in new.driver:
                continue
            seen.add(net)
            driver, _ = new.driver[net]
            if driver == "port":
                continue
            if new.kind(driver) == "sequential":
                if driver in layout.cells and driver not in neighbours:
                    neighbours.append(driver)
                continue
            stack.extend(new.inputs(driver).values())
        if not neighbours:
            faults.append(f"new register {instance} reads no register of the layout")
        scan_registers.append((instance, sorted(neighbours)))

    endpoints = []
    for point in changed:
        endpoints.append((point, reference(new_points[point])))

    # ------------------------------------------------------------------------------
    # Output
    # ------------------------------------------------------------------------------

    def tcl_reference(ref):
        return "{" + " ".join("{" + str(part) + "}" for part in ref) + "}"

    with open(arguments.tcl, "w") as tcl:
        tcl.write(f"# Generated by flow/eco_cone.py from {arguments.old}, {arguments.new} and {arguments.layout}\n")
        tcl.write("set eco_cells {\n")
        for name, (master, connections) in new_cells.items():
            pins = " ".join("{" + pin + " " + tcl_reference(ref) + "}" for pin, ref in sorted(connections.items()))
            tcl.write(f"  {{{name} {master} {{{pins}}}}}\n")
        tcl.write("}\n")
        tcl.write("set eco_nets {\n")
        for name in new_nets.values():
            tcl.write(f"  {{{name}}}\n")
        tcl.write("}\n")
        tcl.write("set eco_registers {\n")
        for instance, neighbours in scan_registers:
            tcl.write(f"  {{{{{instance}}} {{" + " ".join("{" + name + "}" for name in neighbours) + "}}\n")
        tcl.write("}\n")
        tcl.write("set eco_endpoints {\n")
        for (instance, pin), ref in endpoints:
            tcl.write(f"  {{{{{instance}}} {{{pin}}} {tcl_reference(ref)}}}\n")
        tcl.write("}\n")

    summary = {
        "changed_endpoints": len(changed),
        "new_registers": len(register_nets),
        "structurally_different_endpoints": structural,
        "cells_added": len(new_cells),
        "nets_added": len(new_nets),
        "nets_reused": len(reused),
        "faults": faults,
    }
    with open(arguments.report, "w") as report:
        report.write(json.dumps(summary, indent=2) + "\n")
        report.write("\nchanged endpoints:\n")
        for (instance, pin), ref in endpoints:
            report.write(f"  {instance}/{pin} <- {ref}\n")
        report.write("\nnew cells:\n")
        for name, (master, connections) in new_cells.items():
            report.write(f"  {name} {master} {connections}\n")
    print(f"eco_cone: {len(changed)} changed endpoints, {len(new_cells)} new cells, "
          f"{len(reused)} nets taken from the layout, {len(faults)} faults")
    for fault in faults[:20]:
        print(f"eco_cone: {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
