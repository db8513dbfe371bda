"""Early-report ECO: gates each registered finish report where it is
applied, against the record write of the same cycle, with new cells that
the layout step places beside the completion table's east edge. Checks the
patched netlist against the synthesis of the changed RTL, and writes the
edits and the patch's report.

    patch.py --routed 6_final.v --synth banting_disp.v --liberty LIB ... --out DIR
"""

import argparse
import collections
import os
import random
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, '..', 'serialize'))
from netlist_sim import MASK, WIDTH, Netlist, bare, read_liberty  # noqa: E402

REPORTS = 8
TAG_BITS = 6
PREFIX = 'eco_early_report'
INPUTS = {'INVx1_ASAP7_75t_L': ['A'], 'BUFx4_ASAP7_75t_L': ['A'], 'XOR2x1_ASAP7_75t_L': ['A', 'B'],
          'NOR3x1_ASAP7_75t_L': ['A', 'B', 'C'], 'AO31x2_ASAP7_75t_L': ['A1', 'A2', 'A3', 'B']}


def fail(message):
    sys.exit(f'FAIL: early-report patch: {message}')


class Patch:
    def __init__(self):
        self.gates = []
        self.rewires = []
        self.touched = set()

    def gate(self, master, inputs, role):
        name = f'{PREFIX}_{role}'
        output = f'{PREFIX}_{role}_y'
        pins = dict(zip(INPUTS[master], inputs))
        pins['Y'] = output
        self.gates.append((name, master, pins, role))
        self.touched |= set(inputs) | {output}
        return output


# Registers of the completion table

def register(netlist, name):
    matches = [cell for cell in netlist.cells if bare(cell).split('$')[0] == name]
    if len(matches) != 1:
        fail(f'{len(matches)} registers named {name} in the routed netlist')
    cell = matches[0]
    pins = netlist.cells[cell][1]
    if 'QN' not in pins:
        fail(f'register {name} has no QN pin')
    return cell, pins['QN']


def find_registers(netlist):
    found = {'valid': [], 'tag': [], 'write_tag': []}
    for r in range(REPORTS):
        found['valid'].append(register(netlist, f'u_gct.finish_valid_q[{r}]'))
        found['tag'].append([register(netlist, f'u_gct.finish_tag_q[{TAG_BITS * r + k}]')[1]
                             for k in range(TAG_BITS)])
    found['write_tag'] = [register(netlist, f'u_gct.write_tag_q[{k}]')[1] for k in range(TAG_BITS)]
    found['write'] = register(netlist, 'u_gct.write_q')[1]
    return found


def functional_loads(netlist, net):
    """Every pin on the net but scan inputs, which keep the register's own value."""
    loads = []
    for cell, pin in netlist.sinks.get(net, []):
        if pin == 'SI':
            continue
        loads.append((cell, pin))
    if not loads:
        fail(f'{net} has no functional load')
    return loads


# The gates of one report: taken = valid & !(write & tag == write_tag), with
# every register seen through its inverted output. Each write tag bit drives
# the eight reports' XOR2s through a buffer, and after the XOR2s a NOR3 and
# the AO31 that gates the report stand before the report's old loads.

def build(routed, registers):
    patch = Patch()
    write = patch.gate('INVx1_ASAP7_75t_L', [registers['write']], 'write')
    write_tag = [patch.gate('BUFx4_ASAP7_75t_L', [registers['write_tag'][k]], f'write_tag{k}')
                 for k in range(TAG_BITS)]
    for r in range(REPORTS):
        valid_cell, valid_n = registers['valid'][r]
        differ = [patch.gate('XOR2x1_ASAP7_75t_L', [registers['tag'][r][k], write_tag[k]], f'r{r}_differ{k}')
                  for k in range(TAG_BITS)]
        low = patch.gate('NOR3x1_ASAP7_75t_L', differ[:3], f'r{r}_low')
        high = patch.gate('NOR3x1_ASAP7_75t_L', differ[3:], f'r{r}_high')
        taken_n = patch.gate('AO31x2_ASAP7_75t_L', [low, high, write, valid_n], f'r{r}_taken_n')
        for cell, pin in functional_loads(routed, valid_n):
            patch.rewires.append((cell, pin, taken_n))
        patch.touched.add(valid_n)
    return patch


def apply(netlist, patch):
    for name, master, pins, _ in patch.gates:
        netlist.cells[name] = (master, dict(pins))
    for cell, pin, net in patch.rewires:
        netlist.cells[cell][1][pin] = net
    netlist.index()


# Stimulus: in half the cases the record write names the entry of one report,
# so that every report meets its own write often

def make_shape():
    def shape(key, seed):
        match = re.match(r'register:u_gct\.write_tag_q\[(\d+)\]:QN$', key)
        if not match:
            return None
        bit = int(match.group(1))
        report = seed % REPORTS
        tag = random.Random(f'{seed}:register:u_gct.finish_tag_q[{TAG_BITS * report + bit}]:QN').getrandbits(WIDTH)
        own = random.Random(f'{seed}:{key}').getrandbits(WIDTH)
        same = random.Random(f'{seed}:same').getrandbits(WIDTH)
        return (tag & same) | (own & ~same & MASK)
    return shape


def rename_registers(netlist, renamed):
    """Gives a spare flop that an earlier change took the name of the
    register that it holds, as the synthesis of the RTL names it."""
    for instance, name in renamed.items():
        if instance not in netlist.cells:
            fail(f'no instance {instance} to take the name {name}')
        netlist.cells['\\' + name + '$spare'] = netlist.cells.pop(instance)
    netlist.index()
    return netlist


