#!/usr/bin/env python3
"""Copy a stitched netlist with one scan chain cut short by a flop."""

import re
import sys

CONNECTION = re.compile(r"\.(SCD|Q)\((.*?)\)\s*[,)]")


def scan_flops(lines):
    """Each scan flop's name, its Q net, and its SCD net with the line it sits on."""
    flops = []
    statement = None
    for number, line in enumerate(lines):
        if statement is None:
            match = re.match(r"\s*(sky130_fd_sc_hd__\w+)\s+(\\\S+|\S+)\s*\(", line)
            if not match:
                continue
            statement = {"name": match.group(2)}
        for pin, net in CONNECTION.findall(line):
            statement[pin] = net.strip()
            if pin == "SCD":
                statement["SCD text"] = net
                statement["SCD line"] = number
        if line.rstrip().endswith(";"):
            if "SCD" in statement and "Q" in statement:
                flops.append(statement)
            statement = None
    return flops


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: break_scan_chain.py NETLIST CHAIN OUTPUT")
    netlist, chain, output = sys.argv[1], int(sys.argv[2]), sys.argv[3]
    with open(netlist) as source:
        lines = source.readlines()

    by_scan_data = {flop["SCD"]: flop for flop in scan_flops(lines)}
    order = []
    net = f"scan_in[{chain}]"
    while net in by_scan_data and len(order) <= len(by_scan_data):
        order.append(by_scan_data[net])
        net = order[-1]["Q"]
    if len(order) < 3:
        sys.exit(f"chain {chain}: only {len(order)} flops traced from scan_in[{chain}]")

    # The middle flop takes its predecessor's scan data, so the chain loses
    # exactly one stage and every bit still arrives, one cycle early.
    victim = order[len(order) // 2]
    bypassed = order[len(order) // 2 - 1]
    number = victim["SCD line"]
    broken = lines[number].replace(f".SCD({victim['SCD text']})", f".SCD({bypassed['SCD text']})", 1)
    if broken == lines[number]:
        sys.exit(f"line {number + 1}: scan data of {victim['name']} not rewired")
    lines[number] = broken

    with open(output, "w") as copy:
        copy.writelines(lines)
    print(f"chain {chain}: {len(order)} flops traced, {victim['name']} now shifts from "
          f"{bypassed['SCD']}, bypassing {bypassed['name']}")


if __name__ == "__main__":
    main()
