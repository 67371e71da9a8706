#!/usr/bin/env python3
"""Existing nets that the metal-only ECO of the TDD switch reads, found and proved.

The spare logic of eco/tdd_lead.patch needs, for each output i, the compare
of distance_after with LEAD_i, and once for all outputs the switch's armed
state gated by the core reset, the armed register and bit 0 of the symbol and
of next_symbol. Each is looked for among the nets of the routed netlist:
candidates must match a reference on 4,096 random leaf patterns, and the one
kept is then proved equal to the reference by an AIG sweep.
"""

import argparse
import os
import re
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_cones import MASK, Aig, Cones, Netlist, cone_cells, prove_equal, read_directions, register_name  # noqa: E402

OUTPUTS = 8
WIDTH = 12


def register_cell(cones, name):
    cell = cones.register_cells.get("\\" + name) or cones.register_cells.get(name)
    if cell is None:
        sys.exit(f"metal_taps: no register {name} in the netlist")
    return cell


def q_net(netlist, cones, name):
    return netlist.cells[register_cell(cones, name)][1]["Q"]


def leaf_key(cones, name):
    return ("register", register_name(register_cell(cones, name)), "Q")


class Reference:
    """A function of register outputs and ports, as random values and as an AIG literal."""

    def __init__(self, netlist, cones, aig):
        self.netlist = netlist
        self.cones = cones
        self.aig = aig

    def register(self, name):
        net = q_net(self.netlist, self.cones, name)
        return self.cones.value(net), self.aig.leaf(leaf_key(self.cones, name))

    def port(self, name):
        if name not in self.netlist.inputs:
            sys.exit(f"metal_taps: no input port {name}")
        return self.cones.value(name), self.aig.leaf(("port", name))

    def inv(self, a):
        return (~a[0] & MASK, a[1] ^ 1)

    def conj(self, a, b):
        return (a[0] & b[0], self.aig.conj(a[1], b[1]))

    def disj(self, a, b):
        return (a[0] | b[0], self.aig.disj(a[1], b[1]))

    def xor(self, a, b):
        return (a[0] ^ b[0], self.aig.xor(a[1], b[1]))

    def mux(self, select, one, zero):
        return ((select[0] & one[0]) | (~select[0] & zero[0] & MASK), self.aig.mux(select[1], one[1], zero[1]))

    def greater(self, a_bits, b_bits):
        """a > b, unsigned, least significant bit first."""
        result = self.conj(a_bits[0], self.inv(b_bits[0]))
        for a, b in zip(a_bits[1:], b_bits[1:]):
            bit_greater = self.conj(a, self.inv(b))
            bit_equal = self.inv(self.xor(a, b))
            result = self.disj(bit_greater, self.conj(bit_equal, result))
        return result


def find(netlist, cones, nets, value):
    """Nets among the given ones whose random value is the reference or its complement."""
    found = []
    for net in sorted(nets):
        net_value = cones.value(net)
        if net_value == value:
            found.append((net, "true"))
        elif net_value == (~value & MASK):
            found.append((net, "complement"))
    return found


def cell_outputs(netlist, cones, cells):
    nets = set()
    for cell in cells:
        master, pins = netlist.cells[cell]
        for pin, net in pins.items():
            if cones.directions[master][pin.split("[")[0]] == "output":
                nets.add(net)
    return nets


def normalized(path, folder):
    """A copy of a netlist with one pin a line, as the cone reader takes it."""
    with open(path) as netlist:
        text = netlist.read()
    body = re.sub(r"//[^\n]*", "", text)
    lines = []
    for statement in body.split(";"):
        statement = statement.strip()
        instance = re.fullmatch(r"(sky130\w+)\s+(\\\S+|\S+)\s*\((.*)\)", statement, re.S)
        if instance:
            master, name, pins = instance.groups()
            found = re.findall(r"\.(\w+)\s*\(([^()]*)\)", pins)
            if not found:
                continue
            lines.append(f"  {master} {name} (")
            lines.extend(f"    .{pin}({' '.join(net.split())})," for pin, net in found)
            lines.append("  );")
        elif re.match(r"(input|output)\s", statement):
            lines.append(" ".join(statement.split()) + ";")
    copy = os.path.join(folder, "netlist.v")
    with open(copy, "w") as out:
        out.write("\n".join(lines) + "\n")
    return copy


