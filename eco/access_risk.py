#!/usr/bin/env python3
"""Nets whose kept wires can stop an incremental route"""
import argparse
import re
import sys
from collections import defaultdict


# Read each macro's size and pin rectangles, in microns
def read_lefs(paths):
    macros = {}
    for path in paths:
        macro = pin = layer = None
        size = (0.0, 0.0)
        pins = {}
        in_port = False
        in_obs = False
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == 'MACRO':
                    macro, pins, size = words[1], {}, (0.0, 0.0)
                elif macro is None:
                    continue
                elif key == 'SIZE':
                    size = (float(words[1]), float(words[3]))
                elif key == 'PIN':
                    pin = words[1]
                    pins[pin] = []
                elif key == 'OBS':
                    in_obs = True
                elif key == 'PORT':
                    in_port = True
                elif key == 'LAYER' and (in_port and not in_obs):
                    layer = words[1]
                elif key == 'RECT' and in_port and not in_obs and pin is not None:
                    values = [float(v) for v in words[1:] if re.match(r'^-?[0-9.]+$', v)]
                    if len(values) < 4:
                        raise SystemExit(f'access_risk: unparsed RECT in {path}: {line.strip()}')
                    x0, y0, x1, y1 = values[:4]
                    pins[pin].append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                elif key == 'END' and len(words) > 1:
                    if words[1] == macro:
                        macros[macro] = (size[0], size[1], pins)
                        macro = pin = None
                        in_port = in_obs = False
                    elif pin is not None and words[1] == pin:
                        pin = None
                        in_port = False
                elif key == 'END' and len(words) == 1:
                    if in_port:
                        in_port = False
                    elif in_obs:
                        in_obs = False
    return macros


# Place a pin rectangle of a cell in the block, in database units
def place_rect(rect, width, height, x, y, orient, dbu):
    layer, x0, y0, x1, y1 = rect
    if orient == 'N':
        box = (x0, y0, x1, y1)
    elif orient == 'FS':
        box = (x0, height - y1, x1, height - y0)
    elif orient == 'S':
        box = (width - x1, height - y1, width - x0, height - y0)
    elif orient == 'FN':
        box = (width - x1, y0, width - x0, y1)
    else:
        raise SystemExit(f'access_risk: orientation {orient} is not handled')
    return (layer, x + round(box[0] * dbu), y + round(box[1] * dbu),
            x + round(box[2] * dbu), y + round(box[3] * dbu))


