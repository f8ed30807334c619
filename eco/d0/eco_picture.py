# Layout picture around the D0 ECO
#
# Usage: $PYTHON_EXE eco/d0/eco_picture.py LAYOUT.gds LAYOUT.def PICTURE.png X0 Y0 X1 Y1

import re
import sys

import klayout.db as db
import klayout.lay as lay

# Routing layers of the kit's GDS map, bottom up, with their colors
LAYERS = [
    ("M1", 19, 0x4060ff),
    ("M2", 20, 0x40a0ff),
    ("M3", 30, 0x30c030),
    ("M4", 40, 0xe04040),
    ("M5", 50, 0xe0a000),
]
MARK_LAYER = (1000, 0)

gds_path, def_path, png_path = sys.argv[1:4]
x0, y0, x1, y1 = (float(value) for value in sys.argv[4:8])

# Find the cells that the ECO added, by their names in the DEF
with open(def_path) as handle:
    text = handle.read()
units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
components = text[text.index('\nCOMPONENTS'):text.index('END COMPONENTS')]
added = []
for match in re.finditer(r'- (\S+) (\S+)\s*(?:\+ SOURCE \w+\s*)?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)',
                         components):
    name, master, x, y = match.groups()
    if name.startswith('eco_d0_') or name.startswith('u_rst_sync_csr_core.'):
        added.append((name, master, int(x) / units, int(y) / units))
print(f"eco_picture: {len(added)} added cells in {def_path}")
if not added:
    sys.exit("eco_picture: no added cell found")

# Load the layout and outline each added cell on a layer of its own
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
index = view.load_layout(gds_path, True)
view.max_hier()
layout = view.cellview(index).layout()
top = layout.top_cell()
mark = layout.layer(*MARK_LAYER)
# Take the instance of the same cell nearest to its DEF place, since a cell's
# drawing may reach past its placement box
by_cell = {}
for instance in top.each_inst():
    by_cell.setdefault(instance.cell.name, []).append(instance.dbbox())
for name, master, x, y in added:
    candidates = by_cell.get(master, [])
    box = min(candidates, key=lambda b: abs(b.left - x) + abs(b.bottom - y), default=None)
    if box is None or abs(box.left - x) + abs(box.bottom - y) > 0.5:
        sys.exit(f"eco_picture: {name} ({master}) not found in the GDS near {x} {y}")
    top.shapes(mark).insert(box)

# Show the routing layers and the marks
view.clear_layers()
for name, number, color in LAYERS + [("added", MARK_LAYER[0], 0xffffff)]:
    props = lay.LayerPropertiesNode()
    props.source = f"{number}/0@1"
    props.name = name
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = 1 if name == "added" else 0
    props.transparent = False
    props.width = 2 if name == "added" else 0
    view.insert_layer(view.end_layers(), props)

# Write the picture
view.zoom_box(db.DBox(x0, y0, x1, y1))
pixels_x = 1400
pixels_y = int(pixels_x * (y1 - y0) / (x1 - x0))
view.save_image(png_path, pixels_x, pixels_y)
print(f"eco_picture: wrote {png_path}, window {x0} {y0} {x1} {y1} um")
