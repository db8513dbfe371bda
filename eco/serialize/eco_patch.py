"""Serialize ECO: finds the cut points in the routed netlist by simulation,
builds the gate-level patch, checks it against the synthesis of the changed
RTL, and writes the edits as OpenROAD commands.

    eco_patch.py --routed 6_final.v --synth banting_disp.v --liberty LIB ... \
        --edits edits.tcl --report patch.txt
"""

import argparse
import collections
import random
import re
import sys

from netlist_sim import MASK, WIDTH, Netlist, bare, read_liberty

LANES = 8
CLASS_LOAD, CLASS_STORE, CLASS_BRANCH = 1, 2, 3


def shape(key, seed):
    """One-hot loop pointers, and mostly small ring register addresses, so that
    the cases reach the states that matter."""
    match = re.match(r'register:(u_former|u_rows)\.(head_q|oldest_q)\[(\d+)\]:QN', key)
    if match:
        count = 8 if match.group(2) == 'head_q' else 4
        generator = random.Random(f'{seed}:onehot:{match.group(2)}')
        picks = [generator.randrange(count) for _ in range(WIDTH)]
        bit = int(match.group(3))
        value = sum(1 << case for case, pick in enumerate(picks) if pick == bit)
        return ~value & MASK
    match = re.match(r'register:u_former\.rules_q\[\d+\]\[(\d+)\]:QN', key)
    if match and seed % 2 == 0:
        # even seeds: few valid, microcoded or group-ending slots, so that
        # runs reach the last candidates
        chance = {0: 2, 4: 2, 5: 4, 6: 4}.get(int(match.group(1)) % 7)
        if chance:
            generator = random.Random(f'{seed}:{key}')
            value = MASK
            for _ in range(chance):
                value &= generator.getrandbits(WIDTH)
            return ~value & MASK
    match = re.match(r'register:u_ring\.cmd_addr\[(\d+)\]:QN', key)
    if match and int(match.group(1)) >= 1:
        generator = random.Random(f'{seed}:{key}')
        value = MASK
        for _ in range(4):
            value &= generator.getrandbits(WIDTH)
        return ~value & MASK
    return None


def former(head, oldest, row_valid, rules):
    """The group former's run, as in the release RTL, for one case."""
    following = [oldest[3], oldest[0], oldest[1], oldest[2]]
    row_a = row_b = 0
    for row in range(4):
        if oldest[row]:
            row_a |= rules[row]
        if following[row]:
            row_b |= rules[row]
    avail_a = any(oldest[row] and row_valid[row] for row in range(4))
    avail_b = any(following[row] and row_valid[row] for row in range(4))
    bits, avail = [], []
    for candidate in range(LANES):
        rule = 0
        available = False
        for slot in range(8):
            if head[slot]:
                if slot + candidate < 8:
                    rule |= (row_a >> (7 * (slot + candidate))) & 0x7f
                    available |= avail_a
                else:
                    rule |= (row_b >> (7 * (slot + candidate - 8))) & 0x7f
                    available |= avail_b
        bits.append(rule)
        avail.append(available)
    valid = [avail[c] and bool(bits[c] & 1) for c in range(LANES)]
    micro = [valid[c] and bool(bits[c] >> 5 & 1) for c in range(LANES)]
    plain = [valid[c] and not micro[c] for c in range(LANES)]
    kind = [bits[c] >> 1 & 7 for c in range(LANES)]
    branch = [plain[c] and kind[c] == CLASS_BRANCH for c in range(LANES)]
    cracked = [plain[c] and not branch[c] and bool(bits[c] >> 4 & 1) for c in range(LANES)]
    ending = [plain[c] and bool(bits[c] >> 6 & 1) for c in range(LANES)]
    load = [plain[c] and kind[c] == CLASS_LOAD for c in range(LANES)]
    store = [plain[c] and kind[c] == CLASS_STORE for c in range(LANES)]
    fixed = [int(plain[c] and kind[c] == 0) + int(cracked[c]) for c in range(LANES)]
    ops = [(2 if cracked[c] else 1) if plain[c] else 0 for c in range(LANES)]
    fits, in_run, closed_before = [], [], []
    ops_sum = load_sum = store_sum = fixed_sum = 0
    closed = False
    run = True
    for c in range(LANES):
        closed_before.append(closed)
        if not valid[c]:
            fit = avail[c] and not closed
        elif micro[c]:
            fit = False
        elif branch[c]:
            fit = not closed and ops_sum <= 4
        else:
            # the RTL adds the load and store counts in two bits
            fit = (not closed and ops_sum + ops[c] <= 5 and (load_sum + load[c]) & 3 <= 2
                   and (store_sum + store[c]) & 3 <= 2 and fixed_sum + fixed[c] <= 4)
        run = run and fit
        fits.append(fit)
        in_run.append(run)
        ops_sum = 7 if ops_sum > 6 else (ops_sum + ops[c]) & 15
        load_sum = 3 if load_sum == 3 else load_sum + load[c]
        store_sum = 3 if store_sum == 3 else store_sum + store[c]
        fixed_sum = 7 if fixed_sum > 5 else (fixed_sum + fixed[c]) & 7
        closed = closed or branch[c] or ending[c]
    return {'plain': plain, 'fits': fits, 'run': in_run, 'closed': closed_before,
            'runplain': [in_run[c] and plain[c] for c in range(LANES)]}


