# GDS of the lane: the routed DEF, with the kit's layouts in place of the cell abstracts
# klayout -zz -r stream.py -rd design=NAME -rd def=DEF -rd tech=LYT -rd lefs="LEF ..." -rd cells="GDS ..." -rd out=GDS
import sys

import pya

names = globals()
design = names["design"]

# LEF paths in the technology file count from the DEF's folder, so the layers' and cells' LEFs
# are named here in full, or the vias would be lost with no more than a warning.
technology = pya.Technology()
technology.load(names["tech"])
options = technology.load_layout_options
options.lefdef_config.lef_files = names["lefs"].split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(names["def"], options)
top = layout.cell(design)

# Cells come from the kit's GDS; vias and the design's own shapes stay
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in names["cells"].split():
    layout.read(path)

# Only the design's own tree goes out
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)

empty = sorted(cell.name for cell in result.each_cell() if cell.is_empty())
orphans = sorted(cell.name for cell in result.each_cell() if cell.name != design and cell.parent_cells() == 0)
for name in empty:
    print(f"ERROR: cell {name} has no layout")
for name in orphans:
    print(f"ERROR: cell {name} is placed nowhere")
if empty or orphans:
    sys.exit(1)

result.write(names["out"])
print(f"{names['out']}: {sum(1 for _ in result.each_cell())} cells")
