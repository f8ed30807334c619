"""Draw the layout and routing-use pictures from a layout map."""

import os
import sys

from pictures import heat, write_png

WIDTH = 1000
BACKGROUND = (255, 255, 255)
OUTSIDE = (60, 60, 60)
NOTCH = (150, 150, 150)
MACRO = (235, 150, 40)
MACRO_EDGE = (120, 60, 0)
PIN = (220, 0, 0)


def read_map(path):
    data = {"macros": [], "pins": []}
    with open(path) as stream:
        for line in stream:
            key, *words = line.split()
            if key == "die":
                data["die"] = tuple(float(word) for word in words)
            elif key == "notch":
                data["notch"] = tuple(float(word) for word in words)
            elif key == "grid":
                data["grid"] = (int(words[0]), int(words[1]), float(words[2]))
            elif key in ("density", "usage"):
                data[key] = [float(word) for word in words]
            elif key == "macro":
                data["macros"].append(tuple(float(word) for word in words))
            elif key == "pin":
                data["pins"].append(tuple(float(word) for word in words))
    return data


def shade(value):
    """Map cell density 0..1 to white through dark blue."""
    value = max(0.0, min(1.0, value))
    return (int(255 - 225 * value), int(255 - 200 * value), int(255 - 90 * value))


def draw(data, values, colour, png_path):
    die_width, die_height = data["die"]
    notch_x, notch_y = data["notch"]
    columns, rows, step = data["grid"]
    scale = WIDTH / die_width
    height = int(round(die_height * scale))
    pixels = [[BACKGROUND] * WIDTH for _ in range(height)]

    # Bins, the notch hatched
    for y in range(height):
        micron_y = (height - 1 - y + 0.5) / scale
        row = min(rows - 1, int(micron_y / step))
        for x in range(WIDTH):
            micron_x = (x + 0.5) / scale
            if micron_x >= notch_x and micron_y >= notch_y:
                pixels[y][x] = NOTCH if (x + y) % 8 < 4 else OUTSIDE
                continue
            column = min(columns - 1, int(micron_x / step))
            pixels[y][x] = colour(values[row * columns + column])

    # Macros with their outline
    for x0, y0, x1, y1 in data["macros"]:
        left, right = int(x0 * scale), min(WIDTH - 1, int(x1 * scale))
        top, bottom = height - 1 - int(y1 * scale), height - 1 - int(y0 * scale)
        for y in range(max(0, top), min(height, bottom + 1)):
            for x in range(left, right + 1):
                edge = y in (top, top + 1, bottom, bottom - 1) or x in (left, left + 1, right, right - 1)
                pixels[y][x] = MACRO_EDGE if edge else MACRO

    # Pins as small squares
    for pin_x, pin_y in data["pins"]:
        centre_x, centre_y = int(pin_x * scale), height - 1 - int(pin_y * scale)
        for y in range(centre_y - 2, centre_y + 3):
            for x in range(centre_x - 2, centre_x + 3):
                if 0 <= x < WIDTH and 0 <= y < height:
                    pixels[y][x] = PIN

    write_png(png_path, WIDTH, height, pixels)


def main():
    folder, stem = sys.argv[1], sys.argv[2]
    data = read_map(os.path.join(folder, stem + ".map"))
    layout = os.path.join(folder, stem + "_layout.png")
    draw(data, data["density"], shade, layout)
    print(f"layout map: wrote {layout}")
    if any(data["usage"]):
        congestion = os.path.join(folder, stem + "_congestion.png")
        draw(data, data["usage"], heat, congestion)
        usage = sorted(data["usage"])
        print(f"layout map: wrote {congestion}, track use median {usage[len(usage) // 2]:.2f}, "
              f"99th percentile {usage[int(0.99 * (len(usage) - 1))]:.2f}, peak {usage[-1]:.2f}")
    else:
        print("layout map: the database has no route guides, so no congestion picture")


if __name__ == "__main__":
    main()
