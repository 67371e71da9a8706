#!/usr/bin/env python3
"""Turn the stitcher's chain list into plusargs for the scan shift testbench."""

import re
import sys

CHAINS = 16
FLOP = re.compile(r"^\s*sky130_fd_sc_hd__(s?)e?df\w*\s")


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


def count_flops(path):
    scan = plain = 0
    with open(path) as netlist:
        for line in netlist:
            match = FLOP.match(line)
            if match and match.group(1):
                scan += 1
            elif match:
                plain += 1
    return scan, plain


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: scan_lengths.py CHAIN_LIST NETLIST PLUSARGS_FILE")
    lengths = read_chains(sys.argv[1])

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
    scan, plain = count_flops(sys.argv[2])
    if plain or scan != sum(lengths.values()):
        sys.exit(f"{sys.argv[2]}: {scan} scan flops and {plain} plain flops, "
                 f"against {sum(lengths.values())} on the chains")

    with open(sys.argv[3], "w") as plusargs:
        for index in sorted(lengths):
            plusargs.write(f"+length{index}={lengths[index]}\n")
    print(f"scan: {CHAINS} chains, {sum(lengths.values())} flops, longest {max(lengths.values())}")


if __name__ == "__main__":
    main()
