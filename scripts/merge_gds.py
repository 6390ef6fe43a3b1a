# klayout -zz -rd in_def=D -rd top=T -rd lefs="..." -rd gds="..." -rd tech=LYT
#   -rd allow_empty=REGEX -rd out=O -r scripts/merge_gds.py
import re
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(in_def, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"merge: no cell {top} in the DEF")

# the LEF views are dropped, so that each cell takes its drawn layout
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in gds.split():
    print(f"merge: reading {path}")
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(layout.cell(top))

pattern = re.compile(allow_empty) if allow_empty else None
errors = 0
for cell in merged.each_cell():
    if cell.is_empty():
        if pattern and pattern.match(cell.name):
            print(f"merge: {cell.name} has no drawn layout, which is allowed")
        else:
            print(f"merge: ERROR {cell.name} has no drawn layout")
            errors += 1
    elif cell.name != top and cell.parent_cells() == 0:
        print(f"merge: ERROR {cell.name} is not placed under {top}")
        errors += 1

merged.write(out)
print(f"merge: wrote {out} with {merged.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
