"""Signal pin positions of a DEF as a table, and the table held to the specification's pin ranges.

python3 scripts/pin_positions.py write DEF TABLE SOURCE
python3 scripts/pin_positions.py ranges TABLE doc/specification.rst
"""

import fnmatch
import hashlib
import os
import re
import sys

# interfaces, as the specification's Floorplan section places them
GROUPS = [
    ("sample", ["sample_*", "rx_clk", "rx_rst_n"]),
    ("axi", ["s_axi_*", "irq", "cfg_clk", "cfg_rst_n"]),
    ("fe_ctrl", ["fe_ctrl"]),
    ("test", ["core_rst_n", "test_mode", "scan_*"]),
    ("core_clk", ["core_clk"]),
]
SIDES = ["west", "north", "east", "south"]
COLUMNS = ["group", "pin", "direction", "side", "layer", "x", "y", "x1", "y1", "x2", "y2", "status"]


def matches(name, patterns):
    base = re.sub(r"\[\d+\]$", "", name)
    return any(fnmatch.fnmatchcase(name, pattern) or fnmatch.fnmatchcase(base, pattern) for pattern in patterns)


def group_of(name):
    found = [group for group, patterns in GROUPS if matches(name, patterns)]
    if len(found) != 1:
        sys.exit(f"pin-positions: {name} is in {len(found)} groups")
    return found[0]


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = tuple(map(int, re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()))
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not section:
        sys.exit(f"pin-positions: no PINS section in {path}")
    pins = []
    for entry in re.split(r"^\s*- ", section.group(1), flags=re.M)[1:]:
        name = entry.split()[0]
        if re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", entry).group(1).lower()
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if len(shapes) != 1 or not place or place.group(4) != "N":
            sys.exit(f"pin-positions: {name} is not one placed rectangle facing N")
        layer, *rect = shapes[0]
        x, y = int(place.group(2)), int(place.group(3))
        x1, y1, x2, y2 = map(int, rect)
        box = (x + x1, y + y1, x + x2, y + y2)
        side = min((box[0] - die[0], "west"), (die[2] - box[2], "east"),
                   (box[1] - die[1], "south"), (die[3] - box[3], "north"))[1]
        pins.append({"group": group_of(name), "pin": name, "direction": direction, "side": side,
                     "layer": layer, "x": x, "y": y, "x1": x1, "y1": y1, "x2": x2, "y2": y2,
                     "status": place.group(1)})
    return units, pins


def along(pin):
    """Position along the edge, from the south-west corner."""
    return pin["y"] if pin["side"] in ("west", "east") else pin["x"]


def write(def_path, table_path, source):
    units, pins = read_def(def_path)
    if units != 1000:
        sys.exit(f"pin-positions: {def_path} has {units} units a micron, the table is written for 1000")
    digest = hashlib.md5(open(def_path, "rb").read()).hexdigest()
    order = [group for group, _ in GROUPS]
    pins.sort(key=lambda pin: (order.index(pin["group"]), SIDES.index(pin["side"]), along(pin), pin["pin"]))
    lines = [
        f"# Signal pins of cerise_sync, written by scripts/pin_positions.py from {source},",
        f"# {os.path.basename(def_path)} with MD5 {digest}. Do not edit by hand.",
        "# The floorplan places every pin from this table, and the floorplan check holds the layout to it.",
        "# x y is the pin's position and x1 y1 x2 y2 its rectangle relative to it, as in DEF, in um.",
        "# " + "\t".join(COLUMNS),
    ]
    for pin in pins:
        row = [pin[column] if isinstance(pin[column], str) else f"{pin[column] / units:.3f}" for column in COLUMNS]
        lines.append("\t".join(row))
    open(table_path, "w").write("\n".join(lines) + "\n")
    print(f"pin-positions: {len(pins)} pins from {def_path} to {table_path}")