def check(patched, synth, seeds):
    failures = []
    for seed in seeds:
        shape = make_shape()
        left, right = patched.simulate(seed, shape), synth.simulate(seed, shape)
        ours, theirs = patched.registers(), synth.registers()
        missing = sorted(set(theirs) - set(ours))
        differ = [name for name in theirs if name in ours
                  and left(patched.cells[ours[name]][1]['D']) != right(synth.cells[theirs[name]][1]['D'])]
        outputs = [name for name in synth.outputs if not name.startswith('scan_out') and left(name) != right(name)]
        failures.append((seed, len(theirs), missing, differ, outputs))
    return failures


def killed_cases(netlist, registers, seed):
    """Cases of one seed in which some report meets its own write."""
    value = netlist.simulate(seed, make_shape())
    write = ~value(registers['write']) & MASK
    hits = 0
    for r in range(REPORTS):
        same = MASK
        for k in range(TAG_BITS):
            same &= ~(value(registers['tag'][r][k]) ^ value(registers['write_tag'][k])) & MASK
        hits |= same & write & ~value(registers['valid'][r][1])
    return bin(hits).count('1')


# Outputs

def write_edits(patch, path):
    brace = lambda text: '{' + text + '}'
    lines = ['# Early-report ECO edits, written by eco/early_report/patch.py from the routed netlist',
             'set block [ord::get_db_block]', 'set db [ord::get_db]', '',
             'proc eco_net {name} {', '  set net [$::block findNet $name]', '  if {$net eq "NULL"} {',
             '    set net [odb::dbNet_create $::block $name]', '  }', '  return $net', '}', '',
             'proc eco_connect {inst pin net} {', '  set found [$::block findInst $inst]',
             '  if {$found eq "NULL"} {', '    error "eco: no instance $inst"', '  }',
             '  set iterm [$found findITerm $pin]', '  if {$iterm eq "NULL"} {', '    error "eco: no pin $inst/$pin"',
             '  }', '  if {[$iterm getNet] ne "NULL"} {', '    $iterm disconnect', '  }',
             '  $iterm connect [eco_net $net]', '}', '',
             '# new cells', 'set eco_insts {}']
    for name, master, _, _ in patch.gates:
        lines.append(f'lappend eco_insts [odb::dbInst_create $block [$db findMaster {master}] {name}]')
    lines += ['', '# their pins']
    for name, _, pins, _ in patch.gates:
        for pin, net in pins.items():
            lines.append(f'eco_connect {name} {pin} {brace(net)}')
    lines += ['', '# the reports\' loads move to the gated nets']
    for cell, pin, net in patch.rewires:
        lines.append(f'eco_connect {brace(bare(cell))} {pin} {brace(net)}')
    with open(path, 'w') as file:
        file.write('\n'.join(lines) + '\n')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--routed', required=True)
    parser.add_argument('--synth', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--renamed', nargs='*', default=[], help='INSTANCE=REGISTER of spare flops in use')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    library = read_liberty(args.liberty)
    routed = Netlist(args.routed, library)
    synth = Netlist(args.synth, library)
    for master in INPUTS:
        if master not in library:
            fail(f'{master} is not in the Liberty files')

    registers = find_registers(routed)
    patch = build(routed, registers)

    renamed = dict(pair.split('=', 1) for pair in args.renamed)
    patched = Netlist(args.routed, library)
    apply(patched, patch)
    rename_registers(patched, renamed)
    seeds = tuple(range(1, REPORTS + 1))
    failures = check(patched, synth, seeds)
    original = check(rename_registers(Netlist(args.routed, library), renamed), synth, seeds[:1])

    report = ['Early-report patch', '']
    for r in range(REPORTS):
        cell, net = registers['valid'][r]
        report.append(f'report {r}: {bare(cell)} QN {net}, {len(functional_loads(routed, net))} functional loads moved')
    report += ['', 'new cells by master']
    counts = collections.Counter(master for _, master, _, _ in patch.gates)
    for master in sorted(counts):
        report.append(f'  {master:22} {counts[master]:3}')
    report.append(f'  total                  {sum(counts.values()):3}')

    failed = False
    report.append('')
    for seed, count, missing, differ, outputs in original:
        report.append(f'unpatched netlist, seed {seed}: {len(differ)} next states differ from the changed RTL '
                      f'({", ".join(differ[:4])})')
        if not differ:
            report.append('  the check does not see the change')
            failed = True
    for seed, count, missing, differ, outputs in failures:
        report.append(f'seed {seed}: {WIDTH} cases, {killed_cases(routed, registers, seed)} with a report '
                      f'dropped, {count} registers, {len(missing)} missing, {len(differ)} next states differ, '
                      f'{len(outputs)} outputs differ')
        for name in (missing + differ + outputs)[:10]:
            report.append(f'  differs: {name}')
        failed |= bool(missing or differ or outputs)
    report.append('FAIL' if failed else 'PASS')
    with open(os.path.join(args.out, 'patch.txt'), 'w') as file:
        file.write('\n'.join(report) + '\n')
    print('\n'.join(report))
    if failed:
        sys.exit(1)
    write_edits(patch, os.path.join(args.out, 'edits.tcl'))


if __name__ == '__main__':
    main()
