"""Picture of an ECO's changed area: the cells dimmed, the rerouted nets' wires bright.

usage: picture.py DEF NETS PNG LEF...
"""

import sys

import klayout.db as db
import klayout.lay as lay


def main(def_path, nets_path, png_path, lefs):
    touched = set(open(nets_path).read().split())

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.produce_net_names = True
    config.net_property_name = "net"
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE (200/0)"
    config.produce_blockages = False
    config.produce_special_routing = False
    config.produce_labels = False
    config.produce_lef_labels = False
    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.top_cell()

    # the cells as plain outlines in the top cell, so that no cell name is drawn
    cells = layout.layer(900, 0, "CELLS")
    for inst in top.each_inst():
        top.shapes(cells).insert(inst.bbox())
    top.clear_insts()

    # wires and vias of the touched nets, copied to one bright layer each; the area is that of the
    # wires whose nets the ECO made
    bright = {}
    area = db.Box()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not info.name or info.name in ("OUTLINE", "CELLS"):
            continue
        shapes = top.shapes(index)
        for shape in shapes.each():
            net = shape.property("net")
            if net is None or str(net) not in touched:
                continue
            if info.name not in bright:
                bright[info.name] = layout.layer(1000 + len(bright), 0, info.name + " rerouted")
            top.shapes(bright[info.name]).insert(shape)
            if not str(net).startswith("_"):
                area += shape.bbox()
    if area.empty():
        sys.exit(f"picture: no wire of the nets in {nets_path}")
    margin = int(4.0 / layout.dbu)
    area = area.enlarged(margin, margin)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    colours = [0xd62728, 0x1f77b4, 0x2ca02c, 0x9467bd, 0xff7f0e, 0x8c564b, 0xe377c2]
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        props = lay.LayerPropertiesNode()
        props.source = f"{info.layer}/{info.datatype}@1"
        if info.layer >= 1000:
            props.fill_color = props.frame_color = colours[(info.layer - 1000) % len(colours)]
            props.dither_pattern = 0
            props.width = 2
        elif info.name == "CELLS":
            props.frame_color = 0xd8d8d8
            props.dither_pattern = 1
        else:
            continue
        view.insert_layer(view.end_layers(), props)
    view.zoom_box(area.to_dtype(layout.dbu))
    view.save_image(png_path, 1200, int(1200 * area.height() / max(1, area.width())))
    print(f"picture: {len(touched)} nets, area {area.to_dtype(layout.dbu)} um, {png_path}")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:])
