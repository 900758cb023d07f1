#!/usr/bin/env python3
"""Top cell, layers and empty cells of a level's hand-off GDS.

usage: handoff_gds.py GDS LEVEL TOP_METAL [PARTITION_GDS]

The one top cell must be named LEVEL, and every layer must be a layer of ASAP7 that a level with
routing up to TOP_METAL (M6 for the partition, M9 for the top) can hold. No cell may hold the same
shape twice on a layer, apart from the repeats in the kit's own layout of a cell, read from the GDS
files in $PLATFORM_DIR/gds. The register files have no layout in the kit: both their cells must be
placed, and they are the only cells left empty, to be filled at the chip's merge. With
PARTITION_GDS, the partition's cell inside GDS must match that file's top cell layer by layer.
"""
import glob
import os
import sys

import klayout.db as db

METALS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
# the via below each metal from M2 up
VIAS = {"M2": 21, "M3": 25, "M4": 35, "M5": 45, "M6": 55, "M7": 65, "M8": 75, "M9": 85}
DRAWING, LABEL, PIN = 0, 2, 251
# front end of the kit's cells: well, fin, gate, gate cut, active, selects, local interconnects, V0,
# threshold and boundary layers, and the pins that the cells' layouts carry on well and substrate
CELL_LAYERS = {(1, 0), (1, 251), (2, 0), (3, 251), (7, 0), (10, 0), (11, 0), (12, 0), (13, 0), (16, 0),
               (17, 0), (18, 0), (88, 0), (97, 0), (98, 0), (100, 0)}
# The die area from the DEF is DIEAREA in the kit's LEF/DEF layer map, and no mask is made from it.
DIE_AREA = (235, 0)
REQUIRED_CELL_LAYERS = {(2, 0), (7, 0), (11, 0), (18, 0)}
EMPTY_ALLOWED = {"fakeregfile_128x64", "fakeregfile_64x64"}


def expected_layers(top_metal):
    metals = list(METALS)[:list(METALS).index(top_metal) + 1]
    routing = {(METALS[name], kind) for name in metals for kind in (DRAWING, LABEL, PIN)}
    routing |= {(VIAS[name], DRAWING) for name in metals if name in VIAS}
    required = {(METALS[name], DRAWING) for name in metals} | {(VIAS[name], DRAWING) for name in metals if name in VIAS}
    return CELL_LAYERS | routing | {DIE_AREA}, REQUIRED_CELL_LAYERS | required


def layer_shapes(layout, cell):
    """{(layer, datatype): shapes} over a cell and each cell below it, every cell counted once."""
    cells = [cell] + [layout.cell(index) for index in cell.called_cells()]
    counts = {}
    for index in layout.layer_indexes():
        total = sum(each.shapes(index).size() for each in cells)
        if total:
            info = layout.get_info(index)
            counts[(info.layer, info.datatype)] = total
    return counts


def geometry(layout, cell):
    """{(cell, layer, datatype): (shapes, merged polygons, area)} over a cell and each cell below it."""
    cells = [cell] + [layout.cell(index) for index in cell.called_cells()]
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for each in cells:
            shapes = each.shapes(index)
            if shapes.is_empty():
                continue
            region = db.Region(shapes).merged()
            found[(each.name, info.layer, info.datatype)] = (shapes.size(), region.count(), region.area())
    return found


def repeats(layout, cells):
    """{(cell, layer, datatype): shapes that repeat another of the same cell and layer}"""
    found = {}
    for cell in cells:
        for index in layout.layer_indexes():
            seen = set()
            count = 0
            for shape in cell.shapes(index).each():
                key = shape.text if shape.is_text() else shape.polygon
                if key in seen:
                    count += 1
                seen.add(key)
            if count:
                info = layout.get_info(index)
                found[(cell.name, info.layer, info.datatype)] = count
    return found


