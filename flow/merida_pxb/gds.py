"""Stream the final DEF to GDS with the cells' own layouts and the partition's GDS."""
import os
import sys

import klayout.db as db

env = os.environ
technology = db.Technology()
technology.load(env["KLAYOUT_TECH"])

options = technology.load_layout_options
config = options.lefdef_config
# LEF paths would count from the DEF's folder, so they are made absolute.
config.lef_files = [os.path.abspath(path) for path in env["GDS_LEFS"].split()]
config.read_lef_with_def = False
# soft placement blockages are no layer of the kit
config.produce_placement_blockages = False
# Macros come in as empty cells, which the GDS files below fill.
config.macro_resolution_mode = 2
options.lefdef_config = config

layout = db.Layout()
layout.read(env["GDS_DEF"], options)
top = layout.top_cell()
if top is None:
    sys.exit("gds: the DEF gave no single top cell")

gds_options = db.LoadLayoutOptions()
# The partition's GDS brings the kit's cells and the DEF's vias again under the same names, so a
# cell that is already filled keeps its shapes and the new copy is skipped. The partition itself is
# still the DEF's empty cell, which the reader fills.
gds_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for path in env["GDS_CELLS"].split():
    if os.path.exists(path):
        layout.read(path, gds_options)
    else:
        print(f"gds: {path} is missing")

used = set(top.called_cells())
empty = sorted(layout.cell(index).name for index in used if layout.cell(index).is_empty())
allowed = env.get("GDS_ALLOW_EMPTY", "").split()
missing = [name for name in empty if not any(name.startswith(prefix) for prefix in allowed)]
for name in empty:
    print(f"gds: cell {name} has no layout")

save_options = db.SaveLayoutOptions()
# no time stamps in the header, so that the same layout always streams to the same bytes
save_options.gds2_write_timestamps = False
save_options.select_cell(top.cell_index())
layout.write(env["GDS_OUT"], save_options)
print(f"gds: wrote {env['GDS_OUT']} with {len(used)} cells under {top.name}")
if missing:
    sys.exit(1)
