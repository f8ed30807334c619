# Layout picture of a GDS
#
# Usage: $PYTHON_EXE flow/lib/gds_picture.py LAYOUT.gds PICTURE.png [WIDTH] [TOP_LAYER]

import sys

import klayout.db as db
import klayout.lay as lay

# Routing layers of the kit's GDS map, bottom up, with their colors
# Each layer is drawn over the ones before it. M2 is left out, because its
# supply rails cover every row.
LAYERS = [
    ("M3", 30, 0x30c030),
    ("M4", 40, 0xe04040),
    ("M5", 50, 0xe0a000),
    ("M6", 60, 0xb040e0),
    ("M7", 70, 0x20c0c0),
    ("M8", 80, 0x808080),
    ("M9", 90, 0xa0a0a0),
]

gds_path, png_path = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200

# Leave out the layers above TOP_LAYER, since a dense supply mesh hides the rest
top_layer = sys.argv[4] if len(sys.argv) > 4 else LAYERS[-1][0]
names = [name for name, _, _ in LAYERS]
if top_layer not in names:
    sys.exit(f"gds_picture: unknown layer {top_layer}")
LAYERS = LAYERS[: names.index(top_layer) + 1]

# Load the layout
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
index = view.load_layout(gds_path, True)
view.max_hier()
layout = view.cellview(index).layout()
top = layout.top_cell()
print(f"gds_picture: {gds_path}, top cell {top.name}, {top.dbbox().width():.1f} x {top.dbbox().height():.1f} um")

# Show the routing layers
view.clear_layers()
for name, number, color in LAYERS:
    props = lay.LayerPropertiesNode()
    props.source = f"{number}/0@1"
    props.name = name
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = 0
    props.transparent = False
    props.width = 0
    view.insert_layer(view.end_layers(), props)

# Write the picture
view.zoom_fit()
box = top.dbbox()
height = int(width * box.height() / box.width())
view.save_image(png_path, width, height)
print(f"gds_picture: wrote {png_path} ({width} x {height})")
