"""GHASH region density of a placed database, from its unit map."""

import sys
from collections import defaultdict

BIN = 10.8


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: ghash_region.py UNITS_FILE")
    path = sys.argv[1]
    cells = defaultdict(float)
    ghash = defaultdict(float)
    macro = defaultdict(float)
    total_ghash = 0.0
    outline = None
    count = 0

    # Spread each box over the bins it overlaps
    def spread(grid, box):
        x0, y0, x1, y1 = box
        for column in range(int(x0 // BIN), int(x1 // BIN) + 1):
            width = min(x1, (column + 1) * BIN) - max(x0, column * BIN)
            if width <= 0:
                continue
            for row in range(int(y0 // BIN), int(y1 // BIN) + 1):
                height = min(y1, (row + 1) * BIN) - max(y0, row * BIN)
                if height > 0:
                    grid[(column, row)] += width * height

    with open(path) as units:
        for line in units:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "outline":
                outline = [float(value) for value in fields[1:]]
            elif fields[0] == "macro":
                spread(macro, [float(value) for value in fields[3:7]])
            elif fields[0] == "cell":
                box = [float(value) for value in fields[2:6]]
                spread(cells, box)
                count += 1
                if fields[1] == "u_ghash":
                    spread(ghash, box)
                    total_ghash += (box[2] - box[0]) * (box[3] - box[1])
    if outline is None or count == 0:
        sys.exit(f"ghash region: {path} has no outline or no cells")

    # Take the bins where GHASH holds most of the cell area
    region = [key for key in cells if ghash[key] >= 0.5 * cells[key]]
    if not region:
        sys.exit("ghash region: no bin is mostly GHASH")
    area = len(region) * BIN * BIN
    free = area - sum(macro[key] for key in region)
    cell_area = sum(cells[key] for key in region)
    ghash_area = sum(ghash[key] for key in region)
    everywhere = sum(cells.values())
    print(f"ghash region: {len(region)} bins of {BIN} um where GHASH holds half the cell area or more, "
          f"{area:.0f} um2 ({free:.0f} um2 free of macros)")
    print(f"ghash region: cell density {100 * cell_area / free:.1f}%, "
          f"GHASH {100 * ghash_area / cell_area:.1f}% of its cells, "
          f"{100 * ghash_area / total_ghash:.1f}% of GHASH's {total_ghash:.0f} um2")
    print(f"ghash region: all {count} cells {everywhere:.0f} um2")


if __name__ == "__main__":
    main()
