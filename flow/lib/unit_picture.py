"""Draw the placed design by RTL unit from a unit map."""

import math
import sys

import klayout.db as db

from pictures import write_png

WIDTH = 800
MARGIN = 34
LEGEND_ROW = 17
LEGEND_COLUMNS = 4
TEXT_HEIGHT = 10
TICK = 7
STEP = 16

BACKGROUND = (255, 255, 255)
INK = (30, 30, 30)
NOTCH = (200, 200, 200)
MACRO = (222, 222, 222)
MACRO_EDGE = (90, 90, 90)

UNIT_COLOURS = {
    "u_ghash": (95, 145, 215),
    "u_hold_line": (245, 150, 35),
    "u_mask_port": (60, 170, 75),
    "u_replay_log": (215, 55, 60),
    "u_counter_alloc": (150, 95, 205),
    "clock": (70, 70, 70),
    "u_finalize": (45, 45, 150),
    "u_egress": (235, 110, 190),
    "u_rekey_port": (175, 185, 20),
    "u_framer": (20, 195, 205),
    "u_csr_regs": (250, 205, 40),
    "u_ing_skid": (0, 95, 120),
    "u_retry_ctrl": (150, 20, 95),
    "u_csr_front": (180, 150, 110),
    "top": (0, 0, 0),
    "u_rst_sync_core": (120, 20, 20),
    "u_rst_sync_csr": (20, 60, 20),
}
SPARE_COLOURS = [(128, 0, 128), (0, 128, 128), (128, 128, 0)]

# Interfaces by port name, first match wins
INTERFACES = [
    ("ing_", "ingress", (0, 90, 170)),
    ("egr_", "egress", (200, 40, 40)),
    ("rty_", "retry", (140, 60, 170)),
    ("msk_", "mask", (30, 130, 50)),
    ("rky_", "rekey", (190, 100, 0)),
    ("csr_", "register port", (120, 80, 40)),
    ("scan_", "scan", (90, 90, 90)),
    ("test_mode", "scan", (90, 90, 90)),
    ("clk", "clocks, resets", (0, 0, 0)),
    ("rst", "clocks, resets", (0, 0, 0)),
]


def read_map(path):
    data = {"macros": [], "cells": [], "pins": []}
    with open(path) as stream:
        for line in stream:
            key, *words = line.split()
            if key == "outline":
                values = [float(word) for word in words]
                data["outline"] = list(zip(values[0::2], values[1::2]))
            elif key == "macro":
                data["macros"].append((words[0], words[1], *(float(word) for word in words[2:])))
            elif key == "cell":
                data["cells"].append((words[0], *(float(word) for word in words[1:])))
            elif key == "pin":
                data["pins"].append((words[0], float(words[1]), float(words[2])))
            else:
                sys.exit(f"unit picture: unknown line '{key}' in {path}")
    for key in ("outline", "cells", "pins"):
        if not data.get(key):
            sys.exit(f"unit picture: {path} has no {key}")
    return data


