"""Streams the final top DEF out to GDS, with the layouts of the cells and of the lane merged in."""

import os
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = os.environ["LEFS"].split()
config.read_lef_with_def = False

# The SRAMs come without a layout and stay empty cells, as their sign-off entry expects
layouts = []
for path in os.environ["LAYOUTS"].split():
    layout = pya.Layout()
    layout.read(path)
    layouts.append(layout)
config.macro_layouts = layouts

top = pya.Layout()
top.read(os.environ["DEF"], options)
abstract = os.environ.get("ABSTRACT_ONLY", "").split()
missing = sorted(cell.name for cell in top.each_cell() if cell.is_ghost_cell() and cell.name not in abstract)
if missing:
    print(f"FAIL no layout for {', '.join(missing[:10])}", flush=True)
    sys.exit(1)
top.write(os.environ["GDS"])
print(f"{os.environ['GDS']}: {top.cells()} cells, top {top.top_cell().name}; without a layout: {', '.join(abstract)}", flush=True)
