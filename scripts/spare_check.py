#!/usr/bin/env python3
"""Check the spare cell groups of a routed DEF against the layout's spare list."""

import argparse
import math
import re
import sys
import time
from collections import Counter, defaultdict

LIBRARY = "sky130_fd_sc_hd__"
TIE = LIBRARY + "conb_1"
UNITS = ["u_regs", "u_tracker", "u_tdd", "u_status", "u_commands"]

# Signal pins by cell kind, as inputs and outputs. They do not change with the
# drive strength. A spare of a kind missing here stops the check, so add the
# kind from the library's LEF before it goes into the mix.
PINS = {
    "inv": (("A",), ("Y",)),
    "clkinv": (("A",), ("Y",)),
    "buf": (("A",), ("X",)),
    "clkbuf": (("A",), ("X",)),
    "nand2": (("A", "B"), ("Y",)),
    "nand3": (("A", "B", "C"), ("Y",)),
    "nor2": (("A", "B"), ("Y",)),
    "nor3": (("A", "B", "C"), ("Y",)),
    "and2": (("A", "B"), ("X",)),
    "or2": (("A", "B"), ("X",)),
    "xor2": (("A", "B"), ("X",)),
    "xnor2": (("A", "B"), ("Y",)),
    "mux2": (("A0", "A1", "S"), ("X",)),
    "mux2i": (("A0", "A1", "S"), ("Y",)),
    "a21o": (("A1", "A2", "B1"), ("X",)),
    "a21oi": (("A1", "A2", "B1"), ("Y",)),
    "o21a": (("A1", "A2", "B1"), ("X",)),
    "o21ai": (("A1", "A2", "B1"), ("Y",)),
    "a22o": (("A1", "A2", "B1", "B2"), ("X",)),
    "a22oi": (("A1", "A2", "B1", "B2"), ("Y",)),
    "o22ai": (("A1", "A2", "B1", "B2"), ("Y",)),
    "dfxtp": (("CLK", "D"), ("Q",)),
    "dfrtp": (("CLK", "D", "RESET_B"), ("Q",)),
    "sdfxtp": (("CLK", "D", "SCD", "SCE"), ("Q",)),
    "sdfrtp": (("CLK", "D", "SCD", "SCE", "RESET_B"), ("Q",)),
    "conb": ((), ("HI", "LO")),
}

REASONS = ["list", "missing", "wrong master", "not listed", "unplaced", "incomplete group", "unknown pin",
           "connected to logic", "untied input", "output drives", "tie net", "reach", "unit reach", "unit cells",
           "used list", "used goal"]
SHOWN = 12

SPARE_NAME = re.compile(r"spare_g(\d+)_(\S+)$")
SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT",
            "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS",
            "SCANCHAINS", "GROUPS", "BEGINEXT"}


class Unreadable(Exception):
    pass


def kind_of(master):
    return re.sub(r"_\d+$", "", master.split("__")[-1])


def full_master(name):
    return name if name.startswith("sky130_") else LIBRARY + name


def category(master):
    cell = master.split("__")[-1]
    if master.startswith("sky130_sram_"):
        return "macro"
    if "tapvpwrvgnd" in cell:
        return "tap"
    if cell.startswith(("fill", "decap")):
        return "fill"
    # Tie cells and antenna diodes carry no function that an ECO could
    # change; their distances are reported, not judged.
    if cell.startswith(("conb", "diode")):
        return "constant"
    return "cell"


def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"] and len(words) > 1:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro is not None:
                    if len(words) < 4 or words[2] != "BY":
                        raise Unreadable(f"{path}: unreadable SIZE line: {line.strip()}")
                    sizes[macro] = (float(words[1]), float(words[3]))
    if not sizes:
        raise Unreadable(f"no macro size in {' '.join(paths)}")
    return sizes


