#!/usr/bin/env python3
"""Picture of a metal-only ECO around its changes, drawn with KLayout.

Standard cells in grey, spare groups framed in red, the cells that the ECO
connects anew in dark blue, and the wiring of every changed net, coloured by
metal layer, in the window that holds them with a margin.

usage: metal_picture.py DEF CHANGED_NETS CELLS PNG WIDTH LEF...
CELLS lists the instances to mark, one a line.
"""

import re
import sys

import klayout.db as db
import klayout.lay as lay

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
LAYERS = {"li1": "#b0b0b0", "met1": "#1f77b4", "met2": "#d62728", "met3": "#2ca02c", "met4": "#ff7f0e"}
MARGIN_UM = 40


def sizes_of(paths):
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


def read(def_path, changed):
    units = None
    components = []
    wires = []
    section = None
    net = None
    for line in open(def_path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("COMPONENTS"):
            section = "components"
        elif line.startswith("NETS"):
            section = "nets"
        elif line.startswith("END"):
            section = None
        elif section == "components":
            match = COMPONENT.match(line)
            if match:
                components.append((match.group(1), match.group(2), int(match.group(3)), int(match.group(4)),
                                   match.group(5)))
        elif section == "nets":
            start = re.match(r"^\s*-\s+(\S+)", line)
            if start:
                net = start.group(1)
            if net not in changed:
                continue
            shape = re.search(r"(?:ROUTED|NEW)\s+(\S+)\s+(.*)", line)
            if not shape or shape.group(1) not in LAYERS:
                continue
            points = []
            for x, y in POINT.findall(shape.group(2).split("RECT")[0]):
                last = points[-1] if points else (0, 0)
                points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
            if len(points) >= 2:
                wires.append((shape.group(1), points))
    return units, components, wires


def main():
    if len(sys.argv) < 7:
        sys.exit(__doc__)
    def_path, nets_path, cells_path, png, width = sys.argv[1:6]
    sizes = sizes_of(sys.argv[6:])
    changed = {line.strip() for line in open(nets_path) if line.strip()}
    marked = {line.split()[0] for line in open(cells_path) if line.strip()}
    units, components, wires = read(def_path, changed)
    if units is None or not wires:
        sys.exit(f"metal_picture: no units or no changed wiring in {def_path}")

    xs = [x for _, points in wires for x, _ in points]
    ys = [y for _, points in wires for _, y in points]
    margin = MARGIN_UM * units
    window = db.Box(min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin)

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("metal_eco")
    names = ["cell", "spare", "marked"] + list(LAYERS)
    layers = {name: layout.layer(number, 0) for number, name in enumerate(names, 1)}
    top.shapes(layers["cell"]).insert(window)
    found = 0
    for name, master, x, y, orient in components:
        if master not in sizes or re.search(r"tapvpwrvgnd|__fill|__decap", master):
            continue
        w, h = sizes[master]
        box = db.Box(x, y, x + int(w * units), y + int(h * units))
        if not box.overlaps(window):
            continue
        if name in marked:
            kind = "marked"
            found += 1
        elif name.startswith("spare_g"):
            kind = "spare"
        else:
            kind = "cell"
        top.shapes(layers[kind]).insert(box)
    if found != len(marked):
        sys.exit(f"metal_picture: {found} of {len(marked)} marked cells found in the window")
    half = int(0.25 * units)
    for layer, points in wires:
        top.shapes(layers[layer]).insert(db.Path([db.Point(x, y) for x, y in points], 2 * half))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.show_layout(layout, False)
    view.clear_layers()
    styles = [("cell", "#e4e4e4", "#c0c0c0"), ("spare", "#ffd0d0", "#e00000"), ("marked", "#3050a0", "#102060")]
    styles += [(layer, colour, colour) for layer, colour in LAYERS.items()]
    for name, fill, frame in styles:
        node = lay.LayerPropertiesNode()
        node.source = f"{names.index(name) + 1}/0"
        node.fill_color = int(fill[1:], 16)
        node.frame_color = int(frame[1:], 16)
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_box(db.DBox(window.left / units, window.bottom / units, window.right / units, window.top / units))
    height = int(int(width) * window.height() / window.width())
    view.save_image(png, int(width), height)
    print(f"metal_picture: {len(wires)} wire segments of {len(changed)} nets, {found} marked cells, "
          f"window {window.width() / units:.0f} x {window.height() / units:.0f} um, to {png}")


if __name__ == "__main__":
    main()
