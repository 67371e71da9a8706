#!/usr/bin/env python3
"""Write copies of a DEF with spares, each with one spare fault, for spare_check.py."""

import math
import re
import sys
from collections import defaultdict
from pathlib import Path

OUTPUT_PINS = {"nand2": "Y", "nor2": "Y", "inv": "Y", "mux2": "X", "a21o": "X", "buf": "X", "sdfrtp": "Q"}
PLACE = re.compile(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)")


class Layout:
    def __init__(self, path):
        self.lines = Path(path).read_text(encoding="latin-1").splitlines(keepends=True)
        self.components = {}
        self.nets = {}
        section = None
        for number, line in enumerate(self.lines):
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                self.dbu = int(words[3])
            elif words[:1] == ["COMPONENTS"]:
                section, self.components_line = "COMPONENTS", number
            elif words[:1] == ["NETS"]:
                section = "NETS"
            elif words[:1] == ["END"]:
                section = None
            elif section == "COMPONENTS" and words[:1] == ["-"]:
                if words[-1] != ";":
                    sys.exit(f"{path}:{number + 1}: component on more than one line")
                self.components[words[1]] = number
            elif section == "NETS" and words[:1] == ["-"]:
                self.nets[words[1]] = number
        if not self.components or not self.nets:
            sys.exit(f"{path}: no COMPONENTS or NETS")
        self.net_ends = {}
        for name, start in self.nets.items():
            end = start
            while not self.lines[end].rstrip().endswith(";"):
                end += 1
            self.net_ends[name] = end

    def place(self, name):
        match = PLACE.search(self.lines[self.components[name]])
        return int(match.group(2)), int(match.group(3))

    def net_text(self, name):
        return "".join(self.lines[self.nets[name]:self.net_ends[name] + 1])

    def nets_of(self, instance):
        key = f"( {instance} "
        return [name for name in self.nets if key in self.net_text(name)]

    def drop_pin(self, net, instance, pin=r"\S+"):
        pattern = re.compile(r"\( " + re.escape(instance) + r" " + pin + r" \) ?")
        for number in range(self.nets[net], self.net_ends[net] + 1):
            self.lines[number] = pattern.sub("", self.lines[number])

    def add_pin(self, net, instance, pin):
        number = self.nets[net]
        self.lines[number] = self.lines[number].replace(f"- {net} ", f"- {net} ( {instance} {pin} ) ", 1)

    def remove_component(self, name):
        self.lines[self.components[name]] = ""
        count = int(self.lines[self.components_line].split()[1])
        self.lines[self.components_line] = f"COMPONENTS {count - 1} ;\n"

    def move(self, name, dx, dy):
        x, y = self.place(name)
        number = self.components[name]
        self.lines[number] = PLACE.sub(lambda match: f"+ {match.group(1)} ( {x + dx} {y + dy} )",
                                       self.lines[number], count=1)

    def write(self, path):
        Path(path).write_text("".join(self.lines), encoding="latin-1")


def read_groups(path):
    groups = defaultdict(list)
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if fields and not fields[0].startswith("#"):
            groups[fields[2]].append(fields[0])
    return groups


def kind_of(name):
    for kind in OUTPUT_PINS:
        if re.fullmatch(r"spare_g\d+_" + kind + r"_?\d+", name):
            return kind
    return None


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: spare_faults.py DEF SPARES_TXT FOLDER")
    source, listing, folder = sys.argv[1], sys.argv[2], Path(sys.argv[3])
    folder.mkdir(parents=True, exist_ok=True)
    groups = read_groups(listing)
    labels = sorted(groups)
    middle = labels[len(labels) // 2]
    spares = [name for name in groups[middle] if kind_of(name)]

    # one spare removed, with its pins
    layout = Layout(source)
    victim = spares[0]
    for net in layout.nets_of(victim):
        layout.drop_pin(net, victim)
    layout.remove_component(victim)
    layout.write(folder / "missing.def")
    print(f"missing.def: {victim} removed")

    # one spare output on a logic net
    layout = Layout(source)
    victim = spares[0]
    pin = OUTPUT_PINS[kind_of(victim)]
    for net in layout.nets_of(victim):
        layout.drop_pin(net, victim, pin)
    logic = next(name for name in layout.nets
                 if not name.startswith("spare_") and "( spare_g" not in layout.net_text(name)
                 and "( PIN " not in layout.net_text(name) and layout.net_text(name).count("( ") >= 2)
    layout.add_pin(logic, victim, pin)
    layout.write(folder / "output.def")
    print(f"output.def: {victim} {pin} on logic net {logic}")

    # The group farthest from its neighbours leaves the largest hole, so it
    # moves onto the group farthest from it, kept on the site and row pair
    # grid (0.46 um, 5.44 um).
    layout = Layout(source)
    site, rows = round(0.46 * layout.dbu), round(5.44 * layout.dbu)
    centres = {}
    for label in labels:
        places = [layout.place(name) for name in groups[label]]
        centres[label] = (sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))
    gap = {label: min(math.dist(centres[label], centres[other]) for other in labels if other != label)
           for label in labels}
    moved = max(labels, key=lambda label: gap[label])
    target = max(labels, key=lambda label: math.dist(centres[moved], centres[label]))
    dx = round((centres[target][0] - centres[moved][0]) / site) * site
    dy = round((centres[target][1] - centres[moved][1]) / rows) * rows + rows
    for name in groups[moved]:
        layout.move(name, dx, dy)
    layout.write(folder / "moved.def")
    print(f"moved.def: {moved} moved by ({dx / layout.dbu:.1f}, {dy / layout.dbu:.1f}) um next to {target}")

    # one input off the tie net
    layout = Layout(source)
    tie_net = f"{middle}_lo" if middle.startswith("spare_") else f"spare_g{middle.lstrip('g')}_lo"
    match = re.search(r"\( (spare_g\d+_(?!tie)\S+) (\S+) \)", layout.net_text(tie_net))
    layout.drop_pin(tie_net, match.group(1), re.escape(match.group(2)))
    layout.write(folder / "untied.def")
    print(f"untied.def: {match.group(1)} {match.group(2)} taken off {tie_net}")


if __name__ == "__main__":
    main()
