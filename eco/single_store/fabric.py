"""The spare fabric left after the single-store change: the spare map
without the used spares (each named in a comment line), the spares left by
region and kind, and the registers that fall below the reach class with the
used spares taken out.

    fabric.py --def 6_final.def --lef LEF.. --map spare_map.tsv --used spares_used.tsv \
        --out spare_map.tsv --report fabric.txt
"""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'scripts'))
import spares  # noqa: E402


def fail(message):
    sys.exit(f'FAIL: single-store fabric: {message}')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--map', required=True)
    parser.add_argument('--used', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--reach-um', type=float, default=15.0)
    parser.add_argument('--min-gates', type=int, default=20)
    parser.add_argument('--min-flops', type=int, default=2)
    parser.add_argument('--registers', default=r'(DFF|SDF|DHL|DLL|ASYNC)')
    args = parser.parse_args()

    try:
        mapped = spares.read_map(args.map)
        used_rows = spares.read_table(args.used, ['instance', 'master', 'cluster', 'region', 'role'], 'used list')
        layout = spares.Layout(args.def_file, args.lef)
    except spares.Unreadable as error:
        fail(str(error))
    used = {fields[0]: fields for _, fields in used_rows}
    missing = sorted(set(used) - set(mapped))
    if missing:
        fail(f'used spares not in the spare map: {" ".join(missing[:5])}')

    # The map of the spares left, the used ones named in comments
    lines = open(args.map).read().splitlines()
    out = [line for line in lines if line.startswith('#')]
    out.append(f'# release 1.3.1 uses {len(used)} spares, which are left out of the rows below:')
    for name in sorted(used, key=spares.sort_key):
        instance, master, cluster, region, role = used[name]
        out.append(f'# used\t{instance}\t{master}\t{cluster}\t{region}\t{role}')
    for line in lines:
        if line.startswith('#') or not line.strip():
            continue
        fields = line.split('\t')
        if fields[2] not in used:
            out.append(line)
    with open(args.out, 'w') as file:
        file.write('\n'.join(out) + '\n')

    # Spares left by region and kind
    report = [f'spare fabric after release 1.3.1: {len(mapped) - len(used)} of {len(mapped)} spares left, '
              f'{len(used)} used']
    held = collections.Counter((row['region'], row['kind']) for row in mapped.values() if row['kind'] != 'tie')
    taken = collections.Counter((mapped[name]['region'], mapped[name]['kind']) for name in used)
    report.append(f'  {"region":10}{"kind":8}{"held":>6}{"used":>6}{"left":>6}')
    for key in sorted(held):
        report.append(f'  {key[0]:10}{key[1]:8}{held[key]:6}{taken[key]:6}{held[key] - taken[key]:6}')

    # Reach of every register with the used spares taken out
    reach = round(args.reach_um * layout.units * 2)
    near = {'gate': collections.defaultdict(list), 'flop': collections.defaultdict(list)}
    for name, row in mapped.items():
        if name in used or row['kind'] == 'tie':
            continue
        centre = layout.centre(name)
        if centre is None:
            fail(f'{name} has no place in {args.def_file}')
        group = 'flop' if row['kind'] == 'flop' else 'gate'
        near[group][(centre[0] // reach, centre[1] // reach)].append(centre)
    registers = []
    for name, (master, _) in layout.cells.items():
        if name in mapped or not re.match(args.registers, master):
            continue
        centre = layout.centre(name)
        if centre is None:
            fail(f'register {name} has no place')
        column, line = centre[0] // reach, centre[1] // reach
        counts = [sum(abs(x - centre[0]) + abs(y - centre[1]) <= reach
                      for step_x in (-1, 0, 1) for step_y in (-1, 0, 1)
                      for x, y in near[group].get((column + step_x, line + step_y), ()))
                  for group in ('gate', 'flop')]
        registers.append((counts[0], counts[1], name))
    if not registers:
        fail(f'no register matches {args.registers}')
    short = sorted(register for register in registers
                   if register[0] < args.min_gates or register[1] < args.min_flops)
    report.append(f'reach within {args.reach_um:g} um with the used spares taken out: {len(registers)} registers, '
                  f'{len(short)} below {args.min_gates} gates or {args.min_flops} flops, '
                  f'fewest {min(r[0] for r in registers)} gates and {min(r[1] for r in registers)} flops')
    for gates, flops, name in short[:10]:
        report.append(f'  {name:52}{gates:5} gates{flops:4} flops')
    with open(args.report, 'w') as file:
        file.write('\n'.join(report) + '\n')
    print('\n'.join(report))


if __name__ == '__main__':
    main()
