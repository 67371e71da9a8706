#!/usr/bin/env python3
"""Turn the stitcher's chain list into plusargs for the scan shift testbench."""

import re
import sys

CHAINS = 16
FLOP = re.compile(r"^\s*sky130_fd_sc_hd__(s?)e?df\w*\s+(\S+)")


def read_chains(path):
    lengths = {}
    with open(path) as chain_list:
        for number, line in enumerate(chain_list, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) < 3 or not fields[0].isdigit() or not fields[2].isdigit():
                sys.exit(f"{path}:{number}: expected 'index clock length first last', got: {line.strip()}")
            index = int(fields[0])
            if index in lengths:
                sys.exit(f"{path}:{number}: chain {index} listed twice")
            lengths[index] = int(fields[2])
    return lengths


def read_spares(path):
    spares = set()
    with open(path) as spare_list:
        for number, line in enumerate(spare_list, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 3 or not fields[0].startswith("spare_g"):
                sys.exit(f"{path}:{number}: expected 'instance cell group', got: {line.strip()}")
            spares.add(fields[0])
    return spares


def count_flops(path, spares):
    scan = plain = spare = 0
    with open(path) as netlist:
        for line in netlist:
            match = FLOP.match(line)
            if match and match.group(2).lstrip("\\") in spares:
                spare += 1
            elif match and match.group(1):
                scan += 1
            elif match:
                plain += 1
    return scan, plain, spare


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit("usage: scan_lengths.py CHAIN_LIST NETLIST PLUSARGS_FILE [SPARE_LIST]")
    lengths = read_chains(sys.argv[1])
    # Spare flops, tied and on no chain until an ECO uses one, are set aside
    # by name from the layout's spare list.
    spares = read_spares(sys.argv[4]) if len(sys.argv) == 5 else set()

    expected = set(range(CHAINS))
    if set(lengths) != expected:
        missing = sorted(expected - set(lengths))
        extra = sorted(set(lengths) - expected)
        sys.exit(f"{sys.argv[1]}: chains missing {missing}, unexpected {extra}")
    empty = [index for index, length in lengths.items() if length < 1]
    if empty:
        sys.exit(f"{sys.argv[1]}: empty chains {empty}")

    # A flop that is on no chain would never be shifted, so the list must
    # account for every flop of the netlist.
    scan, plain, spare = count_flops(sys.argv[2], spares)
    if plain or scan != sum(lengths.values()):
        sys.exit(f"{sys.argv[2]}: {scan} scan flops and {plain} plain flops, "
                 f"against {sum(lengths.values())} on the chains")

    with open(sys.argv[3], "w") as plusargs:
        for index in sorted(lengths):
            plusargs.write(f"+length{index}={lengths[index]}\n")
    print(f"scan: {CHAINS} chains, {sum(lengths.values())} flops, longest {max(lengths.values())}, "
          f"{spare} spare flops set aside")


if __name__ == "__main__":
    main()
