import sys

import klayout.db as db
import klayout.lay as lay

before_gds, after_gds, spare_map, layer_properties, image = sys.argv[1:6]

# the change's new wires: what the routed layers gain against the start
wire_layers = [(8, 0), (10, 0), (30, 0), (50, 0), (67, 0)]
before = db.Layout()
before.read(before_gds)
after = db.Layout()
after.read(after_gds)
added = db.Region()
for layer, datatype in wire_layers:
    old = db.Region(before.top_cell().begin_shapes_rec(before.layer(layer, datatype)))
    new = db.Region(after.top_cell().begin_shapes_rec(after.layer(layer, datatype)))
    added += new - old
if added.is_empty():
    sys.exit("eco_picture: the two layouts have the same wires")

# the spares in use, from the spare map
used = []
with open(spare_map) as lines:
    header = next(lines).rstrip("\n").split("\t")
    if "state" not in header:
        sys.exit("eco_picture: the spare map has no state column")
    for line in lines:
        fields = dict(zip(header, line.rstrip("\n").split("\t")))
        if fields["state"] == "used":
            used.append((fields["instance"], float(fields["x_um"]), float(fields["y_um"])))
if not used:
    sys.exit("eco_picture: no used spare in " + spare_map)

view = lay.LayoutView()
view.load_layout(after_gds, True)
view.load_layer_props(layer_properties)
view.max_hier()
view.set_config("background-color", "#000000")
view.set_config("text-visible", "false")
layout = view.cellview(0).layout()
top = view.cellview(0).cell
wires = layout.layer(1001, 0)
spares = layout.layer(1000, 0)
top.shapes(wires).insert(added.sized(int(0.6 / layout.dbu)))
for name, x, y in used:
    top.shapes(spares).insert(db.DBox(x - 6, y - 6, x + 12, y + 10))

for source, colour in (("1001/0@1", 0x00ffff), ("1000/0@1", 0xff00ff)):
    node = lay.LayerPropertiesNode()
    node.source = source
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)

region = added.bbox().to_dtype(layout.dbu)
for name, x, y in used:
    region += db.DBox(x - 20, y - 20, x + 20, y + 20)
view.zoom_box(region.enlarged(40, 40))
view.save_image(image, 1200, 820)
print(f"eco_picture: {len(used)} used spares and {added.count()} new wire shapes, written {image}")
