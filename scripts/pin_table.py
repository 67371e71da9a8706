"""Pin table of the block's LEF, by side, written into a document between its markers.

python3 scripts/pin_table.py views/cerise_sync.lef doc/integration.rst
"""

import re
import sys

BEGIN = ".. pin table begin"
END = ".. pin table end"
SIDES = ["west", "north", "east", "south"]


def read_pins(path):
    text = open(path).read()
    width, height = map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text).groups())
    pins = []
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+)", body).group(1).lower()
        use = re.search(r"USE (\w+)", body).group(1)
        port = body[body.index("PORT"):]
        layer = re.search(r"LAYER (\S+) ;", port).group(1)
        x0, y0, x1, y1 = map(float, re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+)", port).groups())
        if use != "SIGNAL":
            continue
        side = min((x0, "west"), (width - x1, "east"), (y0, "south"), (height - y1, "north"))[1]
        along = (y0 + y1) / 2 if side in ("west", "east") else (x0 + x1) / 2
        pins.append((name, direction, side, layer, along))
    return pins


def groups(pins):
    """Bits of one bus on one side and layer become one row."""
    rows = {}
    for name, direction, side, layer, along in pins:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        row = rows.setdefault((base, side, layer), {"direction": direction, "bits": [], "along": []})
        row["along"].append(along)
        if bit is not None:
            row["bits"].append(bit)
    for (base, side, layer), row in rows.items():
        bits = sorted(row["bits"])
        if not bits:
            label = base
        elif len(bits) == bits[-1] - bits[0] + 1:
            label = f"{base}[{bits[-1]}:{bits[0]}]" if len(bits) > 1 else f"{base}[{bits[0]}]"
        else:
            label = f"{base}[{','.join(map(str, bits))}]"
        yield side, min(row["along"]), label, row["direction"], layer, len(row["along"]), max(row["along"])


def table(pins):
    lines = [
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - side",
        "     - pins",
        "     - direction",
        "     - layer",
        "     - position along the edge (um)",
    ]
    for side, first, label, direction, layer, count, last in sorted(groups(pins), key=lambda row: (SIDES.index(row[0]), row[1])):
        place = f"{first:,.2f}" if count == 1 else f"{first:,.2f} to {last:,.2f}"
        lines += [f"   * - {side}", f"     - ``{label}``", f"     - {direction}", f"     - {layer}", f"     - {place}"]
    return lines


def main(lef, document):
    text = open(document).read()
    head, rest = text.split(BEGIN + "\n", 1)
    _, tail = rest.split(END + "\n", 1)
    body = [f"..   written by scripts/pin_table.py from {lef}", ""] + table(read_pins(lef)) + [""]
    open(document, "w").write(head + BEGIN + "\n" + "\n".join(body) + "\n" + END + "\n" + tail)


if __name__ == "__main__":
    main(*sys.argv[1:])