# Gaps narrower than the limit between facing macro edges, in DEF units.
# Orientations of the kit's SRAMs keep width and height.
def macro_gaps(design, sizes, limit):
    scale = float(design.dbu)
    boxes = []
    for name, master, x, y in design.macros:
        if master not in sizes:
            raise Unreadable(f"no size for macro {master} ({name})")
        width, height = sizes[master]
        boxes.append((x, y, x + width * scale, y + height * scale))
    gaps = []
    for a in boxes:
        for b in boxes:
            if 0 <= b[0] - a[2] < limit * scale and min(a[3], b[3]) > max(a[1], b[1]):
                gaps.append((a[2], max(a[1], b[1]), b[0], min(a[3], b[3])))
            if 0 <= b[1] - a[3] < limit * scale and min(a[2], b[2]) > max(a[0], b[0]):
                gaps.append((max(a[0], b[0]), a[3], min(a[2], b[2]), b[1]))
    return gaps


def read_mix(words):
    mix = {}
    for word in " ".join(words).split():
        match = re.fullmatch(r"([a-z0-9_]+):(\d+)", word)
        if not match or int(match.group(2)) < 1:
            raise Unreadable(f"mix entry '{word}' is not cell:count")
        master = full_master(match.group(1))
        if kind_of(master) not in PINS:
            raise Unreadable(f"mix cell {master}: no pin list for kind {kind_of(master)}")
        if master in mix or any(kind_of(other) == kind_of(master) for other in mix):
            raise Unreadable(f"mix cell {master}: a second cell of kind {kind_of(master)}")
        mix[master] = int(match.group(2))
    if not mix:
        raise Unreadable("empty mix")
    return mix


class Faults:
    def __init__(self):
        self.found = defaultdict(list)

    def add(self, reason, detail):
        self.found[reason].append(detail)

    def report(self):
        for reason in REASONS:
            details = self.found.get(reason, [])
            for detail in details[:SHOWN]:
                print(f"  {reason}: {detail}")
            if len(details) > SHOWN:
                print(f"  {reason}: ... and {len(details) - SHOWN} more")

    def summary(self):
        return ", ".join(f"{reason} ({len(self.found[reason])})" for reason in REASONS if self.found.get(reason))


def read_list(path, mix, faults):
    """Listed spares as instance: (master, group number), with the list's own faults."""
    listed = {}
    by_group = defaultdict(Counter)
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split()
            if len(fields) != 3:
                raise Unreadable(f"{path}:{number}: not 'instance cell group': {text}")
            name, master, group_text = fields[0], full_master(fields[1]), fields[2]
            match = SPARE_NAME.match(name)
            group_match = re.fullmatch(r"(?:spare_)?g?(\d+)", group_text)
            if not match or not group_match:
                raise Unreadable(f"{path}:{number}: not a spare name and group: {text}")
            group = int(match.group(1))
            if int(group_match.group(1)) != group:
                faults.add("list", f"line {number}: {name} listed in group {group_text}")
            if name in listed:
                faults.add("list", f"line {number}: {name} listed twice")
                continue
            role = match.group(2)
            if role == "tie":
                if master != TIE:
                    faults.add("list", f"line {number}: tie cell {name} listed as {master}")
            elif master not in mix:
                faults.add("list", f"line {number}: {name} is a {master}, which the mix does not hold")
            else:
                index = re.fullmatch(re.escape(kind_of(master)) + r"_?(\d+)", role)
                if not index or int(index.group(1)) >= mix[master]:
                    faults.add("list", f"line {number}: {name} does not name a {kind_of(master)} of the mix")
            listed[name] = (master, group)
            by_group[group][master] += 1
    expected = Counter(mix)
    expected[TIE] = 1
    for group, cells in sorted(by_group.items()):
        if cells != expected:
            faults.add("list", f"group {group}: {sum(cells.values())} cells listed, the mix gives "
                               f"{sum(expected.values())} with its tie cell")
    return listed


