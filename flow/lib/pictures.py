"""Render the layout and the routing-demand picture of one stage."""

import os
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay


def write_png(path, width, height, pixels):
    """Write rows of RGB tuples as a PNG file."""
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def heat(value):
    """Map 0..1 to a blue-green-red scale."""
    value = max(0.0, min(1.0, value))
    if value < 0.5:
        return (0, int(510 * value), int(255 * (1 - 2 * value)))
    return (int(510 * (value - 0.5)), int(255 * (2 - 2 * value)), 0)


def render_layout(def_path, lefs, png_path):
    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False
    view = lay.LayoutView()
    view.load_layout(def_path, options, True)
    view.max_hier()
    # Show cell outlines, macros and pins, and leave out the grid and wires
    shown = {"OUTLINE", "M4.BLK", "PLACEMENT_BLK"}
    iterator = view.begin_layers()
    while not iterator.at_end():
        node = iterator.current()
        name = node.source.split()[0]
        node.visible = name in shown or name.endswith(".PIN")
        if name == "OUTLINE":
            node.dither_pattern = 1
        iterator.next()
    view.zoom_fit()
    view.save_image(png_path, 1600, 1400)


def render_demand(rudy_path, png_path):
    with open(rudy_path) as stream:
        columns, rows = (int(word) for word in stream.readline().split())
        values = [float(word) for word in stream.readline().split()]
    ceiling = sorted(values)[int(0.99 * (len(values) - 1))] or 1.0
    scale = 4
    pixels = []
    for row in range(rows - 1, -1, -1):
        line = [heat(values[row * columns + column] / ceiling) for column in range(columns)]
        line = [pixel for pixel in line for _ in range(scale)]
        pixels.extend([line] * scale)
    write_png(png_path, columns * scale, rows * scale, pixels)


def main():
    folder, stem = sys.argv[1], sys.argv[2]
    lefs = sys.argv[3:]
    render_layout(os.path.join(folder, stem + ".def"), lefs, os.path.join(folder, stem + "_layout.png"))
    print(f"pictures: wrote {stem}_layout.png")
    render_demand(os.path.join(folder, stem + ".rudy"), os.path.join(folder, stem + "_demand.png"))
    print(f"pictures: wrote {stem}_demand.png")


if __name__ == "__main__":
    main()
