"""Puts the routed wiring of the changed nets into the edited DEF, whose every
other net keeps the wiring of release 1.3 line for line.

    splice.py --edited edited.def --routed routed.def --nets changed.txt --out spliced.def
"""

import argparse
import re
import sys


def fail(message):
    sys.exit(f'FAIL: single-store splice: {message}')


def read_nets(lines):
    """Start and end line of the NETS section and of each of its entries."""
    start = next((i for i, line in enumerate(lines) if line.startswith('NETS ')), None)
    end = next((i for i, line in enumerate(lines) if line.startswith('END NETS')), None)
    if start is None or end is None:
        fail('a DEF has no NETS section')
    entries = {}
    index = start + 1
    while index < end:
        match = re.match(r'\s*-\s+(\S+)', lines[index])
        if not match:
            fail(f'unexpected line {index + 1} in NETS: {lines[index].strip()[:60]}')
        first = index
        while not lines[index].rstrip().endswith(';'):
            index += 1
        entries[match.group(1).replace('\\', '')] = (first, index + 1)
        index += 1
    return start, end, entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--edited', required=True)
    parser.add_argument('--routed', required=True)
    parser.add_argument('--nets', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    edited = open(args.edited).read().split('\n')
    routed = open(args.routed).read().split('\n')
    changed = [name for name in open(args.nets).read().split('\n') if name]
    if not changed:
        fail(f'{args.nets} lists no net')

    # Both DEFs must define the same vias, since the new wiring names them
    via_sections = []
    for lines in (edited, routed):
        start = next((i for i, line in enumerate(lines) if line.startswith('VIAS ')), None)
        end = next((i for i, line in enumerate(lines) if line.startswith('END VIAS')), None)
        via_sections.append(lines[start:end] if start is not None else [])
    if via_sections[0] != via_sections[1]:
        fail('the routed DEF defines vias that the edited DEF lacks')

    _, _, ours = read_nets(edited)
    _, _, theirs = read_nets(routed)
    replace = {}
    unrouted = []
    for name in changed:
        if name not in ours:
            fail(f'changed net {name} is not in the edited DEF')
        if name not in theirs:
            fail(f'changed net {name} is not in the routed DEF')
        first, last = theirs[name]
        entry = routed[first:last]
        if not any('+ ROUTED' in line for line in entry) and sum(line.count('( ') for line in entry) > 1:
            unrouted.append(name)
        replace[ours[name][0]] = (ours[name][1], entry)
    if unrouted:
        fail(f'{len(unrouted)} changed nets have no wiring in the routed DEF: {" ".join(unrouted[:5])}')

    out = []
    index = 0
    while index < len(edited):
        if index in replace:
            last, entry = replace[index]
            out += entry
            index = last
        else:
            out.append(edited[index])
            index += 1
    with open(args.out, 'w') as file:
        file.write('\n'.join(out))
    print(f'splice: wiring of {len(replace)} changed nets taken from {args.routed}')


if __name__ == '__main__':
    main()