def targets(routed, value):
    registers = routed.registers()

    def state(name):
        return ~value(routed.cells[registers[name]][1]['QN']) & MASK

    head = [state(f'u_former.head_q[{bit}]') for bit in range(8)]
    oldest = [state(f'u_former.oldest_q[{bit}]') for bit in range(4)]
    row_valid = [state(f'u_former.row_valid_q[{bit}]') for bit in range(4)]
    rules = [[state(f'u_former.rules_q[{row}][{bit}]') for bit in range(56)] for row in range(4)]
    found = collections.defaultdict(int)
    for case in range(WIDTH):
        pick = lambda vector: vector >> case & 1
        result = former([pick(v) for v in head], [pick(v) for v in oldest], [pick(v) for v in row_valid],
                        [sum(pick(rules[row][bit]) << bit for bit in range(56)) for row in range(4)])
        for name, flags in result.items():
            for candidate, flag in enumerate(flags):
                if flag:
                    found[f'{name}{candidate}'] |= 1 << case

    # ring side bad address, and the core side's resets
    space, write = state('u_ring.cmd_space'), state('u_ring.cmd_write')
    address = [state(f'u_ring.cmd_addr[{bit}]') for bit in range(16)]
    high = any_bit = 0
    for bit in range(16):
        any_bit |= address[bit]
        if bit >= 10:
            high |= address[bit]
    found['bad'] = (space & high) | (~space & (write | any_bit)) & MASK
    scan_mode = value('scan_mode')
    core_reset_n = (scan_mode & value('rst_n')) | (~scan_mode & state('u_rst_core.timed_n'))
    ring_reset_n = (scan_mode & value('ring_rst_n')) | (~scan_mode & state('u_rst_ring_in_core.timed_n'))
    found['core_reset_n'] = core_reset_n & MASK
    found['core_side_reset'] = (~core_reset_n | ~ring_reset_n | state('u_ring.ring_reset_hold_q[2]')) & MASK
    return found


def find_points(routed, seed=1):
    value = routed.simulate(seed, shape)
    signatures = collections.defaultdict(list)
    for net in list(routed.driver):
        signature = value(net)
        signatures[signature].append((net, 1))
        signatures[~signature & MASK].append((net, 0))
    return {name: signatures.get(signature, []) for name, signature in targets(routed, value).items()}


class Patch:
    def __init__(self, routed):
        self.routed = routed
        self.cells = []
        self.cuts = []
        self.rewires = []
        self.count = 0
        self.group = 'loop'

    def net(self, tag):
        self.count += 1
        return f'eco_serialize_{tag}_{self.count}'

    def cell(self, master, pins, name=None, flavour='L'):
        self.count += 1
        self.cells.append((name or f'eco_serialize_{self.group}_{self.count}', f'{master}_ASAP7_75t_{flavour}', pins))

    def gate(self, master, inputs, tag):
        output = self.net(tag)
        self.cell(master, dict(inputs, Y=output))
        return output


