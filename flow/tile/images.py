# Placement pictures of the tile from the cell outlines that images.tcl writes
import sys

import klayout.db as db
import klayout.lay as lay

cells_file, image_dir = sys.argv[1], sys.argv[2]

colours = {
    "core": 0x808080,
    "logic": 0xb0b0b0,
    "tap": 0x606060,
    "flop": 0x3070d0,
    "grid": 0xe03030,
    "byte": 0xe0a000,
    "pin": 0x00a000,
    "die": 0x000000,
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("ste_tile")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(colours, start=1)}
with open(cells_file) as handle:
    for line in handle:
        kind, _, x0, y0, x1, y1 = line.split()
        box = db.Box(int(x0), int(y0), int(x1), int(y1))
        if kind in ("die", "core"):
            top.shapes(layers[kind]).insert(db.Path([box.p1, db.Point(box.right, box.bottom), box.p2, db.Point(box.left, box.top), box.p1], 200))
        else:
            top.shapes(layers[kind]).insert(box)


def render(name, shown):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(False)
    view.active_cellview().layout().assign(layout)
    view.active_cellview().cell_name = "ste_tile"
    for kind, colour in colours.items():
        if kind not in shown:
            continue
        props = lay.LayerPropertiesNode()
        props.source = f"{list(colours).index(kind) + 1}/0@{index + 1}"
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 0
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    view.save_image(f"{image_dir}/{name}", 900, 1250)


render("tile_placed.png", list(colours))
render("tile_slices.png", ["core", "die", "grid", "byte", "pin"])
