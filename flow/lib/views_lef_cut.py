#!/usr/bin/env python3
"""Notched abstract of ide_tx"""

import argparse
import re
import sys
from decimal import Decimal


def number(value):
    text = format(value, "f")
    if "." in text:
        text = text.rstrip("0").rstrip(".")
    return text


def find_notch(outline):
    xs = outline[0::2]
    ys = outline[1::2]
    x1 = max(xs)
    y1 = max(ys)
    if len(outline) != 12 or min(xs) != 0 or min(ys) != 0:
        sys.exit(f"views_lef_cut: the outline {outline} is not a notched rectangle at the origin")
    for x, y in zip(xs, ys):
        if 0 < x < x1 and 0 < y < y1:
            return x1, y1, (x, y, x1, y1)
    sys.exit(f"views_lef_cut: the outline {outline} has no notch")


def overlaps(box, notch):
    return box[0] < notch[2] and box[2] > notch[0] and box[1] < notch[3] and box[3] > notch[1]


def subtract(box, notch):
    if not overlaps(box, notch):
        return [box]
    x0, y0, x1, y1 = box
    nx0, ny0, nx1, ny1 = notch
    pieces = []
    if y0 < ny0:
        pieces.append((x0, y0, x1, ny0))
    if y1 > ny1:
        pieces.append((x0, ny1, x1, y1))
    band_y0 = max(y0, ny0)
    band_y1 = min(y1, ny1)
    if x0 < nx0:
        pieces.append((x0, band_y0, nx0, band_y1))
    if x1 > nx1:
        pieces.append((nx1, band_y0, x1, band_y1))
    return pieces


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--outline", required=True, help="die polygon in um, x y pairs")
    parser.add_argument("abstract")
    parser.add_argument("output")
    args = parser.parse_args()

    outline = [Decimal(value) for value in args.outline.split()]
    width, height, notch = find_notch(outline)
    print(f"views_lef_cut: {args.design} is {number(width)} x {number(height)} um, "
          f"notch {' '.join(number(value) for value in notch)}")

    with open(args.abstract) as abstract:
        lines = abstract.read().split("\n")

    # Find the macro and its obstructions
    try:
        macro_start = lines.index(f"MACRO {args.design}")
        macro_end = lines.index(f"END {args.design}", macro_start)
    except ValueError:
        sys.exit(f"views_lef_cut: {args.abstract} has no macro {args.design}")
    obs_starts = [i for i in range(macro_start, macro_end) if lines[i].strip() == "OBS"]
    if len(obs_starts) != 1:
        sys.exit(f"views_lef_cut: {args.abstract} has {len(obs_starts)} OBS sections in {args.design}")
    obs_start = obs_starts[0]
    obs_end = next(i for i in range(obs_start, macro_end) if lines[i].strip() == "END")

    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", "\n".join(lines[macro_start:obs_start]), re.M)
    if not size or (Decimal(size[1]), Decimal(size[2])) != (width, height):
        sys.exit(f"views_lef_cut: the SIZE of {args.design} is not {number(width)} BY {number(height)}")

    # Refuse pin shapes in the notch
    # A pin over the notch would be cut off from the block, so the outline is wrong.
    pin = None
    for line in lines[macro_start:obs_start]:
        fields = line.split()
        if fields[:1] == ["PIN"]:
            pin = fields[1]
        elif fields[:1] == ["RECT"]:
            values = [Decimal(value) for value in fields[1:] if value not in ("MASK", ";")][-4:]
            if overlaps(tuple(values), notch):
                sys.exit(f"views_lef_cut: pin {pin} has a shape {fields[1:-1]} in the notch")
        elif fields[:1] == ["VIA"]:
            x, y = Decimal(fields[1]), Decimal(fields[2])
            if notch[0] < x < notch[2] and notch[1] < y < notch[3]:
                sys.exit(f"views_lef_cut: pin {pin} has a via at ({x}, {y}) in the notch")

    # Cut every obstruction to the notched outline
    cut = [lines[obs_start]]
    cut.append("    LAYER OVERLAP ;")
    cut.append("      POLYGON " + " ".join(number(value) for value in outline) + " ;")
    rects_in = 0
    rects_out = 0
    layer = None
    for line in lines[obs_start + 1:obs_end]:
        fields = line.split()
        if fields[:1] == ["LAYER"]:
            layer = fields[1]
            if layer == "OVERLAP":
                sys.exit(f"views_lef_cut: {args.abstract} already has an OVERLAP obstruction")
            cut.append(line)
        elif fields[:1] == ["RECT"] and fields[1] != "MASK":
            rects_in += 1
            box = tuple(Decimal(value) for value in fields[1:5])
            for piece in subtract(box, notch):
                cut.append("      RECT " + " ".join(number(value) for value in piece) + " ;")
                rects_out += 1
        elif fields[:1] in (["RECT"], ["POLYGON"]):
            sys.exit(f"views_lef_cut: cannot cut '{line.strip()}' on layer {layer}")
        else:
            cut.append(line)
    cut.append(lines[obs_end])

    with open(args.output, "w") as output:
        output.write("\n".join(lines[:obs_start] + cut + lines[obs_end + 1:]))
    print(f"views_lef_cut: cut {rects_in} obstruction rectangles into {rects_out}, "
          f"added the OVERLAP outline, wrote {args.output}")


if __name__ == "__main__":
    main()