def build(routed, points):
    patch = Patch(routed)
    registers = routed.registers()
    qn = lambda name: routed.cells[registers[name]][1]['QN']

    def roots(hits):
        """Hits that are not buffered or inverted copies of another hit."""
        names = {net for net, _ in hits}
        kept = []
        for net, polarity in hits:
            current = net
            copy = False
            for _ in range(6):
                if current not in routed.driver:
                    break
                cell, pin = routed.driver[current]
                master, pins = routed.cells[cell]
                if not master.startswith(('BUF', 'INV', 'HB')):
                    break
                current = [text for name, text in pins.items() if name != pin][0]
                if current in names:
                    copy = True
                    break
            if not copy:
                kept.append((net, polarity))
        return kept

    def true_net(name):
        for net, polarity in points[name]:
            if polarity == 1:
                return net
        net, _ = points[name][0]
        return patch.gate('INVx1', {'A': net}, 'true')

    for name in ['plain' + str(c) for c in range(LANES - 1)] + ['bad', 'core_side_reset', 'core_reset_n']:
        if not points.get(name):
            sys.exit(f'eco_patch: no net carries {name}')
    for c in range(1, LANES):
        if not points.get(f'run{c}') and not points.get(f'fits{c}'):
            sys.exit(f'eco_patch: no net carries fits{c} or run{c}')

    # new register, on the ring station's core side
    reference = routed.cells[registers['u_ring.core_state[0]']][1]
    serialize_qn = patch.net('serialize_qn')
    serialize_d = patch.net('serialize_d')
    patch.cell('SDFHx1', {'CLK': reference['CLK'], 'D': serialize_d, 'QN': serialize_qn, 'SE': reference['SE']},
               name='u_ring.serialize_q$_DFFE_PP_')
    serialize = patch.gate('INVx3', {'A': serialize_qn}, 'serialize')

    # loop: fits[c] and in_run[c] lose every candidate after the first plain one
    plain = [true_net(f'plain{c}') for c in range(LANES - 1)]
    prefix = [None, plain[0]]
    for c in range(2, LANES):
        prefix.append(patch.gate('OR2x2', {'A': prefix[c - 1], 'B': plain[c - 1]}, f'prefix{c}'))
    keep, cut = {}, {}
    done = set()
    for c in range(1, LANES):
        for kind in ('closed', 'fits', 'run', 'runplain'):
            hits = roots(points.get(f'{kind}{c}', []))
            if kind == 'closed':
                # closed_before[c] gains the term, so it takes an OR
                hits = [(net, 1 - polarity) for net, polarity in hits]
            for net, polarity in hits:
                if net in done:
                    continue
                done.add(net)
                raw = patch.net(f'{kind}{c}_raw')
                patch.cuts.append((net, raw))
                size = 'x4' if len(routed.sinks.get(net, [])) >= 5 else 'x2'
                if polarity == 1:
                    if c not in keep:
                        keep[c] = patch.gate('NAND2x1', {'A': serialize, 'B': prefix[c]}, f'keep{c}')
                    patch.cell('AND2' + size, {'A': raw, 'B': keep[c], 'Y': net}, flavour='SL')
                else:
                    if c not in cut:
                        cut[c] = patch.gate('AND2x2', {'A': serialize, 'B': prefix[c]}, f'cut{c}')
                    patch.cell('OR2' + size, {'A': raw, 'B': cut[c], 'Y': net}, flavour='SL')

    # Drivers of cut nets read the other cut nets' raw values, so that the
    # loop's chains keep their speed and each gate outside them sees one patch.
    raw_of = dict(patch.cuts)
    cut_drivers = {routed.driver[net][0] for net in raw_of}
    for net, raw in patch.cuts:
        for cell, pin in routed.sinks.get(net, []):
            if cell in cut_drivers:
                patch.rewires.append((cell, pin, raw))

    # ring side: register 1 is no longer a bad address
    patch.group = 'ring'
    ring = lambda name: qn('u_ring.' + name)
    zero = [ring(f'cmd_addr[{bit}]') for bit in range(1, 16)]
    low = patch.gate('AND4x1', {'A': zero[0], 'B': zero[1], 'C': zero[2], 'D': zero[3]}, 'address_low')
    middle = patch.gate('AND4x1', {'A': zero[4], 'B': zero[5], 'C': zero[6], 'D': zero[7]}, 'address_middle')
    high = patch.gate('AND4x1', {'A': zero[8], 'B': zero[9], 'C': zero[10], 'D': zero[11]}, 'address_high')
    top = patch.gate('AND4x1', {'A': zero[12], 'B': zero[13], 'C': zero[14], 'D': ring('cmd_space')}, 'address_top')
    bit0 = patch.gate('INVx1', {'A': ring('cmd_addr[0]')}, 'address_bit0')
    register1 = patch.gate('AND5x1', {'A': low, 'B': middle, 'C': high, 'D': top, 'E': bit0}, 'register1')
    for net, polarity in roots(points['bad']):
        raw = patch.net('bad_raw')
        patch.cuts.append((net, raw))
        if polarity == 1:
            other = patch.gate('INVx1', {'A': register1}, 'not_register1')
            patch.cell('AND2x2', {'A': raw, 'B': other, 'Y': net})
        else:
            patch.cell('OR2x2', {'A': raw, 'B': register1, 'Y': net})

    # core side: response data and the register's write
    patch.group = 'core'
    core = lambda name: qn('u_ring.' + name)
    state1 = patch.gate('INVx1', {'A': core('core_state[1]')}, 'state1')
    taken = patch.gate('AND2x2', {'A': state1, 'B': core('core_state[0]')}, 'taken')
    write_or_register1 = patch.gate('NAND2x1', {'A': core('core_cmd_write'), 'B': core('core_cmd_addr[0]')}, 'write_or_register1')
    mask = patch.gate('AND3x1', {'A': taken, 'B': core('core_cmd_space'), 'C': write_or_register1}, 'mask')
    keep_data = patch.gate('INVx1', {'A': mask}, 'keep_data')
    read = patch.gate('AND3x1', {'A': mask, 'B': core('core_cmd_write'), 'C': serialize}, 'read_register1')
    for bit in range(16):
        cell = registers[f'u_ring.core_resp_data[{bit}]']
        old = routed.cells[cell][1]['D']
        if bit == 0:
            new = patch.gate('AO21x1', {'A1': old, 'A2': keep_data, 'B': read}, f'response{bit}')
        else:
            new = patch.gate('AND2x2', {'A': old, 'B': keep_data}, f'response{bit}')
        patch.rewires.append((cell, 'D', new))
    out_of_reset = true_net_polarity(points['core_side_reset'], 0, patch)
    valid = patch.gate('INVx1', {'A': core('core_cmd_valid')}, 'valid')
    write = patch.gate('INVx1', {'A': core('core_cmd_write')}, 'write')
    ready = patch.gate('AND3x1', {'A': out_of_reset, 'B': taken, 'C': valid}, 'write_ready')
    enable = patch.gate('AND3x1', {'A': ready, 'B': core('core_cmd_space'), 'C': write}, 'write_enable')
    data = patch.gate('INVx1', {'A': core('core_cmd_wdata[0]')}, 'write_data')
    hold = patch.gate('INVx1', {'A': enable}, 'hold')
    following = patch.gate('AO22x1', {'A1': enable, 'A2': data, 'B1': hold, 'B2': serialize}, 'next')
    reset_n = [net for net, polarity in points['core_reset_n'] if polarity == 1][0]
    patch.cell('AND2x2', {'A': following, 'B': reset_n, 'Y': serialize_d})
    return patch


