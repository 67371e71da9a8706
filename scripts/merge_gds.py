# GDS of the block: the routed DEF with the cells' and SRAMs' own layouts
#
# klayout -zz -r scripts/merge_gds.py -rd tech=LYT -rd lefs="..." -rd routed_def=DEF
#         -rd gds="..." -rd top=NAME -rd out=GDS

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(routed_def, options)
top_cell = layout.cell(top)

# The DEF reader gives each cell its LEF abstract. Those are emptied and
# filled from the kit's layouts, but for the vias that the DEF defines.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for name in gds.split():
    layout.read(name)

# Pins are on datatype 16. The kit's checks look for them on 20 as well.
for metal in range(68, 73):
    pin = layout.find_layer(metal, 16)
    if pin is None:
        continue
    drawing = layout.layer(metal, 20)
    top_cell.copy(pin, drawing)

missing = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top_cell.cell_index()
           and cell.parent_cells() > 0 and not cell.name.startswith("VIA")]
if missing:
    print("gds: cells without a layout: " + " ".join(sorted(missing)[:10]))
layout.write(out)
print("gds: wrote %s with %d cells" % (out, layout.cells()))
