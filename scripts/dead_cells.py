"""Cells of a flattened netlist whose outputs reach no register, port or macro.

python3 scripts/dead_cells.py FLAT.sv

Reads the 'assign NET = EXPR;  // CELL' lines of the sign-off's flattened
netlist (activity/flat.sv) and prints the cells whose outputs are read only by
other such cells or by the activity sampler, and the count.
"""

import collections
import re
import sys

ASSIGN = re.compile(r"assign (n_so\d+) = (.*);\s*// (\S+)$")

drivers = {}
readers = collections.defaultdict(set)
other = collections.Counter()
with open(sys.argv[1]) as netlist:
    for line in netlist:
        line = line.rstrip("\n")
        m = ASSIGN.match(line)
        if m:
            net, expression, cell = m.groups()
            drivers[net] = cell
            for name in set(re.findall(r"n_so\d+", expression)):
                readers[name].add(net)
        elif not line.startswith(("wire ", "always_comb so_sample(")):
            for name in set(re.findall(r"n_so\d+", line)):
                other[name] += 1
if not drivers:
    sys.exit("dead_cells: no cell assignments in %s" % sys.argv[1])

dead = set()
grown = True
while grown:
    grown = False
    for net in drivers:
        if net not in dead and not other[net] and readers[net] <= dead:
            dead.add(net)
            grown = True

for cell in sorted(drivers[net] for net in dead):
    print(cell)
print("dead_cells: %d of %d cells reach no register, port or macro" % (len(dead), len(drivers)))
