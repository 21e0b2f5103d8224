import sys

import klayout.db as db
import klayout.lay as lay

gds, spare_map, layer_properties, image = sys.argv[1:5]

view = lay.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layer_properties)
view.max_hier()
view.set_config("background-color", "#000000")
view.set_config("text-visible", "false")

# spare groups as boxes 8 um wider than their cells, so that they show at
# the picture's scale
layout = view.cellview(0).layout()
top = view.cellview(0).cell
marker = layout.layer(1000, 0)
groups = {}
with open(spare_map) as lines:
    next(lines)
    for line in lines:
        fields = line.rstrip("\n").split("\t")
        groups[fields[0]] = [float(value) for value in fields[3:7]]
if not groups:
    sys.exit("route_picture: no spare groups in " + spare_map)
for x0, y0, x1, y1 in groups.values():
    top.shapes(marker).insert(db.DBox(x0 - 8, y0 - 8, x1 + 8, y1 + 8))

node = lay.LayerPropertiesNode()
node.source = "1000/0@1"
node.fill_color = 0xff00ff
node.frame_color = 0xff00ff
node.dither_pattern = 0
view.insert_layer(view.end_layers(), node)
view.zoom_fit()
view.save_image(image, 1200, 820)
print(f"route_picture: {len(groups)} spare groups marked, written {image}")
