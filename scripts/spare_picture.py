#!/usr/bin/env python3
"""Picture of the spare groups in a routed DEF, drawn with KLayout.

The die, the macros (sizes from their LEF), every standard cell as a grey
dot and every spare group as a red square at its cells' middle.

usage: spare_picture.py DEF PNG WIDTH LEF...
"""

import re
import sys

import klayout.db as db
import klayout.lay as lay

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)")
GROUP = re.compile(r"^spare_g(\d+)_")


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) > 1:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    def_path, png, width, lefs = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4:]
    sizes = macro_sizes(lefs)
    units = die = None
    cells, macros, groups = [], [], {}
    section = False
    for line in open(def_path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(n) for n in re.findall(r"-?\d+", line)]
            die = numbers[:4]
        elif line.startswith("COMPONENTS"):
            section = True
        elif line.startswith("END COMPONENTS"):
            break
        elif section:
            match = COMPONENT.match(line)
            if not match:
                continue
            name, master, x, y = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
            spare = GROUP.match(name)
            if master in sizes:
                macros.append((x, y, sizes[master]))
            elif spare:
                groups.setdefault(spare.group(1), []).append((x, y))
            elif not re.search(r"tapvpwrvgnd|__fill|__decap", master):
                cells.append((x, y))
    if units is None or die is None or not groups:
        sys.exit(f"spare_picture: no units, die area or spare group in {def_path}")

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("spares")
    layers = {name: layout.layer(number, 0) for number, name in enumerate(("die", "macro", "cell", "spare"), 1)}
    top.shapes(layers["die"]).insert(db.Box(*die))
    for x, y, (w, h) in macros:
        top.shapes(layers["macro"]).insert(db.Box(x, y, x + int(w * units), y + int(h * units)))
    dot = 2 * units
    for x, y in cells:
        top.shapes(layers["cell"]).insert(db.Box(x, y, x + dot, y + dot))
    half = 14 * units
    for places in groups.values():
        x = sum(p[0] for p in places) // len(places)
        y = sum(p[1] for p in places) // len(places)
        top.shapes(layers["spare"]).insert(db.Box(x - half, y - half, x + half, y + half))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.show_layout(layout, False)
    view.clear_layers()
    for name, fill, frame, pattern in (("die", "#ffffff", "#000000", 1), ("macro", "#c8c8c8", "#606060", 0),
                                       ("cell", "#9bb0c8", "#9bb0c8", 0), ("spare", "#e00000", "#800000", 0)):
        node = lay.LayerPropertiesNode()
        node.source = f"{list(layers).index(name) + 1}/0"
        node.fill_color = int(fill[1:], 16)
        node.frame_color = int(frame[1:], 16)
        node.dither_pattern = pattern
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    height = int(width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(png, width, height)
    print(f"spare_picture: {len(groups)} groups, {len(cells)} cells, {len(macros)} macros to {png}")


if __name__ == "__main__":
    main()