def true_net_polarity(hits, wanted, patch):
    """A net of the wanted polarity, or an inverter of the other."""
    for net, polarity in hits:
        if polarity == wanted:
            return net
    return patch.gate('INVx1', {'A': hits[0][0]}, 'flip')


def apply(netlist, patch):
    for net, raw in patch.cuts:
        cell, pin = netlist.driver[net]
        netlist.cells[cell][1][pin] = raw
    for name, master, pins in patch.cells:
        netlist.cells['\\' + name + ' ' if '$' in name or '.' in name else name] = (master, dict(pins))
    for cell, pin, net in patch.rewires:
        netlist.cells[cell][1][pin] = net
    netlist.index()


def check(patched, synth, seeds):
    """Every register's next state and every output but scan_out agree."""
    failures = []
    for seed in seeds:
        left, right = patched.simulate(seed, shape), synth.simulate(seed, shape)
        ours, theirs = patched.registers(), synth.registers()
        missing = sorted(set(theirs) - set(ours))
        differ = [name for name in theirs if name in ours
                  and left(patched.cells[ours[name]][1]['D']) != right(synth.cells[theirs[name]][1]['D'])]
        outputs = [name for name in synth.outputs if not name.startswith('scan_out') and left(name) != right(name)]
        failures.append((seed, len(theirs), missing, differ, outputs))
    return failures