def kit_repeats(paths):
    """Repeats in the kit's own cell layouts, which every level inherits."""
    found = {}
    for path in paths:
        kit = db.Layout()
        kit.read(path)
        found.update(repeats(kit, kit.each_cell()))
    return found


def main(path, level, top_metal, partition_path=None):
    if top_metal not in METALS:
        return [f"unknown top metal {top_metal}"]
    layout = db.Layout()
    layout.read(path)
    faults = []

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        return [f"top cells {' '.join(tops) or 'none'}, not {level} alone"]
    top = layout.top_cell()

    allowed, required = expected_layers(top_metal)
    present = layer_shapes(layout, top)
    kit_layers, _ = expected_layers("M9")
    for key in sorted(set(present) - allowed):
        reason = f"is not expected at {level}" if key in kit_layers else "is not a layer of the kit"
        faults.append(f"layer {key[0]}/{key[1]} ({present[key]} shapes) {reason}")
    for key in sorted(required - set(present)):
        faults.append(f"layer {key[0]}/{key[1]} is missing")
    print(f"handoff gds: {level}, {len(present)} layers, {layout.cells()} cells")
    if DIE_AREA in present:
        print(f"handoff gds: {DIE_AREA[0]}/{DIE_AREA[1]} holds the die area ({present[DIE_AREA]} shapes), not a mask layer")

    used = {layout.cell(index).name: layout.cell(index) for index in top.called_cells()}
    empty = sorted(name for name, cell in used.items() if cell.is_empty())
    for name in empty:
        if name not in EMPTY_ALLOWED:
            faults.append(f"cell {name} has no layout")
    for name in sorted(EMPTY_ALLOWED - set(used)):
        faults.append(f"cell {name} is not placed")
    print(f"handoff gds: empty cells, filled at the merge: {' '.join(empty) or 'none'}")

    # repeats beyond the kit's own
    kit_paths = sorted(glob.glob(os.path.join(os.environ.get("PLATFORM_DIR", ""), "gds", "*.gds")))
    if not kit_paths:
        return faults + ["no kit GDS in $PLATFORM_DIR/gds"]
    inherited = kit_repeats(kit_paths)
    doubled = {}
    for key, count in sorted(repeats(layout, [top] + list(used.values())).items()):
        extra = count - inherited.get(key, 0)
        if extra > 0:
            doubled.setdefault(key[0], []).append(f"{key[1]}/{key[2]} {extra}")
    for name, layers in sorted(doubled.items()):
        faults.append(f"cell {name} repeats shapes on {', '.join(layers[:6])}{', ...' if len(layers) > 6 else ''}")
    print(f"handoff gds: {len(doubled)} cells with repeated shapes beyond the kit's own")

    if partition_path:
        partition = db.Layout()
        partition.read(partition_path)
        if len(partition.top_cells()) != 1:
            faults.append(f"{partition_path} has {len(partition.top_cells())} top cells")
        else:
            own = partition.top_cell()
            copy = used.get(own.name)
            if copy is None:
                faults.append(f"{level} holds no cell {own.name}")
            else:
                mine, theirs = geometry(layout, copy), geometry(partition, own)
                differing = sorted(key for key in set(mine) | set(theirs) if mine.get(key) != theirs.get(key))
                for cell_name, layer, datatype in differing[:10]:
                    faults.append(f"cell {cell_name} differs on {layer}/{datatype} from {partition_path}")
                if copy.dbbox() != own.dbbox() or copy.child_instances() != own.child_instances():
                    faults.append(f"cell {own.name} has another outline or instance count than in {partition_path}")
                if not differing:
                    print(f"handoff gds: cell {own.name} matches {partition_path} on every layer")
    return faults


if __name__ == "__main__":
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    try:
        faults = main(*sys.argv[1:])
    except (OSError, RuntimeError) as error:
        faults = [str(error)]
    for text in faults[:30]:
        print(f"handoff gds: {text}")
    if faults:
        print(f"handoff gds: FAIL, {len(faults)} faults")
        sys.exit(1)
    print("handoff gds: PASS")
