# Unit-coloured layout picture of pchd

import sys

import klayout.db as db
import klayout.lay as lay

shapes_file, picture_file, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

# Colours by unit, drawn in this order
colours = {
    "die": (None, 0x303030),
    "macro": (0x5a6472, 0x3a424c),
    "fill": (0xe6e6e6, 0xe6e6e6),
    "other": (0x8c8c8c, 0x8c8c8c),
    "front_end": (0xe69f00, 0xe69f00),
    "equalizer": (0x56b4e9, 0x56b4e9),
    "deinterleaver": (0x009e73, 0x009e73),
    "decoder": (0xcc79a7, 0xcc79a7),
    "spare": (0xd00000, 0xd00000),
}

# Read the boxes into one layer a colour
layout = db.Layout()
layout.dbu = 0.01
top = layout.create_cell("pchd")
layers = {name: layout.layer(number + 1, 0) for number, name in enumerate(colours)}
counts = dict.fromkeys(colours, 0)
with open(shapes_file) as shapes:
    for line in shapes:
        name, *corners = line.split()
        if name not in layers:
            sys.exit(f"Layout picture failed: unknown colour {name} in {shapes_file}")
        box = db.DBox(*map(float, corners))
        if name == "die":
            die = box
            top.shapes(layers[name]).insert(db.DPath([box.p1, db.DPoint(box.left, box.top), box.p2,
                                                      db.DPoint(box.right, box.bottom), box.p1], 2.0))
        else:
            top.shapes(layers[name]).insert(box)
        counts[name] += 1
if counts["die"] != 1 or counts["macro"] == 0:
    sys.exit(f"Layout picture failed: {shapes_file} has {counts['die']} outlines and {counts['macro']} macros")

# Set up a view with solid fills on white
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for name, (fill, frame) in colours.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{list(colours).index(name) + 1}/0@1"
    node.frame_color = frame
    if fill is None:
        node.transparent = True
        node.dither_pattern = 1
    else:
        node.fill_color = fill
        node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()

# Save the picture at the outline's proportions
height = round(width * die.height() / die.width())
view.save_image_with_options(picture_file, width, height, 1, 1, 0, die.enlarged(4.0, 4.0), False)
print(f"Picture of {sum(counts.values()) - 1} cells and macros saved as {picture_file}, {width} by {height}")
