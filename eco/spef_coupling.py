#!/usr/bin/env python3
"""Capacitance and coupling partners of the nets on given pins, from a SPEF.

Prints, for the net on each INSTANCE/PIN, its total, ground and coupling
capacitance (pF), the sum of its resistors (ohm), and its largest coupling
partners. Run it on two SPEF files (for example A0's and B0's) to see whether
a net's edge changed with its own wire or with the wires beside it:

    eco/spef_coupling.py A0.spef place39808/A _066607_/A
    eco/spef_coupling.py B0.spef place39808/A _066607_/A

It stops with an error when a pin is on no net of the file.
"""
import argparse
import re
import sys


def read_nets(path, wanted):
    names = {}
    found = {}
    in_map = False
    cur = None
    buf = []
    with open(path) as f:
        for line in f:
            if line.startswith('*NAME_MAP'):
                in_map = True
                continue
            if in_map:
                m = re.match(r'\*(\d+) (\S+)', line)
                if m:
                    names['*' + m.group(1)] = m.group(2).replace('\\', '')
                    continue
                if not line.strip():
                    continue
                in_map = False
            if line.startswith('*D_NET'):
                cur = line.split()
                buf = [line]
                continue
            if cur is not None:
                buf.append(line)
                if line.startswith('*END'):
                    text = ''.join(buf)
                    for m in re.finditer(r'\*I (\S+):(\S+) ', text):
                        key = (names.get(m.group(1), m.group(1)), m.group(2))
                        if key in wanted:
                            found[key] = (names.get(cur[1], cur[1]), float(cur[2]), text)
                    cur = None
    return names, found


def node_net(names, token):
    head = token.split(':')[0]
    return names.get(head, head)


def summary(names, net, total, text):
    section = None
    coupling = {}
    ground = 0.0
    resistance = 0.0
    for line in text.splitlines():
        if line.startswith('*CAP'):
            section = 'cap'
            continue
        if line.startswith('*RES'):
            section = 'res'
            continue
        if line.startswith('*END'):
            break
        f = line.split()
        if section == 'cap' and len(f) == 4:
            a, b = node_net(names, f[1]), node_net(names, f[2])
            other = b if a == net else a
            coupling[other] = coupling.get(other, 0.0) + float(f[3])
        elif section == 'cap' and len(f) == 3:
            ground += float(f[2])
        elif section == 'res' and len(f) == 4:
            resistance += float(f[3])
    return ground, coupling, resistance


def main():
    ap = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    ap.add_argument('spef')
    ap.add_argument('pins', nargs='+', help='INSTANCE/PIN, as reports print them')
    ap.add_argument('--partners', type=int, default=6)
    args = ap.parse_args()
    wanted = {tuple(p.rsplit('/', 1)) for p in args.pins}
    names, found = read_nets(args.spef, wanted)
    missing = sorted('/'.join(k) for k in wanted - set(found))
    if missing:
        sys.exit(f"spef_coupling: no net in {args.spef} reaches {', '.join(missing)}")
    for pin in args.pins:
        net, total, text = found[tuple(pin.rsplit('/', 1))]
        ground, coupling, resistance = summary(names, net, total, text)
        print(f"{pin} net {net}: total {total * 1000:.1f} fF, ground {ground * 1000:.1f} fF, "
              f"coupling {sum(coupling.values()) * 1000:.1f} fF, resistance {resistance:.0f} ohm")
        for other, cap in sorted(coupling.items(), key=lambda x: -x[1])[:args.partners]:
            print(f"    {other} {cap * 1000:.1f} fF")


if __name__ == '__main__':
    main()
