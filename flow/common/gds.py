"""Streams a routed DEF to GDS with the cells' own layouts.

Run as klayout -b -r flow/common/gds.py with -rd layout_def=, lefs=, layouts=, tech=, allow_empty=, out=.
Cells without a layout stay empty and are an error, unless their name matches allow_empty.
"""
import re
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
# The DEF's soft placement blockages would land on the first free layer number, which the kit does
# not define, so they are not read. The reader warns that purpose BLOCKAGE has no mapping.
config.produce_placement_blockages = False

# the cells' own layouts stand in for their LEF outlines
cell_layouts = []
for path in layouts.split():
    layout = pya.Layout()
    layout.read(path)
    cell_layouts.append(layout)
config.macro_layouts = cell_layouts
config.macro_resolution_mode = 2

design = pya.Layout()
design.read(layout_def, options)
top = design.top_cell()

laid = {cell.name for layout in cell_layouts for cell in layout.each_cell()}
empty = sorted(
    cell.name for cell in design.each_cell()
    if cell.cell_index() != top.cell_index() and cell.is_empty() and cell.name not in laid
)
missing = [name for name in empty if not re.fullmatch(allow_empty, name)]
if missing:
    sys.exit(f"gds: no layout for {' '.join(missing)}")
print(f"gds: {len(empty)} cells without a layout, allowed: {' '.join(empty)}")

# no time stamps in the header, so that the same layout always streams to the same bytes
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
design.write(out, save_options)
print(f"gds: wrote {out}")