# Find a cell line start + k * step within [low, high]
def crossed(low, high, start, step, count):
    if step <= 0:
        return False
    k = -(-(low - start) // step)
    line = start + k * step
    return line <= high and 0 <= k <= count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('lefs', nargs='+')
    args = parser.parse_args()

    macros = read_lefs(args.lefs)
    if not macros:
        raise SystemExit('access_risk: no MACRO read from the LEF files')

    dbu = None
    grid = {}
    components = {}
    pins = {}
    nets = {}
    section = None
    current = None
    statement = ''
    with open(args.def_path) as def_file:
        for line in def_file:
            text = line.strip()
            if section is None:
                match = re.match(r'^UNITS DISTANCE MICRONS (\d+)', text)
                if match:
                    dbu = int(match.group(1))
                match = re.match(r'^GCELLGRID ([XY]) (-?\d+) DO (\d+) STEP (\d+)', text)
                if match:
                    grid.setdefault(match.group(1), []).append(
                        (int(match.group(2)), int(match.group(4)), int(match.group(3))))
                match = re.match(r'^(COMPONENTS|PINS|NETS) \d+', text)
                if match:
                    section = match.group(1)
                    statement = ''
                continue
            if text.startswith('END ' + section):
                section = None
                continue
            statement += ' ' + text
            if not text.endswith(';'):
                continue
            body, statement = statement.strip(), ''
            if section == 'COMPONENTS':
                match = re.match(r'^- (\S+) (\S+) .*\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)', body)
                if match:
                    components[match.group(1)] = (match.group(2), int(match.group(3)),
                                                  int(match.group(4)), match.group(5))
            elif section == 'PINS':
                match = re.match(r'^- (\S+) ', body)
                layer = re.search(r'\+ LAYER (\S+) (?:MASK \d+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', body)
                place = re.search(r'\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)', body)
                if match and layer and place:
                    if place.group(3) != 'N':
                        raise SystemExit(f'access_risk: block pin {match.group(1)} is not placed N')
                    x, y = int(place.group(1)), int(place.group(2))
                    pins[match.group(1)] = (layer.group(1), x + int(layer.group(2)), y + int(layer.group(3)),
                                            x + int(layer.group(4)), y + int(layer.group(5)))
            elif section == 'NETS':
                match = re.match(r'^- (\S+)', body)
                if not match:
                    raise SystemExit(f'access_risk: unparsed net: {body[:80]}')
                nets[match.group(1)] = body
    if dbu is None or 'X' not in grid or 'Y' not in grid:
        raise SystemExit('access_risk: the DEF has no UNITS or GCELLGRID')
    if not components or not nets:
        raise SystemExit('access_risk: the DEF has no COMPONENTS or NETS')

    # The router cuts kept wires at its workers' edges, which lie on the cell
    # lines. A cut end on a pin whose access points all lie beyond that edge
    # stops it with DRT-1231, so a planar wire over a crossed pin is a risk.
    # Vias of the kept routing do not join a pin to a worker.
    def on_grid_line(rect):
        _, x0, y0, x1, y1 = rect
        return (any(crossed(x0, x1, *g) for g in grid['X'])
                or any(crossed(y0, y1, *g) for g in grid['Y']))

    risky = []
    by_pin = defaultdict(int)
    for name, body in nets.items():
        head, _, routing = body.partition('+ ROUTED')
        if not routing:
            continue
        routing = 'ROUTED' + routing
        terms = re.findall(r'\( (\S+) (\S+) \)', head)
        rects = []
        for inst, term in terms:
            if inst == 'PIN':
                if term in pins:
                    rects.append((pins[term], 'PIN/' + term))
                continue
            if inst not in components:
                raise SystemExit(f'access_risk: net {name} names a component {inst} that is not placed')
            master, x, y, orient = components[inst]
            if master not in macros:
                raise SystemExit(f'access_risk: no LEF for {master}')
            width, height, master_pins = macros[master]
            for rect in master_pins.get(term, []):
                rects.append((place_rect(rect, width, height, x, y, orient, dbu), f'{master}/{term}'))
        rects = [(rect, label) for rect, label in rects if on_grid_line(rect)]
        if not rects:
            continue
        # Planar wires: a layer followed by two points
        found = None
        for layer, x0, y0, x1, y1 in re.findall(
                r'(?:ROUTED|NEW) (\S+) (?:TAPER |STYLE \d+ |MASK \d+ )*\( (-?\d+) (-?\d+)(?: -?\d+)? \) '
                r'\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)', routing):
            x0, y0 = int(x0), int(y0)
            x1 = x0 if x1 == '*' else int(x1)
            y1 = y0 if y1 == '*' else int(y1)
            lx, hx, ly, hy = min(x0, x1), max(x0, x1), min(y0, y1), max(y0, y1)
            for rect, label in rects:
                player, px0, py0, px1, py1 = rect
                if player == layer and lx <= px1 and hx >= px0 and ly <= py1 and hy >= py0:
                    found = label
                    break
            if found:
                break
        if found:
            risky.append(name)
            by_pin[found] += 1

    with open(args.out, 'w') as out:
        for name in risky:
            out.write(name + '\n')
    summary = ', '.join(f'{pin} {count}' for pin, count in sorted(by_pin.items(), key=lambda item: -item[1])[:12])
    print(f'access_risk: {len(risky)} of {len(nets)} nets have a planar wire over a pin that a cell line crosses'
          f' ({summary})')
    return 0


if __name__ == '__main__':
    sys.exit(main())
