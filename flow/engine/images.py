# Layout picture of the engine from the dumped boxes, drawn with KLayout
import sys, klayout.db as db, klayout.lay as lay
boxes, png = sys.argv[1], sys.argv[2]
show = sys.argv[3].split(",")
ly = db.Layout(); ly.dbu = 0.001
top = ly.create_cell("engine")
style = {"die": (0x000000, 1), "M9": (0xd0d0d0, 1), "M7": (0xe8c8c8, 1), "tile": (0x4a6fb5, 0),
         "sram": (0xd08a2a, 0), "tap": (0x909090, 0), "cell": (0x2a9d4a, 0), "pin": (0xc02020, 0)}
layers = {k: ly.layer(i + 1, 0) for i, k in enumerate(style)}
for line in open(boxes):
    f = line.split()
    kind = f[0]
    if kind not in layers or kind not in show: continue
    x0, y0, x1, y1 = map(float, f[1:5])
    if kind == "pin":
        x0, x1 = x0 - 1.5, x1 + 1.5
        y0, y1 = y0 - 0.1, y1 + 0.1
    top.shapes(layers[kind]).insert(db.DBox(x0, y0, x1, y1))
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
index = view.create_layout(True)
view.active_cellview().layout().assign(ly)
view.active_cellview().cell_name = "engine"
order = ["M9", "M7", "tile", "sram", "tap", "cell", "pin", "die"]
for k in order:
    if k not in show: continue
    p = lay.LayerPropertiesNode()
    p.source = f"{list(style).index(k) + 1}/0@1"
    color, frame_only = style[k]
    p.fill_color = color; p.frame_color = color if k != "tile" else 0x203060
    p.dither_pattern = 1 if frame_only else 0
    p.width = 1
    view.insert_layer(view.end_layers(), p)
view.max_hier()
view.zoom_fit()
view.save_image(png, 2000, 1000)