def parse_component(tokens):
    if len(tokens) < 4 or tokens[0] != "-" or tokens[3] not in ("+", ";"):
        raise Unreadable(" ".join(tokens))
    for keyword in ("PLACED", "FIXED", "COVER"):
        if keyword in tokens:
            at = tokens.index(keyword)
            if tokens[at - 1] != "+" or tokens[at + 1] != "(" or tokens[at + 4] != ")":
                raise Unreadable(" ".join(tokens))
            return tokens[1], tokens[2], (int(tokens[at + 2]), int(tokens[at + 3]))
    if "UNPLACED" in tokens:
        return tokens[1], tokens[2], None
    raise Unreadable(" ".join(tokens))


def parse_connections(tokens):
    """Net name and (component, pin) pairs of a net statement's head."""
    if len(tokens) < 2 or tokens[0] != "-":
        raise Unreadable(" ".join(tokens))
    pins = []
    at = 2
    while at < len(tokens):
        if tokens[at] != "(":
            raise Unreadable(" ".join(tokens))
        end = tokens.index(")", at)
        if end - at not in (3, 5) or (end - at == 5 and tokens[at + 3:end] != ["+", "SYNTHESIZED"]):
            raise Unreadable(" ".join(tokens))
        pins.append((tokens[at + 1], tokens[at + 2]))
        at = end + 1
    return tokens[1], pins


class Design:
    def __init__(self):
        self.dbu = None
        self.divider = "/"
        self.masters = {}
        self.cells = []
        self.constants = []
        self.macros = []
        self.gap_cells = []
        self.spare_places = {}
        self.unplaced = []
        self.counts = Counter()
        self.declared = {}
        self.nets_read = 0
        self.spare_nets = {}


def read_def(path):
    """COMPONENTS and NETS of a DEF. Only nets that touch a spare or carry a
    spare's name keep their pins."""
    design = Design()
    classes = {}
    section = None
    head = []
    routing = False
    finished = False
    with open(path, encoding="latin-1") as stream:
        for number, line in enumerate(stream, 1):
            try:
                if section == "NETS":
                    if routing:
                        if line.rstrip().endswith(";"):
                            routing = False
                        continue
                    if line.startswith("END NETS"):
                        if head:
                            raise Unreadable("statement open at END NETS")
                        section = None
                        continue
                    tokens = line.split()
                    depth = 0
                    for at, token in enumerate(tokens):
                        if token == "(":
                            depth += 1
                        elif token == ")":
                            depth -= 1
                        elif depth == 0 and token in ("+", ";"):
                            head += tokens[:at]
                            routing = not line.rstrip().endswith(";")
                            break
                    else:
                        head += tokens
                        continue
                    name, pins = parse_connections(head)
                    head = []
                    design.nets_read += 1
                    keep = name.startswith("spare_")
                    for component, _ in pins:
                        if component == "PIN":
                            continue
                        if component not in design.masters:
                            raise Unreadable(f"net {name} reaches unknown component {component}")
                        if component.startswith("spare_g"):
                            keep = True
                    if keep:
                        design.spare_nets[name] = pins
                    continue

                if section == "COMPONENTS":
                    if line.startswith("END COMPONENTS"):
                        if head:
                            raise Unreadable("statement open at END COMPONENTS")
                        section = None
                        continue
                    head += line.split()
                    if not head or head[-1] != ";":
                        continue
                    name, master, place = parse_component(head)
                    head = []
                    if name in design.masters:
                        raise Unreadable(f"component {name} placed twice")
                    design.masters[name] = master
                    kind = classes.get(master)
                    if kind is None:
                        kind = classes[master] = category(master)
                    if name.startswith("spare_g") and SPARE_NAME.match(name):
                        kind = "spare"
                    design.counts[kind] += 1
                    if kind in ("cell", "spare", "constant") and place is None:
                        design.unplaced.append(name)
                    elif kind == "cell":
                        design.cells.append((name, place[0], place[1]))
                    elif kind == "constant":
                        design.constants.append((name, place[0], place[1]))
                    elif kind == "spare":
                        design.spare_places[name] = place
                    elif kind == "macro":
                        if place is None:
                            raise Unreadable(f"macro {name} is not placed")
                        design.macros.append((name, master, place[0], place[1]))
                    continue

                if section is not None:
                    if line.startswith("END"):
                        words = line.split()
                        if words[:2] == ["END", section]:
                            section = None
                    continue

                words = line.split()
                if not words:
                    continue
                keyword = words[0]
                if keyword in SECTIONS:
                    section = keyword
                    if keyword in ("COMPONENTS", "NETS"):
                        if keyword == "NETS" and "COMPONENTS" not in design.declared:
                            raise Unreadable("NETS ahead of COMPONENTS")
                        if len(words) != 3 or words[2] != ";":
                            raise Unreadable(line.strip())
                        design.declared[keyword] = int(words[1])
                elif keyword == "UNITS":
                    if words[1:3] != ["DISTANCE", "MICRONS"]:
                        raise Unreadable(line.strip())
                    design.dbu = int(words[3])
                elif keyword == "DIVIDERCHAR":
                    design.divider = words[1].strip('"')
                elif words[:2] == ["END", "DESIGN"]:
                    finished = True
            except (Unreadable, ValueError, IndexError) as error:
                raise Unreadable(f"{path}:{number}: {error}") from None

    if section is not None:
        raise Unreadable(f"{path}: ends inside {section}")
    for missing in ("COMPONENTS", "NETS"):
        if missing not in design.declared:
            raise Unreadable(f"{path}: no {missing} section")
    if design.dbu is None:
        raise Unreadable(f"{path}: no UNITS DISTANCE MICRONS")
    if not finished:
        raise Unreadable(f"{path}: no END DESIGN, the file is cut short")
    if len(design.masters) != design.declared["COMPONENTS"]:
        raise Unreadable(f"{path}: {len(design.masters)} components read, {design.declared['COMPONENTS']} declared")
    if design.nets_read != design.declared["NETS"]:
        raise Unreadable(f"{path}: {design.nets_read} nets read, {design.declared['NETS']} declared")
    return design