class Canvas:
    """RGB pixels with the origin at the bottom left, painted by klayout regions.

    Regions are given in steps of 1/STEP pixel, and each pixel takes the share of
    its area that a region covers, so that edges and text are smoothed.
    """

    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = [list(BACKGROUND) for _ in range(width * height)]

    def coverage(self, region):
        box = region.bbox()
        x0 = max(0, box.left // STEP)
        y0 = max(0, box.bottom // STEP)
        x1 = min(self.width, -(-box.right // STEP))
        y1 = min(self.height, -(-box.top // STEP))
        if x1 <= x0 or y1 <= y0:
            return x0, y0, []
        grid = region.merged().rasterize(db.Point(x0 * STEP, y0 * STEP), db.Vector(STEP, STEP),
                                         db.Vector(STEP, STEP), x1 - x0, y1 - y0)
        return x0, y0, grid

    def paint(self, region, colour, alpha=1.0):
        x0, y0, grid = self.coverage(region)
        for row, values in enumerate(grid):
            base = (y0 + row) * self.width + x0
            for column, area in enumerate(values):
                share = alpha * area / (STEP * STEP)
                if share <= 0.0:
                    continue
                pixel = self.pixels[base + column]
                for channel in range(3):
                    pixel[channel] += (colour[channel] - pixel[channel]) * min(1.0, share)

    def write(self, path):
        # Round each channel to steps of 16, which does not show and takes the
        # file from about 690 to 280 kB, since the cell shading is noisy.
        rows = []
        for y in range(self.height - 1, -1, -1):
            row = self.pixels[y * self.width:(y + 1) * self.width]
            rows.append([tuple(min(255, 16 * round(value / 16)) for value in pixel) for pixel in row])
        write_png(path, self.width, self.height, rows)


FONT = db.TextGenerator.default_generator()


def text(string, x, y, height=TEXT_HEIGHT, rotate=False, anchor="left"):
    """Return a text region whose baseline starts at (x, y) pixels, or ends or centres there.

    Klayout's default font has capitals only, so the string is set in capitals.
    Rotated text reads from bottom to top.
    """
    # The font's capitals are 0.7 of its 0.8 um line
    region = FONT.text(string.upper(), 0.7 / (height * STEP))
    length = region.bbox().width()
    shift = {"left": 0, "centre": length // 2, "right": length}[anchor]
    transform = db.Trans.R90 if rotate else db.Trans.R0
    region = region.transformed(db.Trans(-shift, 0)).transformed(transform)
    return region.transformed(db.Trans(int(x * STEP), int(y * STEP)))


def text_length(string, height=TEXT_HEIGHT):
    return FONT.text(string.upper(), 0.7 / (height * STEP)).bbox().width() / STEP


def box(x0, y0, x1, y1):
    return db.Region(db.Box(int(round(x0 * STEP)), int(round(y0 * STEP)), int(round(x1 * STEP)), int(round(y1 * STEP))))


def line(points, width):
    path = db.Path([db.Point(int(round(x * STEP)), int(round(y * STEP))) for x, y in points], int(width * STEP))
    return db.Region(path.polygon())


def unit_label(unit):
    return {"top": "top level", "clock": "clock tree"}.get(unit, unit.removeprefix("u_").replace("_", " "))


def macro_label(name):
    parts = [part for part in name.split(".") if part != "u_ram"]
    return parts[-1].removeprefix("u_").replace("_", " ")


def draw(data, png_path):
    outline = data["outline"]
    die_width = max(x for x, _ in outline)
    die_height = max(y for _, y in outline)
    scale = (WIDTH - 2 * MARGIN) / die_width
    plot_height = int(math.ceil(die_height * scale))
    units = {}
    for unit, x0, y0, x1, y1 in data["cells"]:
        units[unit] = units.get(unit, 0.0) + (x1 - x0) * (y1 - y0)
    order = sorted(units, key=lambda unit: -units[unit])
    legend_rows = -(-len(order) // LEGEND_COLUMNS)
    legend_height = legend_rows * LEGEND_ROW + 14
    height = MARGIN + plot_height + MARGIN + legend_height
    canvas = Canvas(WIDTH, height)
    origin_y = legend_height + MARGIN

    def to_pixel(x, y):
        return MARGIN + x * scale, origin_y + y * scale

    die = db.Polygon([db.Point(int(round(to_pixel(x, y)[0] * STEP)), int(round(to_pixel(x, y)[1] * STEP)))
                      for x, y in outline])
    die_region = db.Region(die)
    bounding = box(*to_pixel(0, 0), *to_pixel(die_width, die_height))

    # Hatch the notch
    notch = bounding - die_region
    stripes = db.Region()
    for offset in range(-plot_height, WIDTH, 8):
        stripes += line([(offset, 0), (offset + height, height)], 1.5)
    canvas.paint(notch & stripes, NOTCH)

    # Shade the cells by unit
    # A pixel takes the mix of the units' colours around it, smoothed over its
    # neighbours, and is darkened with the share of the area that cells cover,
    # so that the macro channels and sparse rows stay pale.
    colours = dict(UNIT_COLOURS)
    for index, unit in enumerate(unit for unit in order if unit not in colours):
        colours[unit] = SPARE_COLOURS[index % len(SPARE_COLOURS)]
    sums = [[0.0] * (WIDTH * height) for _ in range(4)]
    for unit in order:
        region = db.Region()
        for name, x0, y0, x1, y1 in data["cells"]:
            if name == unit:
                region.insert(box(*to_pixel(x0, y0), *to_pixel(x1, y1)))
        left, bottom, grid = canvas.coverage(region)
        for row, values in enumerate(grid):
            base = (bottom + row) * WIDTH + left
            for column, area in enumerate(values):
                if area > 0.0:
                    share = area / (STEP * STEP)
                    for channel in range(3):
                        sums[channel][base + column] += share * colours[unit][channel]
                    sums[3][base + column] += share
    for values in sums:
        smooth(values, WIDTH, height)
        smooth(values, WIDTH, height)
    for key, share in enumerate(sums[3]):
        if share < 0.01:
            continue
        strength = min(1.0, 1.8 * share)
        canvas.pixels[key] = [BACKGROUND[channel] + (sums[channel][key] / share - BACKGROUND[channel]) * strength
                              for channel in range(3)]

    # Outline the macros and name them
    for name, _, x0, y0, x1, y1 in data["macros"]:
        left, bottom = to_pixel(x0, y0)
        right, top = to_pixel(x1, y1)
        canvas.paint(box(left, bottom, right, top), MACRO)
        canvas.paint(box(left, bottom, right, top) - box(left + 1.5, bottom + 1.5, right - 1.5, top - 1.5), MACRO_EDGE)
        words = macro_label(name).split()
        width, tall = right - left - 6, top - bottom - 6
        centre_x, centre_y = (left + right) / 2, (bottom + top) / 2
        lines = [" ".join(words)]
        rotate = False
        if text_length(lines[0]) > width:
            lines = words
        if max(text_length(word) for word in lines) > width or len(lines) * (TEXT_HEIGHT + 4) > tall:
            lines, rotate = [" ".join(words)], True
        for index, string in enumerate(lines):
            offset = (len(lines) - 1) / 2 - index
            if rotate:
                canvas.paint(text(string, centre_x + TEXT_HEIGHT / 2, centre_y, rotate=True, anchor="centre"), INK)
            else:
                canvas.paint(text(string, centre_x, centre_y - TEXT_HEIGHT / 2 + offset * (TEXT_HEIGHT + 4),
                                  anchor="centre"), INK)

    # Draw the die outline and name the notch
    canvas.paint(die_region.sized(int(1.5 * STEP)) - die_region, INK)
    notch_box = notch.bbox()
    canvas.paint(text("AES engine", notch_box.center().x / STEP, notch_box.center().y / STEP - TEXT_HEIGHT / 2,
                      anchor="centre"), (110, 110, 110))

    # Mark the pins by interface on their edges
    # Each pin is a short tick pointing out of the die, and each interface on an
    # edge is named once beside its ticks, pushed along the edge where names would
    # overlap and then tied to its ticks by a thin line.
    edges = []
    for index, start in enumerate(outline[:-1]):
        end = outline[index + 1]
        if start != end:
            edges.append((start, end))
    groups = {}
    unplaced = []
    for name, x, y in data["pins"]:
        interface = next(((label, colour) for prefix, label, colour in INTERFACES if name.startswith(prefix)), None)
        if interface is None:
            unplaced.append(name)
            continue
        (x0, y0), (x1, y1) = min(edges, key=lambda edge: distance_to_edge(x, y, edge))
        vertical = x0 == x1
        px, py = to_pixel(x, y)
        outward = outward_direction(die, px, py, vertical)
        if vertical:
            canvas.paint(box(min(px, px + outward * TICK), py - 0.4, max(px, px + outward * TICK), py + 0.4),
                         interface[1], 0.9)
            along = py
        else:
            canvas.paint(box(px - 0.4, min(py, py + outward * TICK), px + 0.4, max(py, py + outward * TICK)),
                         interface[1], 0.9)
            along = px
        key = ((x0, y0, x1, y1), outward, interface)
        groups.setdefault(key, []).append(along)
    if unplaced:
        sys.exit(f"unit picture: no interface for ports {', '.join(unplaced[:5])}")

    by_edge = {}
    for (edge, outward, interface), positions in groups.items():
        by_edge.setdefault((edge, outward), []).append((sum(positions) / len(positions), interface))
    for (edge, outward), labels in by_edge.items():
        x0, y0, x1, y1 = edge
        vertical = x0 == x1
        fixed = to_pixel(x0, y0)[0] if vertical else to_pixel(x0, y0)[1]
        if not vertical and outward > 0:
            level = fixed + TICK + 8
        elif not vertical:
            level = fixed - TICK - 8 - TEXT_HEIGHT
        elif outward > 0:
            level = fixed + TICK + 4 + TEXT_HEIGHT
        else:
            level = fixed - TICK - 4
        placed_end = -1e9
        for want, (label, colour) in sorted(labels):
            length = text_length(label)
            start = max(want - length / 2, placed_end + 14)
            placed_end = start + length
            centre = start + length / 2
            if vertical:
                canvas.paint(text(label, level, start, rotate=True), colour)
            else:
                canvas.paint(text(label, start, level), colour)
            if abs(centre - want) > 2:
                near = fixed + outward * (TICK + 1)
                if vertical:
                    canvas.paint(line([(near, want), (level - outward * 2, start - 2)], 1.0), colour)
                else:
                    label_edge = level - 2 if outward > 0 else level + TEXT_HEIGHT + 2
                    canvas.paint(line([(want, near), (start - 2, label_edge)], 1.0), colour)

    # Draw the legend, largest unit first
    total = sum(units.values())
    column_width = (WIDTH - 2 * MARGIN) / LEGEND_COLUMNS
    for index, unit in enumerate(order):
        column, row = index % LEGEND_COLUMNS, index // LEGEND_COLUMNS
        x = MARGIN + column * column_width
        y = legend_height - 10 - (row + 1) * LEGEND_ROW + 4
        canvas.paint(box(x, y, x + 11, y + 11), colours[unit])
        share = 100 * units[unit] / total
        canvas.paint(text(f"{unit_label(unit)}  {share:.1f}%" if share >= 0.05 else f"{unit_label(unit)}  <0.1%",
                          x + 16, y + 1), INK)

    # Add a 20 um scale bar under the die
    bar = 20 * scale
    y = origin_y - 16
    canvas.paint(box(WIDTH - MARGIN - bar, y, WIDTH - MARGIN, y + 2), INK)
    canvas.paint(text("20 um", WIDTH - MARGIN - bar - 6, y - 3, anchor="right"), INK)

    canvas.write(png_path)
    return WIDTH, height


def smooth(values, width, height):
    """Blur a pixel grid in place with a 1-2-1 kernel along both axes."""
    for y in range(height):
        row = values[y * width:(y + 1) * width]
        for x in range(1, width - 1):
            values[y * width + x] = (row[x - 1] + 2 * row[x] + row[x + 1]) / 4
    for x in range(width):
        column = values[x::width]
        for y in range(1, height - 1):
            values[y * width + x] = (column[y - 1] + 2 * column[y] + column[y + 1]) / 4


def distance_to_edge(x, y, edge):
    (x0, y0), (x1, y1) = edge
    clamp_x = min(max(x, min(x0, x1)), max(x0, x1))
    clamp_y = min(max(y, min(y0, y1)), max(y0, y1))
    return math.hypot(x - clamp_x, y - clamp_y)


def outward_direction(die, x, y, vertical):
    """Return +1 or -1, the direction along x (vertical edge) or y that leaves the die at pixel (x, y)."""
    for sign in (1, -1):
        point = db.Point(int((x + (2 * sign if vertical else 0)) * STEP), int((y + (0 if vertical else 2 * sign)) * STEP))
        if not die.inside(point):
            return sign
    sys.exit(f"unit picture: pin at pixel ({x:.0f}, {y:.0f}) is not on the outline")


def main():
    map_path, png_path = sys.argv[1], sys.argv[2]
    data = read_map(map_path)
    print(f"unit picture: {len(data['cells'])} cells, {len(data['macros'])} macros, {len(data['pins'])} pins "
          f"from {map_path}")
    width, height = draw(data, png_path)
    print(f"unit picture: wrote {png_path} ({width} x {height})")


if __name__ == "__main__":
    main()
