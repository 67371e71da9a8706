#!/usr/bin/env python3
"""Compare a metal-only ECO's DEF with the release it was made from."""

import argparse
import re
import sys
from collections import Counter

PIN = re.compile(rb"\(\s*(\S+)\s+(\S+)\s*\)")
# Vias through via4, by the technology LEF's names (M4M5_PR and its turns)
# and those that the DEF defines itself.
VIA4_PREFIX = b"M4M5_"


class CheckError(Exception):
    pass


def section(lines, name, path):
    start = None
    for index, line in enumerate(lines):
        if start is None and re.match(rb"%s \d+ ;" % name, line):
            start = index
        elif start is not None and line.strip() == b"END " + name:
            return start, index
    raise CheckError(f"{path}: no {name.decode()} section")


def entries(lines, start, end, path):
    """Each entry's name and lines, in file order."""
    found = {}
    index = start + 1
    while index < end:
        words = lines[index].split()
        if len(words) < 2 or words[0] != b"-":
            raise CheckError(f"{path}:{index + 1}: expected an entry")
        first = index
        while not lines[index].rstrip().endswith(b";"):
            index += 1
            if index >= end:
                raise CheckError(f"{path}: entry {words[1].decode()} has no end")
        index += 1
        found[words[1]] = lines[first:index]
    return found


def split_net(lines):
    """Pins and routing statements of a net entry."""
    connectivity = []
    statements = []
    for line in lines:
        text = line.strip()
        if text.startswith(b"+ ROUTED"):
            statements.append(text[len(b"+ ROUTED") :])
        elif text.startswith(b"NEW "):
            statements.append(text[len(b"NEW ") :])
        elif statements:
            statements[-1] += b" " + text
        else:
            connectivity.append(text)
    statements = [statement.rstrip(b"; ").strip() for statement in statements]
    words = b" ".join(connectivity).split(None, 2)
    text = words[2].split(b" + ")[0] if len(words) > 2 else b""
    return sorted(PIN.findall(text)), Counter(statements)


class Def:
    def __init__(self, path):
        self.path = path
        with open(path, "rb") as channel:
            self.lines = channel.read().split(b"\n")
        self.via4 = set()
        start, end = section(self.lines, b"VIAS", path)
        for name, lines in entries(self.lines, start, end, path).items():
            if re.search(rb"\+ LAYERS \S+ via4 ", b" ".join(lines)):
                self.via4.add(name)

    def part(self, name):
        start, end = section(self.lines, name, self.path)
        return {net: split_net(lines) for net, lines in entries(self.lines, start, end, self.path).items()}

    def components(self):
        start, end = section(self.lines, b"COMPONENTS", self.path)
        return self.lines[start:end]

    def pins(self):
        # The layout tool adds SPECIAL to the supply pins when it writes a
        # design that it read from DEF.
        start, end = section(self.lines, b"PINS", self.path)
        return [line.replace(b" + SPECIAL", b"") for line in self.lines[start:end]]


def upper(statements, via4):
    """Statements on met5 or through via4."""
    kept = Counter()
    for statement, count in statements.items():
        words = statement.split()
        if words and (words[0] == b"met5" or any(word in via4 or word.startswith(VIA4_PREFIX) for word in words)):
            kept[statement] = count
    return kept


def compare(release, eco, listed):
    faults = []
    if release.components() != eco.components():
        faults.append("COMPONENTS differ")
    if release.pins() != eco.pins():
        faults.append("PINS differ")

    via4 = release.via4 | eco.via4
    upper_statements = 0
    removed = []
    for part in (b"SPECIALNETS", b"NETS"):
        before = release.part(part)
        after = eco.part(part)
        owner = {pin: name for name, (pins, wires) in after.items() for pin in pins}
        for name in sorted(set(before) | set(after)):
            old_pins, old_wires = before.get(name, ([], Counter()))
            new_pins, new_wires = after.get(name, ([], Counter()))
            old_upper = upper(old_wires, via4)
            upper_statements += sum(old_upper.values())
            if old_upper != upper(new_wires, via4):
                faults.append(f"{part.decode()} {name.decode()}: met5 or via4 wiring changed")
            if name in listed:
                continue
            if name not in after:
                # An ECO may drop a net whose pins have all gone to changed
                # nets or to none.
                keepers = [owner[pin] for pin in old_pins if pin in owner and owner[pin] not in listed]
                if keepers:
                    faults.append(f"{part.decode()} {name.decode()}: dropped, but its pins are on held net {keepers[0].decode()}")
                removed.append(name.decode())
            elif name not in before:
                faults.append(f"{part.decode()} {name.decode()}: only in {eco.path}, and not listed")
            elif old_pins != new_pins:
                faults.append(f"{part.decode()} {name.decode()}: pins changed but the net is not listed")
            elif old_wires != new_wires:
                changed = sum((old_wires - new_wires).values()) + sum((new_wires - old_wires).values())
                faults.append(f"{part.decode()} {name.decode()}: {changed} wire statements differ")
    held = len([name for name in after if name not in listed])
    return faults, held, removed, upper_statements


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("release", help="the release's routed DEF")
    parser.add_argument("eco", help="the ECO's spliced DEF")
    parser.add_argument("nets", help="changed nets, one a line")
    args = parser.parse_args()

    try:
        with open(args.nets, "rb") as channel:
            listed = {line.strip() for line in channel if line.strip()}
        if not listed:
            raise CheckError(f"{args.nets}: no nets")
        faults, held, removed, upper_statements = compare(Def(args.release), Def(args.eco), listed)
    except (CheckError, OSError) as error:
        print(f"metal_wires_check: error: {error}", file=sys.stderr)
        return 1
    for name in removed:
        print(f"metal_wires_check: {name} dropped")
    for fault in faults[:50]:
        print(f"metal_wires_check: {fault}")
    if len(faults) > 50:
        print(f"metal_wires_check: and {len(faults) - 50} more")
    print(f"metal_wires_check: {held} held nets, {len(listed)} listed, {len(removed)} dropped, "
          f"{upper_statements} met5 and via4 statements in the release, {len(faults)} differences")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
