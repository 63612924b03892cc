# Layout picture

# Run by klayout -zz -r, with -rd shapes= (the dump of layout_picture.tcl) and -rd png=.
import klayout.db as kdb
import klayout.lay as klay

colours = {"die": "#000000", "macro": "#4a6fa5", "flop": "#d1495b", "logic": "#66a182", "buffer": "#edae49"}

# Build a layout with one layer for each kind
layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(colours, 1)}
with open(shapes) as dump:
    for line in dump:
        kind, *box = line.split()
        x0, y0, x1, y1 = (float(value) for value in box)
        shape = kdb.DBox(x0, y0, x1, y1)
        if kind == "die":
            top.shapes(layers[kind]).insert(kdb.DPath([kdb.DPoint(x0, y0), kdb.DPoint(x1, y0), kdb.DPoint(x1, y1), kdb.DPoint(x0, y1), kdb.DPoint(x0, y0)], 0.5))
        else:
            top.shapes(layers[kind]).insert(shape)

# Draw each kind in its colour
view = klay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "picture"
for number, (kind, colour) in enumerate(colours.items(), 1):
    properties = klay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()

# Write the picture at about 1,200 pixels on its long side
box = top.dbbox()
scale = 1200 / max(box.width(), box.height())
width, height = max(100, int(box.width() * scale)), max(100, int(box.height() * scale))
view.save_image(png, width, height)
print(f"layout_picture: wrote {png} ({width} x {height})")
