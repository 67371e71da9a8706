#!/usr/bin/env python3
"""A copy of a routed netlist whose gate driving NET has two input nets swapped.

The taps of the metal-only ECO must then fail to find that compare.

usage: metal_taps_fault.py NETLIST NET OUT
"""

import re
import sys

if len(sys.argv) != 4:
    sys.exit(__doc__)
source, net, out = sys.argv[1:]
text = open(source).read()
statements = text.split(";")
for index, statement in enumerate(statements):
    pins = re.findall(r"\.(\w+)\(([^()]*)\)", statement)
    nets = {pin: value.strip() for pin, value in pins}
    if nets.get("Y") != net and nets.get("X") != net:
        continue
    inputs = [pin for pin in nets if pin not in ("X", "Y") and nets[pin]]
    # Pins of one letter (A1, A2) are interchangeable, so the swap crosses letters.
    swap = [pin for pin in inputs if nets[pin] != nets[inputs[0]] and pin[0] != inputs[0][0]]
    if not swap:
        sys.exit(f"metal_taps_fault: the driver of {net} has no two inputs of different roles")
    first, second = inputs[0], swap[0]
    statement = statement.replace(f".{first}({nets[first]})", ".FIRST_PLACEHOLDER")
    statement = statement.replace(f".{second}({nets[second]})", f".{second}({nets[first]})")
    statements[index] = statement.replace(".FIRST_PLACEHOLDER", f".{first}({nets[second]})")
    open(out, "w").write(";".join(statements))
    print(f"metal_taps_fault: {first} and {second} of the driver of {net} swapped in {out}")
    sys.exit(0)
sys.exit(f"metal_taps_fault: no driver of {net} in {source}")