def tcl(patch, path):
    brace = lambda text: '{' + bare(text) + '}'
    lines = ['# Serialize ECO edits, written by eco/serialize/eco_patch.py from the routed netlist',
             'set block [ord::get_db_block]', 'set db [ord::get_db]', 'set eco_insts {}', '',
             'proc eco_net {name} {', '  set net [$::block findNet $name]', '  if {$net eq "NULL"} {',
             '    set net [odb::dbNet_create $::block $name]', '  }', '  return $net', '}', '',
             'proc eco_driver {name} {', '  set net [$::block findNet $name]', '  if {$net eq "NULL"} {',
             '    error "eco: no net $name"', '  }', '  foreach iterm [$net getITerms] {',
             '    if {[$iterm isOutputSignal]} {', '      return $iterm', '    }', '  }',
             '  error "eco: net $name has no driver"', '}', '',
             'proc eco_pin {inst pin} {', '  set iterm [[$::block findInst $inst] findITerm $pin]',
             '  if {$iterm eq "NULL"} {', '    error "eco: no pin $inst/$pin"', '  }', '  return $iterm', '}', '',
             '# drivers of the cut nets move to raw nets']
    for net, raw in patch.cuts:
        lines.append(f'set iterm [eco_driver {brace(net)}]; $iterm disconnect; $iterm connect [eco_net {brace(raw)}]')
    lines += ['', '# new cells']
    for name, master, pins in patch.cells:
        lines.append(f'set inst [odb::dbInst_create $block [$db findMaster {master}] {brace(name)}]; lappend eco_insts $inst')
        for pin, net in pins.items():
            lines.append(f'[$inst findITerm {pin}] connect [eco_net {brace(net)}]')
    lines += ['', '# pins that read new nets']
    for cell, pin, net in patch.rewires:
        lines.append(f'set iterm [eco_pin {brace(cell)} {pin}]; $iterm disconnect; $iterm connect [eco_net {brace(net)}]')
    with open(path, 'w') as file:
        file.write('\n'.join(lines) + '\n')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--routed', required=True)
    parser.add_argument('--synth', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--edits', required=True)
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    routed = Netlist(args.routed, library)
    points = find_points(routed)
    patch = build(routed, points)
    patched = Netlist(args.routed, library)
    apply(patched, patch)
    synth = Netlist(args.synth, library)
    failures = check(patched, synth, seeds=(1, 2, 3, 4, 5, 6, 7, 8))

    report = [f'cells added {len(patch.cells)}, nets cut {len(patch.cuts)}, pins rewired {len(patch.rewires)}']
    for name in sorted(points):
        report.append(f'point {name}: ' + ' '.join(f'{net}{"" if polarity else " (inverted)"}' for net, polarity in points[name][:6]))
    failed = False
    for seed, count, missing, differ, outputs in failures:
        report.append(f'seed {seed}: {WIDTH} cases, {count} registers, {len(missing)} missing, '
                      f'{len(differ)} next states differ, {len(outputs)} outputs differ')
        for name in (missing + differ + outputs)[:10]:
            report.append(f'  differs: {name}')
        failed |= bool(missing or differ or outputs)
    report.append('FAIL' if failed else 'PASS')
    with open(args.report, 'w') as file:
        file.write('\n'.join(report) + '\n')
    print('\n'.join(report[:1] + report[-6:]))
    if failed:
        sys.exit(1)
    tcl(patch, args.edits)


if __name__ == '__main__':
    main()
