# GDS of a routed DEF: the DEF's wires and vias with the cells' layouts merged in.
# Run as: klayout -zz -r gds_merge.py -rd design_def=... -rd lefs="..." -rd gds="..." -rd lyt=... -rd top=... -rd allow_empty=... -rd out=...

import re
import sys

import pya

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
# The technology file names its LEF relative to the DEF's folder; absolute paths avoid losing the vias.
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(design_def, options)
top_cell = layout.cell(top)

# Cells other than the top and the vias are emptied and taken from the kit's GDS.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds.split():
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(layout.cell(top))

# The SRAMs have no layout in the kit; sign-off takes them as their LEF pins.
allowed_empty = re.compile(allow_empty)
errors = 0
for cell in merged.each_cell():
    if cell.name != top and cell.is_empty():
        if allowed_empty.match(cell.name):
            print(f"empty cell {cell.name} (no layout in the kit)")
        else:
            print(f"ERROR: cell {cell.name} has no layout")
            errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"ERROR: orphan cell {cell.name}")
        errors += 1

merged.write(out)
print(f"wrote {out}")
sys.exit(1 if errors else 0)