def tcl_list(items):
    return "{" + " ".join("{" + str(item) + "}" for item in items) + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("netlist", help="routed netlist of the layout")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tcl", required=True, help="taps for the ECO stage")
    parser.add_argument("--report", required=True)
    parser.add_argument("--prover", default="yosys-abc")
    args = parser.parse_args()

    directions = read_directions(args.liberty)
    folder = tempfile.mkdtemp(prefix="metal_taps_")
    netlist = Netlist(normalized(args.netlist, folder), directions)
    cones = Cones(netlist, directions)
    aig = Aig(directions)
    ref = Reference(netlist, cones, aig)
    lines = []
    taps = []
    miters = []

    distance = [ref.register(f"u_tdd.distance_after[{bit}]") for bit in range(WIDTH)]
    armed = ref.register("u_tdd.armed")
    test_mode = ref.port("test_mode")
    reset_port = ref.port("core_rst_n")
    reset_stage = ref.register("u_core_rst_sync.stage2")
    core_rst = ref.inv(ref.mux(test_mode, reset_port, reset_stage))
    not_armed = ref.inv(ref.conj(armed, ref.inv(core_rst)))

    # The disarm term, in the shared part of every output's old event logic
    fired_data = []
    for index in range(OUTPUTS):
        cell = register_cell(cones, f"u_tdd.fired[{index}]")
        fired_data.append((cell, netlist.cells[cell][1]["D"]))
    shared = None
    for cell, data in fired_data:
        nets = cell_outputs(netlist, cones, cone_cells(netlist, cones, [data]))
        matches = {net for net, polarity in find(netlist, cones, nets, not_armed[0]) if polarity == "true"}
        shared = matches if shared is None else shared & matches
    if not shared:
        sys.exit("metal_taps: no net of the old event logic is ~(armed & ~core_rst) for every output")
    disarm = max(shared, key=lambda net: (len(netlist.loads[net]), net))
    taps.append(("disarm", "", disarm, "true"))
    miters.append(("disarm", disarm, not_armed[1]))

    # registers read as they are
    for name, register in (("armed", "u_tdd.armed"), ("symbol0", "u_tracker.symbol[0]"),
                           ("next_symbol0", "u_tdd.next_symbol[0]")):
        net = q_net(netlist, cones, register)
        taps.append((name, "", net, "true"))
        lines.append(f"tap {name}: {net}, Q of {register_cell(cones, register)}")

    # The freed distance_before bits can hold the pending bits, each read
    # through the inverter that its Q net drives.
    held_bits = 0
    for bit in range(WIDTH):
        name = f"u_tdd.distance_before[{bit}]"
        held = ref.register(name)
        q = q_net(netlist, cones, name)
        loads = {cell for cell, _ in netlist.loads[q]}
        nets = cell_outputs(netlist, cones, loads)
        found = [net for net, polarity in find(netlist, cones, nets, held[0]) if polarity == "complement"]
        if not found:
            lines.append(f"tap held_n {bit}: none, {name} drives no inverter")
            continue
        net = min(found, key=lambda item: (len(netlist.loads[item]), item))
        taps.append(("held_n", bit, net, "complement"))
        miters.append((f"held_n {bit}", net, held[1] ^ 1))
        lines.append(f"tap held_n {bit}: {net}, complement of {name}")
        held_bits += 1
    if held_bits < OUTPUTS:
        sys.exit(f"metal_taps: {held_bits} freed registers drive an inverter, {OUTPUTS} are needed")

    # each output's compare, in the polarity that its old logic has
    for index, (cell, data) in enumerate(fired_data):
        lead = [ref.register(f"u_regs.leads[{WIDTH * index + bit}]") for bit in range(WIDTH)]
        later = ref.greater(distance, lead)
        nets = cell_outputs(netlist, cones, cone_cells(netlist, cones, [data]))
        found = find(netlist, cones, nets, later[0])
        if not found:
            sys.exit(f"metal_taps: output {index}: no net of the old event logic is the lead compare")
        # prefer the net that drives the old event gate itself, then fewest loads
        gate_inputs = set(netlist.cells[netlist.driver[data][0]][1].values())
        net, polarity = min(found, key=lambda item: (item[0] not in gate_inputs, len(netlist.loads[item[0]]), item[0]))
        kind = "later" if polarity == "true" else "reached"
        taps.append((kind, index, net, polarity))
        miters.append((f"{kind} {index}", net, later[1] if polarity == "true" else later[1] ^ 1))
        lines.append(f"tap {kind} {index}: {net} ({len(found)} candidates: "
                     + ", ".join(f"{n} {p}" for n, p in found) + f"), event register {cell}")

    outputs = [aig.xor(aig.literal(cones, net), reference) for _, net, reference in miters]
    unproved = prove_equal(aig, outputs, args.prover)
    for position, (name, net, _) in enumerate(miters):
        verdict = "not proved" if position in unproved else "proved"
        lines.append(f"proof {name}: {net} {verdict}")
    lines.insert(0, f"metal_taps: {len(miters)} taps proved, {len(unproved)} not proved")
    lines.insert(1, f"tap disarm: {disarm}, {len(netlist.loads[disarm])} loads, candidates {sorted(shared)}")

    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    with open(args.tcl, "w") as out:
        out.write("# Generated by scripts/metal_taps.py from the routed netlist; do not edit\n")
        out.write("set metal_taps {}\n")
        for kind, index, net, polarity in taps:
            out.write(f"lappend metal_taps {tcl_list([kind, index, net, polarity])}\n")
        out.write("set metal_fired {}\n")
        for index, (cell, data) in enumerate(fired_data):
            out.write(f"lappend metal_fired {tcl_list([index, cell[1:] if cell.startswith(chr(92)) else cell, data])}\n")
    print("\n".join(lines))
    if unproved:
        sys.exit(1)


if __name__ == "__main__":
    main()
