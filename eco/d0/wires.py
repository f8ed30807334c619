#!/usr/bin/env python3
"""Wires changed by an ECO: compare the routing of every net in two DEFs."""

import argparse
import re
import sys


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
        nets[name] = (use.group(1) if use else 'SIGNAL', routing)
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('start', help='DEF before the ECO')
    parser.add_argument('final', help='DEF after the ECO')
    parser.add_argument('--touched', required=True,
                        help='file naming the nets that the ECO was allowed to route, one a line')
    parser.add_argument('--keep', action='append', default=[],
                        help='a net whose wire must be unchanged, whatever the list says')
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    with open(args.touched) as handle:
        touched = {line.split()[0] for line in handle if line.strip()}
    print(f'wires: reading {args.start}')
    start = read_nets(args.start)
    print(f'wires: reading {args.final}')
    final = read_nets(args.final)

    changed = sorted(name for name in start
                     if name in final and start[name][1] != final[name][1])
    removed = sorted(set(start) - set(final))
    added = sorted(set(final) - set(start))
    stray = [name for name in changed if name not in touched]
    kept_changed = [name for name in args.keep if name in changed]
    missing_keep = [name for name in args.keep if name not in start]
    clock_changed = [name for name in changed if start[name][0] == 'CLOCK']

    lines = [f'nets in the start       {len(start)}',
             f'nets with a new wire    {len(changed)}',
             f'  of them clock nets    {len(clock_changed)} {" ".join(clock_changed)}',
             f'nets added              {len(added)}',
             f'nets removed            {len(removed)}',
             f'changed, not listed     {len(stray)}']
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
