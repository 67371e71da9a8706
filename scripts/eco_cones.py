#!/usr/bin/env python3
"""Find the endpoints whose logic a patch changes, and write their fan-in cones.

Both netlists come from synthesis. An endpoint is a register's next state, an
output port, a macro input or a clock gate input, and its leaves are register
outputs, ports, macro outputs and constants, paired by name. Synthesis
restructures logic far from any change, so endpoints are compared by value:
every leaf gets the same 4,096 random bits in both netlists, and an endpoint
whose bits differ has changed. Equal bits are only likely, not proved, so the
ECO's netlist is proved against the new one afterwards. The cones of the
changed endpoints in the new netlist are written as Tcl for the layout's ECO
stage.
"""

import argparse
import ast
import hashlib
import os
import random
import subprocess
import tempfile
import re
import sys
from collections import defaultdict

CELL_START = re.compile(r"^\s*(\S+)\s+(\S+|\\\S+)\s+\($")
PIN = re.compile(r"^\s*\.(\w+)\((.*)\),?$")
BITS = 4096
MASK = (1 << BITS) - 1
REGISTER_SUFFIX = re.compile(r"\$_\w+_$")
DRIVE = re.compile(r"_\d+$")


class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        self.driver = {}
        self.loads = defaultdict(list)
        self.read(path, directions)

    def read(self, path, directions):
        with open(path) as netlist:
            lines = netlist.read().split("\n")
        index = 0
        while index < len(lines):
            line = lines[index]
            declaration = re.match(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\S+);", line)
            if declaration:
                names = [declaration.group(5)]
                if declaration.group(2):
                    high, low = int(declaration.group(3)), int(declaration.group(4))
                    names = [f"{declaration.group(5)}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                (self.inputs if declaration.group(1) == "input" else self.outputs).update(names)
                index += 1
                continue
            start = CELL_START.match(line)
            if not start or start.group(1) in ("module", "wire", "input", "output"):
                index += 1
                continue
            master, name = start.group(1), start.group(2).strip()
            if master not in directions:
                sys.exit(f"{path}:{index + 1}: no Liberty view of {master}")
            pins = {}
            index += 1
            while not lines[index].strip().startswith(");"):
                pin = PIN.match(lines[index])
                if not pin:
                    sys.exit(f"{path}:{index + 1}: unread line: {lines[index].strip()}")
                pins.update(expand(pin.group(1), pin.group(2), path, index + 1))
                index += 1
            index += 1
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                base_pin = pin.split("[")[0]
                direction = directions[master].get(base_pin)
                if direction is None:
                    sys.exit(f"{path}: pin {pin} of {master} is not in its Liberty view")
                if direction == "output":
                    if net in self.driver:
                        sys.exit(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        if not self.cells:
            sys.exit(f"{path}: no cells read")


def expand(pin, expression, path, line):
    expression = expression.strip()
    if expression == "":
        return {}
    if expression.startswith("{"):
        nets = [net.strip() for net in expression.strip("{} ").split(",")]
        width = len(nets)
        return {f"{pin}[{width - 1 - bit}]": clean(net) for bit, net in enumerate(nets)}
    if "'" in expression:
        sys.exit(f"{path}:{line}: literal {expression} on pin {pin}")
    return {pin: clean(expression)}


def clean(net):
    net = net.strip()
    return net[1:].strip() if net.startswith("\\") else net


FUNCTIONS = {}
LIBERTY_TEXT = {}


def read_directions(paths):
    directions = defaultdict(dict)
    cell = None
    pin = None
    for path in paths:
        with open(path) as liberty:
            for line in liberty:
                match = re.match(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"^\s*(pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(2)
                    continue
                match = re.match(r"^\s*direction\s*:\s*\"?(\w+)\"?\s*;", line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
                    continue
                match = re.match(r"^\s*function\s*:\s*\"([^\"]*)\"\s*;", line)
                if match and cell and pin and directions[cell].get(pin) == "output":
                    expression = match.group(1).replace("!", "~").strip()
                    if not re.fullmatch(r"[\w\s&|^~()]+", expression):
                        sys.exit(f"{path}: function of {cell}/{pin} is not read: {match.group(1)}")
                    FUNCTIONS[(cell, pin)] = compile(expression, f"{cell}/{pin}", "eval")
                    LIBERTY_TEXT[(cell, pin)] = expression
    if not directions:
        sys.exit("no cells read from the Liberty files")
    return directions


def register_name(name):
    return REGISTER_SUFFIX.sub("", name)


class Cones:
    """Digests of every net's cone, with registers, ports, macros and constants as leaves."""

    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.directions = directions
        self.digests = {}
        self.values = {}
        self.literals = {}
        self.register_cells = {register_name(cell): cell for cell, (master, _) in netlist.cells.items()
                               if self.kind(master) == "register"}

    def kind(self, master):
        if master.startswith("sky130_sram"):
            return "macro"
        if "sdlclkp" in master or "dlclkp" in master:
            return "gate"
        if "conb" in master:
            return "constant"
        if re.search(r"__(s?e?df|dl)", master):
            return "register"
        return "logic"

    def leaf(self, net):
        """The leaf at a net, or None where logic drives it."""
        netlist = self.netlist
        if net in netlist.inputs:
            return ("port", net)
        if net not in netlist.driver:
            return ("undriven", net)
        cell, pin = netlist.driver[net]
        master = netlist.cells[cell][0]
        kind = self.kind(master)
        if kind == "register":
            return ("register", register_name(cell), pin)
        if kind == "macro":
            return ("macro", cell, pin)
        if kind == "gate":
            return ("gate", cell, pin)
        if kind == "constant":
            return ("constant", pin)
        return None

    def value(self, net):
        """Random-pattern value of a net, the same at equal leaves of both netlists."""
        stack = [net]
        values = self.values
        while stack:
            top = stack[-1]
            if top in values:
                stack.pop()
                continue
            leaf = self.leaf(top)
            if leaf is not None:
                if leaf[0] == "constant":
                    values[top] = MASK if leaf[1] == "HI" else 0
                else:
                    values[top] = random.Random(repr(leaf)).getrandbits(BITS)
                stack.pop()
                continue
            cell, out_pin = self.netlist.driver[top]
            master, pins = self.netlist.cells[cell]
            inputs = [pin for pin in pins if self.directions[master][pin.split("[")[0]] != "output"]
            pending = [pins[pin] for pin in inputs if pins[pin] not in values]
            if pending:
                stack.extend(pending)
                continue
            function = FUNCTIONS.get((master, out_pin))
            if function is None:
                sys.exit(f"{self.netlist.path}: no function for {master}/{out_pin}")
            values[top] = eval(function, {}, {pin: values[pins[pin]] for pin in inputs}) & MASK
            stack.pop()
        return values[net]

    def next_state(self, cell):
        """Next state of a register, with its enable folded in."""
        master, pins = self.netlist.cells[cell]
        data = self.value(pins["D"])
        if "DE" in pins:
            enable = self.value(pins["DE"])
            output = random.Random(repr(("register", register_name(cell), "Q"))).getrandbits(BITS)
            data = (enable & data) | (~enable & output & MASK)
        return data

    def point_value(self, point, net):
        kind, owner, pin = point
        if kind == "register" and pin == "next":
            return self.next_state(self.register_cells[owner])
        return self.value(net)

    def digest(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.digests:
                stack.pop()
                continue
            leaf = self.leaf(top)
            if leaf is not None:
                self.digests[top] = hashlib.sha1(repr(leaf).encode()).hexdigest()
                stack.pop()
                continue
            cell, out_pin = self.netlist.driver[top]
            master, pins = self.netlist.cells[cell]
            inputs = sorted(pin for pin in pins if self.directions[master][pin.split("[")[0]] != "output")
            pending = [pins[pin] for pin in inputs if pins[pin] not in self.digests]
            if pending:
                stack.extend(pending)
                continue
            function = DRIVE.sub("", master)
            if function.endswith("__buf") or function.endswith("__clkbuf"):
                self.digests[top] = self.digests[pins[inputs[0]]]
            else:
                text = function + "." + out_pin + "(" + ",".join(pin + "=" + self.digests[pins[pin]] for pin in inputs) + ")"
                self.digests[top] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.digests[net]

    def endpoints(self):
        """Every endpoint by a name that both netlists share, with its net."""
        netlist = self.netlist
        points = {}
        for cell, (master, pins) in netlist.cells.items():
            kind = self.kind(master)
            if kind == "logic" or kind == "constant":
                continue
            owner = register_name(cell) if kind == "register" else cell
            for pin, net in pins.items():
                if self.directions[master][pin.split("[")[0]] == "output" or pin == "CLK":
                    continue
                if kind == "register" and pin in ("D", "DE"):
                    points[(kind, owner, "next")] = pins["D"]
                    continue
                points[(kind, owner, pin)] = net
        for port in netlist.outputs:
            points[("output", port, "")] = port
        return points


def cone_cells(netlist, cones, nets):
    """Logic cells between the given nets and their leaves."""
    cells = set()
    stack = list(nets)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if cones.leaf(net) is not None:
            continue
        cell = netlist.driver[net][0]
        if cell in cells:
            continue
        cells.add(cell)
        for pin, other in netlist.cells[cell][1].items():
            if other not in seen and cones.directions[netlist.cells[cell][0]][pin.split("[")[0]] != "output":
                stack.append(other)
    return cells


class Aig:
    """And-inverter graph of both netlists' endpoints, with shared leaves."""

    def __init__(self, directions):
        self.directions = directions
        self.nodes = []
        self.inputs = {}
        self.ands = {}
        self.parsed = {}

    def node(self, entry):
        self.nodes.append(entry)
        return 2 * len(self.nodes)

    def leaf(self, key):
        if key not in self.inputs:
            self.inputs[key] = self.node(("input", key))
        return self.inputs[key]

    def conj(self, a, b):
        if a > b:
            a, b = b, a
        if a == 0 or a == (b ^ 1):
            return 0
        if a == 1 or a == b:
            return b
        if (a, b) not in self.ands:
            self.ands[(a, b)] = self.node(("and", a, b))
        return self.ands[(a, b)]

    def disj(self, a, b):
        return self.conj(a ^ 1, b ^ 1) ^ 1

    def xor(self, a, b):
        return self.disj(self.conj(a, b ^ 1), self.conj(a ^ 1, b))

    def mux(self, select, one, zero):
        return self.disj(self.conj(select, one), self.conj(select ^ 1, zero))

    def expression(self, master, pin, inputs):
        key = (master, pin)
        if key not in self.parsed:
            text = LIBERTY_TEXT[key]
            self.parsed[key] = ast.parse(text, mode="eval").body
        return self.build(self.parsed[key], inputs)

    def build(self, tree, inputs):
        if isinstance(tree, ast.Name):
            return inputs[tree.id]
        if isinstance(tree, ast.UnaryOp) and isinstance(tree.op, ast.Invert):
            return self.build(tree.operand, inputs) ^ 1
        if isinstance(tree, ast.BinOp):
            left = self.build(tree.left, inputs)
            right = self.build(tree.right, inputs)
            if isinstance(tree.op, ast.BitAnd):
                return self.conj(left, right)
            if isinstance(tree.op, ast.BitOr):
                return self.disj(left, right)
            if isinstance(tree.op, ast.BitXor):
                return self.xor(left, right)
        if isinstance(tree, ast.Constant) and tree.value in (0, 1):
            return tree.value
        sys.exit(f"eco_cones: function not read: {ast.dump(tree)}")

    def literal(self, cones, net):
        memo = cones.literals
        stack = [net]
        while stack:
            top = stack[-1]
            if top in memo:
                stack.pop()
                continue
            leaf = cones.leaf(top)
            if leaf is not None:
                if leaf[0] == "constant":
                    memo[top] = 1 if leaf[1] == "HI" else 0
                else:
                    memo[top] = self.leaf(leaf)
                stack.pop()
                continue
            cell, out_pin = cones.netlist.driver[top]
            master, pins = cones.netlist.cells[cell]
            inputs = [pin for pin in pins if self.directions[master][pin.split("[")[0]] != "output"]
            pending = [pins[pin] for pin in inputs if pins[pin] not in memo]
            if pending:
                stack.extend(pending)
                continue
            memo[top] = self.expression(master, out_pin, {pin: memo[pins[pin]] for pin in inputs})
            stack.pop()
        return memo[net]

    def point(self, cones, point, net):
        kind, owner, pin = point
        if kind == "register" and pin == "next":
            pins = cones.netlist.cells[cones.register_cells[owner]][1]
            data = self.literal(cones, pins["D"])
            if "DE" in pins:
                output = self.leaf(("register", owner, "Q"))
                data = self.mux(self.literal(cones, pins["DE"]), data, output)
            return data
        return self.literal(cones, net)

    def write(self, path, outputs):
        numbers = {}
        count = len(self.inputs)
        order = [index for index, entry in enumerate(self.nodes) if entry[0] == "input"]
        order += [index for index, entry in enumerate(self.nodes) if entry[0] == "and"]
        for position, index in enumerate(order, 1):
            numbers[2 * (index + 1)] = 2 * position

        def renumber(literal):
            return literal if literal < 2 else numbers[literal & ~1] | (literal & 1)

        ands = len(order) - count

        def number(value):
            data = bytearray()
            while value >= 0x80:
                data.append((value & 0x7F) | 0x80)
                value >>= 7
            data.append(value)
            return data

        with open(path, "wb") as out:
            out.write(f"aig {len(order)} {count} 0 {len(outputs)} {ands}\n".encode())
            for literal in outputs:
                out.write(f"{renumber(literal)}\n".encode())
            for index in order[count:]:
                _, a, b = self.nodes[index]
                left = numbers[2 * (index + 1)]
                high, low = sorted((renumber(a), renumber(b)), reverse=True)
                out.write(number(left - high) + number(high - low))


def prove_equal(aig, outputs, prover):
    """Indices of the miter outputs that the prover could not show to be 0."""
    with tempfile.TemporaryDirectory() as folder:
        miter = os.path.join(folder, "miter.aig")
        swept = os.path.join(folder, "swept.aig")
        aig.write(miter, outputs)
        script = f"read_aiger {miter}; strash; fraig; write_aiger {swept}"
        result = subprocess.run([prover, "-c", script], capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(swept):
            sys.exit(f"eco_cones: the prover failed: {result.stdout[-2000:]} {result.stderr[-2000:]}")
        with open(swept, "rb") as aiger:
            header = aiger.readline().split()
            if header[0] != b"aig":
                sys.exit(f"eco_cones: unexpected prover output {header}")
            latches, count = int(header[3]), int(header[4])
            for _ in range(latches):
                aiger.readline()
            results = [int(aiger.readline()) for _ in range(count)]
    if len(results) != len(outputs):
        sys.exit(f"eco_cones: the prover returned {len(results)} outputs for {len(outputs)}")
    return [index for index, literal in enumerate(results) if literal != 0]


def bare(name):
    return name[1:] if name.startswith("\\") else name


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("old", help="netlist of the layout's synthesis")
    parser.add_argument("new", help="netlist of the patched RTL's synthesis")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tcl", help="cones for the ECO stage")
    parser.add_argument("--report", help="changed endpoints and cone sizes")
    parser.add_argument("--prover", default="yosys-abc", help="AIG prover with a -c SCRIPT option")
    args = parser.parse_args()

    directions = read_directions(args.liberty)
    old = Netlist(args.old, directions)
    new = Netlist(args.new, directions)
    old_cones = Cones(old, directions)
    new_cones = Cones(new, directions)
    old_points = old_cones.endpoints()
    new_points = new_cones.endpoints()

    # Endpoints of the same structure are equal, and of different values
    # changed. The rest go to the prover as one miter.
    changed = []
    added = []
    unsure = []
    removed = sorted(point for point in old_points if point not in new_points)
    for point, net in sorted(new_points.items()):
        if point not in old_points:
            added.append(point)
        elif new_cones.point_value(point, net) != old_cones.point_value(point, old_points[point]):
            changed.append(point)
        elif point[2] == "next" or new_cones.digest(net) != old_cones.digest(old_points[point]):
            unsure.append(point)
    aig = Aig(directions)
    outputs = [aig.xor(aig.point(old_cones, point, old_points[point]), aig.point(new_cones, point, new_points[point]))
               for point in unsure]
    proved_different = [unsure[index] for index in prove_equal(aig, outputs, args.prover)]
    changed = sorted(changed + proved_different)
    print(f"eco_cones: {len(unsure)} endpoints equal in value went to the prover, {len(proved_different)} not shown equal")

    # registers that exist only in the new netlist, and their masters
    old_registers = {register_name(cell): master for cell, (master, _) in old.cells.items() if old_cones.kind(master) == "register"}
    new_registers = {register_name(cell): (cell, master) for cell, (master, _) in new.cells.items() if new_cones.kind(master) == "register"}
    created = sorted(name for name in new_registers if name not in old_registers)
    deleted = sorted(name for name in old_registers if name not in new_registers)
    reclassed = sorted(name for name in new_registers if name in old_registers and old_registers[name] != new_registers[name][1])

    roots = []
    for point in changed + added:
        if point[0] == "register" and point[2] == "next":
            pins = new.cells[new_cones.register_cells[point[1]]][1]
            roots.extend(pins[pin] for pin in ("D", "DE") if pin in pins)
        else:
            roots.append(new_points[point])
    cells = cone_cells(new, new_cones, roots)

    # The old netlist's cones of the same endpoints give the size of what the
    # ECO will sweep.
    old_roots = []
    for point in changed:
        if point[0] == "register" and point[2] == "next":
            pins = old.cells[old_cones.register_cells[point[1]]][1]
            old_roots.extend(pins[pin] for pin in ("D", "DE") if pin in pins)
        else:
            old_roots.append(old_points[point])
    old_cells = cone_cells(old, old_cones, old_roots)

    lines = [
        f"endpoints: {len(new_points)} in the new netlist, {len(changed)} changed, {len(added)} added, {len(removed)} removed",
        f"registers: {len(created)} added, {len(deleted)} removed, {len(reclassed)} of another master",
        f"cone cells: {len(cells)}",
        f"old cone cells: {len(old_cells)}",
    ]
    for point in changed:
        lines.append("changed " + " ".join(part for part in point if part))
    for point in added:
        lines.append("added " + " ".join(part for part in point if part))
    for point in removed:
        lines.append("removed " + " ".join(part for part in point if part))
    for name in created:
        lines.append(f"new register {name} {new_registers[name][1]}")
    for name in deleted:
        lines.append(f"dropped register {name} {old_registers[name]}")
    for name in reclassed:
        lines.append(f"register {name} {old_registers[name]} becomes {new_registers[name][1]}")
    report = "\n".join(lines) + "\n"
    print(report, end="")
    if args.report:
        with open(args.report, "w") as out:
            out.write(report)

    if deleted:
        sys.exit("eco_cones: the patch removes registers, which the ECO stage does not handle")
    if any(point[0] not in ("register", "output") for point in changed + added + removed):
        sys.exit("eco_cones: the patch changes a macro or clock gate input, which the ECO stage does not handle")

    if args.tcl:
        leaves = {}
        for net in set(roots) | {net for cell in cells for net in new.cells[cell][1].values()}:
            leaf = new_cones.leaf(net)
            if leaf is not None:
                leaves[net] = leaf
        with open(args.tcl, "w") as out:
            out.write(f"# Generated by scripts/eco_cones.py from {args.old} and {args.new}\n")
            out.write("set eco_cells {\n")
            for cell in sorted(cells):
                master, pins = new.cells[cell]
                pin_list = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(pins.items()))
                out.write(f"    {{{tcl_word(cell)} {master} {{{pin_list}}}}}\n")
            out.write("}\n")
            out.write("set eco_leaves {\n")
            for net, leaf in sorted(leaves.items()):
                out.write(f"    {tcl_word(net)} {{{' '.join(tcl_word(bare(part)) for part in leaf)}}}\n")
            out.write("}\n")
            out.write("set eco_endpoints {\n")
            for point in changed + added:
                kind, owner, pin = point
                if kind == "register" and pin == "next":
                    cell = new_cones.register_cells[owner]
                    master, pins = new.cells[cell]
                    for data_pin in ("D", "DE"):
                        if data_pin in pins:
                            out.write(f"    {{{kind} {tcl_word(bare(owner))} {data_pin} {tcl_word(pins[data_pin])} {master}}}\n")
                else:
                    out.write(f"    {{{kind} {tcl_word(bare(owner))} {tcl_word(pin)} {tcl_word(new_points[point])} {{}}}}\n")
            out.write("}\n")
            out.write("set eco_registers {\n")
            for name in created:
                cell, master = new_registers[name]
                clock = new.cells[cell][1].get("CLK", "")
                leaf = " ".join(tcl_word(bare(part)) for part in new_cones.leaf(clock))
                out.write(f"    {{{tcl_word(bare(name))} {tcl_word(bare(cell))} {master} {{{leaf}}}}}\n")
            out.write("}\n")


if __name__ == "__main__":
    main()