def euclidean(dx, dy):
    return math.hypot(dx, dy)


def manhattan(dx, dy):
    return abs(dx) + abs(dy)


def reach(cells, groups, norm, tile):
    """Largest distance over cells to their best group, where a group's
    distance is that of its farthest member. Returns (distance, cell, group).

    A group's farthest member lies at least as far from a cell as the
    members' mean, and at most the group's radius farther. These bounds pick
    the groups worth trying for a tile of cells and then for each cell."""
    shapes = []
    for label, members in groups:
        cx = sum(x for x, _ in members) / len(members)
        cy = sum(y for _, y in members) / len(members)
        radius = max(norm(x - cx, y - cy) for x, y in members)
        shapes.append((label, members, cx, cy, radius))

    tiles = defaultdict(list)
    for cell in cells:
        tiles[(cell[1] // tile, cell[2] // tile)].append(cell)

    worst = (-1.0, None, None)
    for tile_cells in tiles.values():
        x0 = min(cell[1] for cell in tile_cells)
        x1 = max(cell[1] for cell in tile_cells)
        y0 = min(cell[2] for cell in tile_cells)
        y1 = max(cell[2] for cell in tile_cells)
        bounds = []
        for label, members, cx, cy, radius in shapes:
            nearest = norm(max(x0 - cx, 0.0, cx - x1), max(y0 - cy, 0.0, cy - y1))
            farthest = norm(max(cx - x0, x1 - cx), max(cy - y0, y1 - cy)) + radius
            bounds.append((nearest, farthest, label, members, cx, cy))
        cap = min(bound[1] for bound in bounds)
        candidates = sorted((bound for bound in bounds if bound[0] <= cap), key=lambda bound: bound[0])
        for name, x, y in tile_cells:
            best, best_label = math.inf, None
            for nearest, _, label, members, cx, cy in candidates:
                if nearest >= best:
                    break
                if norm(x - cx, y - cy) >= best:
                    continue
                far = max(norm(x - mx, y - my) for mx, my in members)
                if far < best:
                    best, best_label = far, label
            if best > worst[0]:
                worst = (best, name, best_label)
    return worst


def main():
    parser = argparse.ArgumentParser(description="Check spare cell groups in a routed DEF.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("spare_list", metavar="SPARES_TXT")
    parser.add_argument("--mix", nargs="+", required=True, help="cell:count a group, e.g. nand2_2:2 inv_2:2")
    parser.add_argument("--reach", type=float, required=True, help="um, every standard cell")
    parser.add_argument("--unit-reach", type=float, required=True, help="um, cells of --units")
    parser.add_argument("--units", nargs="+", default=UNITS)
    parser.add_argument("--macro-lef", nargs="+", required=True, help="LEF files that give the macros' sizes")
    parser.add_argument("--used", help="spares that an ECO put to use, as 'instance cell group' lines")
    parser.add_argument("--used-goal", nargs="+", default=[], help="cell:count of the spares in use, e.g. buf_4:3")
    parser.add_argument("--gap", type=float, default=30.0,
                        help="um: facing macro edges closer than this make a gap whose cells are reported, not judged")
    args = parser.parse_args()

    start = time.monotonic()
    faults = Faults()
    try:
        mix = read_mix(args.mix)
        listed = read_list(args.spare_list, mix, faults)
        used = {}
        if args.used:
            with open(args.used) as listing:
                for number, line in enumerate(listing, 1):
                    fields = line.split()
                    if not fields:
                        continue
                    if len(fields) != 3:
                        raise Unreadable(f"{args.used}:{number}: not 'instance cell group': {line.strip()}")
                    used[fields[0]] = full_master(fields[1])
        design = read_def(args.def_file)
        sizes = read_macro_sizes(args.macro_lef)
        gaps = macro_gaps(design, sizes, args.gap)
    except (Unreadable, OSError) as error:
        print(f"spare-check: FAIL unreadable input: {error}")
        return 1
    kept = []
    for cell in design.cells:
        if any(x0 <= cell[1] <= x1 and y0 <= cell[2] <= y1 for x0, y0, x1, y1 in gaps):
            design.gap_cells.append(cell)
        else:
            kept.append(cell)
    design.cells = kept
    read_time = time.monotonic() - start
    scale = float(design.dbu)

    print(f"spare-check: {args.def_file} against {args.spare_list}")
    print(f"mix: {' '.join(f'{kind_of(master)}:{count}' for master, count in mix.items())} and one tie cell a group")
    print(f"read: COMPONENTS ({design.declared['COMPONENTS']}) and NETS ({design.declared['NETS']}) in "
          f"{read_time:.1f} s. SPECIALNETS and the routes are not read, and no LEF is read.")
    counts = design.counts
    print(f"components: standard cells {counts['cell']}, spare and tie cells {counts['spare']}, taps {counts['tap']}, "
          f"fill and decap {counts['fill']}, macros {counts['macro']}, tie cells and diodes {counts['constant']}")

    # spares by cell
    spares = {name: design.masters[name] for name in design.masters if name.startswith("spare_g")
              and SPARE_NAME.match(name)}
    found = Counter(spares.values())
    listed_count = Counter(master for master, _ in listed.values())
    print("spares by cell:")
    print(f"  {'cell':32} {'found':>6} {'listed':>6}")
    for master in sorted(set(found) | set(listed_count) | set(mix) | {TIE},
                         key=lambda name: (name == TIE, name not in mix, name)):
        print(f"  {master:32} {found[master]:6d} {listed_count[master]:6d}")

    for name, (master, _) in listed.items():
        if name not in spares:
            faults.add("missing", f"{name} ({master})")
        elif spares[name] != master:
            faults.add("wrong master", f"{name} is a {spares[name]}, listed as {master}")
    for name in spares:
        if name not in listed:
            faults.add("not listed", f"{name} ({spares[name]})")

    # groups
    members = defaultdict(set)
    labels = {}
    for name in set(spares) | set(listed):
        match = SPARE_NAME.match(name)
        members[int(match.group(1))].add(name)
        labels[int(match.group(1))] = f"spare_g{match.group(1)}"
    expected = Counter(mix)
    expected[TIE] = 1
    complete = []
    for group in sorted(members):
        have = Counter(spares[name] for name in members[group] if name in spares)
        gone = [name for name in members[group] if name in listed and name not in spares]
        if have == expected and not gone:
            complete.append(group)
        else:
            short = expected - have
            extra = have - expected
            text = ", ".join([f"{count} {kind_of(master)} short" for master, count in sorted(short.items())]
                             + [f"{count} {kind_of(master)} over" for master, count in sorted(extra.items())])
            faults.add("incomplete group", f"{labels[group]}: {sum(have.values())} of {sum(expected.values())} cells"
                                           + (f", {text}" if text else ", listed cells missing"))
    for name, master in sorted(used.items()):
        if name not in listed:
            faults.add("used list", f"{name} is not a listed spare")
        elif listed[name][0] != master:
            faults.add("used list", f"{name} is a {listed[name][0]}, listed in use as {master}")
    in_use = sorted({listed[name][1] for name in used if name in listed})
    complete = [group for group in complete if group not in in_use]
    if args.used:
        counts = Counter(master.split("__")[-1] for master in used.values())
        goal = Counter()
        for entry in args.used_goal:
            cell, _, count = entry.partition(":")
            goal[cell] = int(count)
        text = " ".join(f"{cell}:{count}" for cell, count in sorted(counts.items()))
        print(f"in use: {len(used)} spares ({text}) in {len(in_use)} groups, "
              + ", ".join(labels[group] for group in in_use) + f"; goal {' '.join(args.used_goal) or 'none'}")
        if counts != goal:
            faults.add("used goal", f"in use {text or 'none'}, goal {' '.join(args.used_goal) or 'none'}")
    print(f"groups: {len(members)}, {len(complete)} complete and free")

    for name in design.unplaced:
        faults.add("unplaced", name)

    # tie-offs
    pin_net = {}
    for net, pins in design.spare_nets.items():
        for pin in pins:
            if pin[0] in spares:
                if pin in pin_net:
                    print(f"spare-check: FAIL unreadable input: {pin[0]} {pin[1]} on nets {pin_net[pin]} and {net}")
                    return 1
                pin_net[pin] = net
    for net, pins in design.spare_nets.items():
        logic = [pin for pin in pins if pin[0] not in spares]
        ours = [pin for pin in pins if pin[0] in spares and pin[0] not in used]
        if logic and ours:
            faults.add("connected to logic", f"net {net}: {' '.join(ours[0])} with {len(logic)} other pins, "
                                             f"such as {' '.join(logic[0])}")

    inputs_total = tied = 0
    tie_nets_clean = 0
    for group in sorted(members):
        prefix = labels[group] + "_"
        tie = prefix + "tie"
        tie_net = None
        if spares.get(tie) == TIE:
            tie_net = pin_net.get((tie, "LO"))
            clean = True
            if tie_net is None:
                faults.add("tie net", f"{tie} LO is open")
                clean = False
            else:
                if tie_net != prefix + "lo":
                    faults.add("tie net", f"{tie} LO is on net {tie_net}, named {prefix}lo by the flow")
                    clean = False
                for component, pin in design.spare_nets[tie_net]:
                    if (component, pin) == (tie, "LO"):
                        continue
                    if component in members[group] and component in spares \
                            and pin in PINS.get(kind_of(spares[component]), ((), ()))[0]:
                        continue
                    faults.add("tie net", f"net {tie_net} holds {component} {pin}")
                    clean = False
            high = pin_net.get((tie, "HI"))
            if high is not None and len(design.spare_nets[high]) > 1:
                faults.add("tie net", f"{tie} HI drives net {high}")
                clean = False
            tie_nets_clean += clean

        for name in sorted(members[group]):
            if name not in spares or name == tie or name in used:
                continue
            kind = kind_of(spares[name])
            if kind not in PINS:
                continue
            ins, outs = PINS[kind]
            for pin in ins:
                inputs_total += 1
                net = pin_net.get((name, pin))
                if net is not None and net == tie_net:
                    tied += 1
                else:
                    faults.add("untied input", f"{name} {pin} " + ("is open" if net is None else f"is on net {net}"))
            for pin in outs:
                net = pin_net.get((name, pin))
                others = [other for other in design.spare_nets.get(net, []) if other != (name, pin)]
                if others:
                    faults.add("output drives", f"{name} {pin} drives {len(others)} pins on net {net}, "
                                                f"such as {' '.join(others[0])}")
    for (component, pin), net in pin_net.items():
        ins, outs = PINS.get(kind_of(spares[component]), ((), ()))
        if pin not in ins and pin not in outs:
            faults.add("unknown pin", f"{component} {pin} on net {net}, not a signal pin of {spares[component]}")
    ties = sum(1 for name in spares if name.endswith("_tie"))
    print(f"tie-offs: {tied} of {inputs_total} spare inputs on their group's LO net, "
          f"{tie_nets_clean} of {ties} tie nets holding only their group's inputs")

    # reach
    print("distances: from each standard cell to the farthest spare of its best complete group, between "
          "component origins (lower-left corners), tie cells not counted")
    groups = []
    for group in complete:
        places = [design.spare_places.get(name) for name in sorted(members[group]) if not name.endswith("_tie")]
        if None not in places:
            groups.append((labels[group], places))
    cells = design.cells
    unit_cells = []
    unit_counts = Counter()
    for cell in cells:
        plain = cell[0].replace("\\", "")
        for unit in args.units:
            if plain.startswith(unit + ".") or plain.startswith(unit + design.divider):
                unit_cells.append(cell)
                unit_counts[unit] += 1
                break
    for unit in args.units:
        if not unit_counts[unit]:
            faults.add("unit cells", f"no cell named {unit}.*")
    print("unit cells: " + ", ".join(f"{unit} {unit_counts[unit]}" for unit in args.units))

    tile = int(100 * scale)
    result = {}
    for label, subset, limit in (("reach", cells, args.reach), ("unit reach", unit_cells, args.unit_reach)):
        if not groups or not subset:
            faults.add(label, "no complete group to measure" if not groups else "no cells to measure")
            print(f"{label}: not measured")
            continue
        distance, cell, group = reach(subset, groups, euclidean, tile)
        steps, step_cell, step_group = reach(subset, groups, manhattan, tile)
        distance /= scale
        steps /= scale
        result[label] = distance
        print(f"{label}: {distance:.1f} um (limit {limit:g} um) over {len(subset)} cells, at {cell} to {group}; "
              f"Manhattan {steps:.1f} um at {step_cell} to {step_group}")
        if distance > limit:
            faults.add(label, f"{distance:.1f} um from {cell} to {group}, over {limit:g} um")

    if groups and design.gap_cells:
        distance, cell, group = reach(design.gap_cells, groups, euclidean, tile)
        print(f"cells in the gaps between macros (not judged): {distance / scale:.1f} um over "
              f"{len(design.gap_cells)} cells, at {cell} to {group}")
    else:
        print(f"cells in the gaps between macros (not judged): {len(design.gap_cells)}")
    if groups and design.constants:
        distance, cell, group = reach(design.constants, groups, euclidean, tile)
        print(f"tie cells and diodes (not judged): {distance / scale:.1f} um over {len(design.constants)} cells, "
              f"at {cell} to {group}")

    if faults.found:
        faults.report()
        print(f"spare-check: FAIL {faults.summary()}")
        return 1
    print(f"spare-check: PASS {len(spares) - ties} spares and {ties} tie cells in {len(complete)} complete groups, "
          f"reach {result['reach']:.1f} of {args.reach:g} um, unit reach {result['unit reach']:.1f} of "
          f"{args.unit_reach:g} um, {time.monotonic() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
