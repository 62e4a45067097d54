import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = True

# STANDARD CELL LAYOUTS
# The cells stay instances of their own GDS. The SRAMs have no layout in the kit and keep their LEF abstracts.
cell_layouts = []
for path in cells.split():
    library = pya.Layout()
    library.read(path)
    cell_layouts.append(library)
config.macro_layouts = cell_layouts
config.macro_resolution_mode = 0

# DESIGN
layout = pya.Layout()
layout.read(design, options)
top_cells = layout.top_cells()
if len(top_cells) != 1:
    print("GDS: expected one top cell, found %d" % len(top_cells))
    sys.exit(1)

# CHECK
# Every instance must point at a cell with a drawn layout, except the SRAM abstracts.
drawn = set()
for library in cell_layouts:
    for cell in library.each_cell():
        drawn.add(cell.name)
abstract = []
empty = []
for cell in layout.each_cell():
    if cell.name == top_cells[0].name or cell.name.startswith("VIA") or cell.name in drawn:
        continue
    if cell.name.startswith("fakeram"):
        abstract.append(cell.name)
    elif cell.is_empty() or cell.name.endswith("_LEF") or cell.name.startswith("LEF_"):
        empty.append(cell.name)
if empty:
    print("GDS: cells without a layout: %s" % " ".join(sorted(empty)[:20]))
    sys.exit(1)

layout.write(output)
print("GDS: wrote %s, top cell %s, %d cells, SRAM abstracts: %s" % (
    output, top_cells[0].name, layout.cells(), " ".join(sorted(abstract)) or "none"))