def read_table(path):
    pins = []
    for number, line in enumerate(open(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != len(COLUMNS):
            sys.exit(f"pin-positions: {path}:{number} has {len(fields)} fields, not {len(COLUMNS)}")
        pin = dict(zip(COLUMNS, fields))
        for column in COLUMNS[5:11]:
            pin[column] = float(pin[column])
        pins.append(pin)
    return pins


def spec_ranges(path):
    """Rows of the Floorplan section's table of pins: patterns, side, and the place in um."""
    text = open(path).read()
    table = re.search(r"   \* - pins\n     - side\n     - place\n(.*?)\n\n", text, re.S)
    if not table:
        sys.exit(f"pin-positions: no table of pins, sides and places in {path}")
    rows = []
    for row in re.split(r"^   \* - ", table.group(1), flags=re.M)[1:]:
        cells = [" ".join(cell.split()) for cell in re.split(r"^     - ", row, flags=re.M)]
        if len(cells) != 3:
            sys.exit(f"pin-positions: unparsed row of the pin table: {row!r}")
        patterns = re.findall(r"``([^`]+)``", cells[0])
        place = re.match(r"([\d,.]+)(?: to ([\d,.]+))? um\b", cells[2])
        if not patterns or cells[1] not in SIDES or not place:
            sys.exit(f"pin-positions: unparsed row of the pin table: {row!r}")
        low = float(place.group(1).replace(",", ""))
        high = float(place.group(2).replace(",", "")) if place.group(2) else None
        rows.append({"patterns": patterns, "side": cells[1], "low": low, "high": high, "pins": []})
    return rows


def ranges(table_path, spec_path):
    rows = spec_ranges(spec_path)
    pins = read_table(table_path)
    faults = []
    for pin in pins:
        found = [row for row in rows if matches(pin["pin"], row["patterns"])]
        if len(found) != 1:
            faults.append(f"{pin['pin']} is in {len(found)} rows of the specification's table")
            continue
        row = found[0]
        row["pins"].append(pin)
        if pin["side"] != row["side"]:
            faults.append(f"{pin['pin']} on the {pin['side']} side, not the {row['side']}")
            continue
        if pin["side"] in ("west", "east"):
            start, end = pin["y"] + pin["y1"], pin["y"] + pin["y2"]
        else:
            start, end = pin["x"] + pin["x1"], pin["x"] + pin["x2"]
        if row["high"] is None:
            # A single place is given to the whole um.
            if abs((start + end) / 2 - row["low"]) > 0.5:
                faults.append(f"{pin['pin']} at {(start + end) / 2:.3f} um, not at {row['low']:g} um")
        elif start < row["low"] or end > row["high"]:
            faults.append(f"{pin['pin']} from {start:.3f} to {end:.3f} um, outside {row['low']:g} to {row['high']:g} um")
    for row in rows:
        place = f"{row['low']:g} um" if row["high"] is None else f"{row['low']:g} to {row['high']:g} um"
        if not row["pins"]:
            faults.append(f"no pin of {' '.join(row['patterns'])}")
            continue
        positions = [along(pin) for pin in row["pins"]]
        print(f"pin-ranges: {' '.join(row['patterns'])}: {len(row['pins'])} pin{'s' if len(row['pins']) > 1 else ''} on the {row['side']} side "
              f"from {min(positions):.3f} to {max(positions):.3f} um, specified {place}")
    for fault in faults:
        print(f"pin-ranges: FAIL {fault}")
    print(f"pin-ranges: {'FAIL' if faults else 'PASS'}, {len(pins)} pins of {table_path}")
    return 1 if faults else 0


if __name__ == "__main__":
    if len(sys.argv) == 5 and sys.argv[1] == "write":
        write(*sys.argv[2:])
    elif len(sys.argv) == 4 and sys.argv[1] == "ranges":
        sys.exit(ranges(*sys.argv[2:]))
    else:
        sys.exit(__doc__.strip())
