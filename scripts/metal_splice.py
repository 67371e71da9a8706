#!/usr/bin/env python3
"""Splice the routed changed nets of a metal-only ECO into its patched DEF."""

import argparse
import os
import re
import sys

PIN = re.compile(rb"\(\s*(\S+)\s+(\S+)\s*\)")
COUNT = re.compile(rb"^(NETS )(\d+)( ;\s*)$")


class SpliceError(Exception):
    pass


def read_lines(path):
    with open(path, "rb") as channel:
        return channel.read().split(b"\n")


def nets_section(lines, path):
    start = None
    for index, line in enumerate(lines):
        if start is None and COUNT.match(line):
            start = index
        elif start is not None and line.strip() == b"END NETS":
            return start, index
    raise SpliceError(f"{path}: no NETS section")


def net_entries(lines, start, end, path):
    """Each net's name and its range of lines, in file order."""
    entries = {}
    index = start + 1
    while index < end:
        words = lines[index].split()
        if len(words) < 2 or words[0] != b"-":
            raise SpliceError(f"{path}:{index + 1}: expected a net entry")
        name = words[1]
        first = index
        while not lines[index].rstrip().endswith(b";"):
            index += 1
            if index >= end:
                raise SpliceError(f"{path}: net {name.decode()} has no end")
        index += 1
        if name in entries:
            raise SpliceError(f"{path}: net {name.decode()} appears twice")
        entries[name] = (first, index)
    declared = int(COUNT.match(lines[start]).group(2))
    if declared != len(entries):
        raise SpliceError(f"{path}: NETS says {declared}, the section holds {len(entries)}")
    return entries


def split_entry(lines):
    """Connectivity lines (without the closing semicolon) and routing lines."""
    for index, line in enumerate(lines):
        if line.lstrip().startswith(b"+ ROUTED"):
            return lines[:index], lines[index:]
    last = lines[-1].rstrip()
    return lines[:-1] + [last[:-1].rstrip()], []


def pins(connectivity):
    words = b" ".join(connectivity).split(None, 2)
    text = words[2] if len(words) > 2 else b""
    return sorted(PIN.findall(text.split(b" + ")[0]))


def tail_key(lines):
    """Lines after NETS, with each group's members in any order, because the
    layout tool writes them in the reverse of the order that it read."""
    key = []
    members = None
    for line in lines:
        if line.startswith(b"GROUPS "):
            members = []
        elif line.strip() == b"END GROUPS" and members is not None:
            entries = b" ".join(members).split(b";")
            key.append(sorted(sorted(entry.split()) for entry in entries if entry.strip()))
            members = None
        elif members is not None:
            members.append(line)
            continue
        key.append(line)
    return key


class Def:
    def __init__(self, path):
        self.path = path
        self.lines = read_lines(path)
        self.start, self.end = nets_section(self.lines, path)
        self.entries = net_entries(self.lines, self.start, self.end, path)

    def entry(self, name):
        first, last = self.entries[name]
        return self.lines[first:last]


def splice(patched, scratch, listed):
    # The scratch layout must be the patched one outside the changed nets,
    # with the held nets as connectivity alone.
    if scratch.lines[: scratch.start] != patched.lines[: patched.start]:
        raise SpliceError(f"{scratch.path}: differs from {patched.path} before NETS")
    if tail_key(scratch.lines[scratch.end :]) != tail_key(patched.lines[patched.end :]):
        raise SpliceError(f"{scratch.path}: differs from {patched.path} after NETS")
    for name in scratch.entries:
        if name not in patched.entries and name not in listed:
            raise SpliceError(f"{scratch.path}: net {name.decode()} is neither in {patched.path} nor listed")
    for name in patched.entries:
        if name in listed:
            continue
        if name not in scratch.entries:
            raise SpliceError(f"{scratch.path}: held net {name.decode()} is missing")
        held, routing = split_entry(scratch.entry(name))
        if routing:
            raise SpliceError(f"{scratch.path}: held net {name.decode()} was routed")
        if held != split_entry(patched.entry(name))[0]:
            raise SpliceError(f"{scratch.path}: connectivity of held net {name.decode()} differs")

    for name in listed:
        if name not in scratch.entries:
            raise SpliceError(f"{scratch.path}: changed net {name.decode()} is missing")
        connectivity, routing = split_entry(scratch.entry(name))
        count = len(pins(connectivity))
        if count >= 2 and not routing:
            raise SpliceError(f"{scratch.path}: changed net {name.decode()} with {count} pins is not routed")
        if name in patched.entries and pins(connectivity) != pins(split_entry(patched.entry(name))[0]):
            raise SpliceError(f"{scratch.path}: pins of changed net {name.decode()} differ from {patched.path}")

    out = patched.lines[: patched.start + 1]
    for name, (first, last) in patched.entries.items():
        out += scratch.entry(name) if name in listed else patched.lines[first:last]
    added = [name for name in listed if name not in patched.entries]
    for name in added:
        out += scratch.entry(name)
    out += patched.lines[patched.end :]
    count = len(patched.entries) + len(added)
    out[patched.start] = COUNT.sub(rb"\g<1>%d\g<3>" % count, patched.lines[patched.start])
    return out, added


def check(out_path, patched, scratch, listed):
    """Reads the spliced file back and compares it part by part."""
    spliced = Def(out_path)
    if spliced.lines[: spliced.start] != patched.lines[: patched.start]:
        raise SpliceError(f"{out_path}: differs from {patched.path} before NETS")
    if spliced.lines[spliced.end :] != patched.lines[patched.end :]:
        raise SpliceError(f"{out_path}: differs from {patched.path} after NETS")
    held = [name for name in spliced.entries if name not in listed]
    if held != [name for name in patched.entries if name not in listed]:
        raise SpliceError(f"{out_path}: held nets differ from {patched.path} in name or order")
    for name in held:
        if spliced.entry(name) != patched.entry(name):
            raise SpliceError(f"{out_path}: held net {name.decode()} differs from {patched.path}")
    for name in listed:
        if spliced.entry(name) != scratch.entry(name):
            raise SpliceError(f"{out_path}: changed net {name.decode()} differs from {scratch.path}")
    return len(held)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patched", help="patched DEF, changed nets without wires")
    parser.add_argument("scratch", help="DEF of the routing session")
    parser.add_argument("nets", help="changed nets, one a line")
    parser.add_argument("out", help="spliced DEF")
    args = parser.parse_args()

    try:
        with open(args.nets, "rb") as channel:
            listed = dict.fromkeys(line.strip() for line in channel if line.strip())
        if not listed:
            raise SpliceError(f"{args.nets}: no nets")
        patched = Def(args.patched)
        scratch = Def(args.scratch)
        out, added = splice(patched, scratch, listed)
        # The file gets its name only once it has been read back.
        partial = args.out + ".part"
        with open(partial, "wb") as channel:
            channel.write(b"\n".join(out))
        held = check(partial, patched, scratch, listed)
        os.replace(partial, args.out)
    except (SpliceError, OSError) as error:
        print(f"metal_splice: error: {error}", file=sys.stderr)
        return 1
    print(f"metal_splice: {len(listed)} changed nets spliced ({len(added)} new), {held} held nets as in {args.patched}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
