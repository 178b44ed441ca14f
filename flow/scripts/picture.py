# Picture of a placed level from the boxes of picture.tcl
import pya

styles = {"cell": ("#c8c8c8", 0), "flop": ("#f0a030", 0), "tap": ("#707070", 0),
          "macro": ("#2e8b57", 0), "M5": ("#3060d0", 1), "M6": ("#d04040", 1),
          "M7": ("#b0a000", 1), "M8": ("#8040c0", 1), "M9": ("#40a0a0", 1), "pin": ("#000000", 0),
          "slice": ("#000000", 1)}
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}
for number, kind in enumerate(styles):
    layers[kind] = layout.layer(number, 0)
with open(boxes_file) as boxes:
    for line in boxes:
        kind, *corners = line.split()
        if kind in layers:
            top.shapes(layers[kind]).insert(pya.Box(*map(int, corners)))

layout.write(png_file + ".oas")

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.load_layout(png_file + ".oas", False)
view.clear_layers()
for number, (kind, (color, hollow)) in enumerate(styles.items()):
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@1" % number
    node.fill_color = int(color[1:], 16)
    node.frame_color = int(color[1:], 16)
    node.dither_pattern = 1 if hollow else 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, int(width), int(height))
