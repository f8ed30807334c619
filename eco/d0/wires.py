#!/usr/bin/env python3
"""Wires changed by an ECO: compare the routing shapes of every net in two DEFs."""

import argparse
import re
import sys


def geometry(routing):
    """The routing with its rule marks left out, as sorted segments and vias."""
    pieces = re.split(r'\s(?=NEW )|^\+ ROUTED ', routing)
    return sorted(' '.join(token for token in piece.replace('NEW ', '').split() if token != 'TAPER')
                  for piece in pieces if piece.strip())


def read_nets(path):
    """Return {net: (use, routing text)} from the NETS section of a DEF."""
    nets = {}
    with open(path) as handle:
        text = handle.read()
    start = re.search(r'^NETS \d+ ;', text, re.M)
    end = text.find('END NETS', start.end() if start else 0)
    if not start or end < 0:
        sys.exit(f'wires: {path} has no NETS section')
    for body in text[start.end():end].split(';'):
        body = body.strip()
        if not body.startswith('- '):
            continue
        name = body.split()[1]
        use = re.search(r'\+ USE (\w+)', body)
        routed = body.find('+ ROUTED')
        routing = ' '.join(body[routed:].split()) if routed >= 0 else ''
        routing = re.sub(r'\+ USE \w+', '', routing).strip()
        nets[name] = (use.group(1) if use else 'SIGNAL', routing, geometry(routing))
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('start', help='DEF before the ECO')
    parser.add_argument('final', help='DEF after the ECO')
    parser.add_argument('--touched', required=True,
                        help='file naming the nets that the ECO was allowed to route, one a line')
    parser.add_argument('--keep', action='append', default=[],
                        help='a net whose wire must be unchanged, whatever the list says')
    parser.add_argument('--window', nargs=4, type=int, metavar=('X0', 'Y0', 'X1', 'Y1'),
                        help='DEF units: an unlisted signal net that the router moved inside this box is '
                             'reported as a neighbour, not failed')
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    with open(args.touched) as handle:
        touched = {line.split()[0] for line in handle if line.strip()}
    print(f'wires: reading {args.start}')
    start = read_nets(args.start)
    print(f'wires: reading {args.final}')
    final = read_nets(args.final)

    changed = sorted(name for name in start
                     if name in final and start[name][2] != final[name][2])
    marked = sorted(name for name in start
                    if name in final and start[name][2] == final[name][2] and start[name][1] != final[name][1])
    removed = sorted(set(start) - set(final))
    added = sorted(set(final) - set(start))
    def inside(name):
        if not args.window:
            return False
        x0, y0, x1, y1 = args.window
        points = [(int(x), int(y)) for version in (start, final)
                  for x, y in re.findall(r'\( (-?\d+) (-?\d+)', re.sub(r'RECT \([^)]*\)', '', version[name][1]).replace('*', '0'))]
        xs = [x for x, _ in points if x]
        ys = [y for _, y in points if y]
        return all(x0 <= x <= x1 for x in xs) and all(y0 <= y <= y1 for y in ys)

    unlisted = [name for name in changed if name not in touched]
    neighbours = [name for name in unlisted if start[name][0] != 'CLOCK' and inside(name)]
    stray = [name for name in unlisted if name not in neighbours]
    kept_changed = [name for name in args.keep if name in changed]
    missing_keep = [name for name in args.keep if name not in start]
    clock_changed = [name for name in changed if start[name][0] == 'CLOCK']

    lines = [f'nets in the start       {len(start)}',
             f'nets with a new wire    {len(changed)}',
             f'  of them clock nets    {len(clock_changed)} {" ".join(clock_changed)}',
             f'nets with new rule marks alone (TAPER), same shapes  {len(marked)}',
             f'nets added              {len(added)}',
             f'nets removed            {len(removed)}',
             f'neighbours moved by the router inside the window  {len(neighbours)}']
    lines += [f'  {name}' for name in neighbours]
    lines += [f'changed, not listed     {len(stray)}']
    lines += [f'  {name}' for name in stray]
    for name in args.keep:
        state = 'missing' if name in missing_keep else 'changed' if name in kept_changed else 'unchanged'
        lines.append(f'held net {name}: {state}')
    with open(args.report, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print('\n'.join(lines))

    if stray or removed or kept_changed or missing_keep:
        print('wires: FAIL')
        return 1
    print('wires: PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
