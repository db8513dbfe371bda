"""Single-store ECO from the spare fabric of release 1.3: finds the loop's cut
nets and the ring station's nets in the routed netlist by simulation, builds
the patch from spare cells by kind and place, checks it against the synthesis
of the changed RTL, and writes the edits, the chain list and the dry run's
report.

    patch.py --routed 6_final.v --synth banting_disp.v --liberty LIB ... \
        --def 6_final.def --spare-map spare_map.tsv --chains scan_chains.tsv \
        --out DIR
"""

import argparse
import collections
import os
import random
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'serialize'))
from netlist_sim import MASK, WIDTH, Netlist, bare, read_liberty  # noqa: E402

LANES = 8
CLASS_LOAD, CLASS_STORE, CLASS_BRANCH = 1, 2, 3
INPUTS = {'inv': ['A'], 'buf': ['A'], 'nand2': ['A', 'B'], 'nor2': ['A', 'B'],
          'aoi21': ['A1', 'A2', 'B'], 'oai21': ['A1', 'A2', 'B'], 'xor2': ['A', 'B']}
# A wanted kind can be made from another spare with inputs joined: a NOR2
# from an AOI21, a NAND2 from an OAI21, an inverter from a NAND2 or NOR2
SUBSTITUTES = {
    'nor2': [('aoi21', {'A1': 'A', 'A2': 'A', 'B': 'B'})],
    'nand2': [('oai21', {'A1': 'A', 'A2': 'A', 'B': 'B'})],
    'inv': [('nand2', {'A': 'A', 'B': 'A'}), ('nor2', {'A': 'A', 'B': 'A'})],
}
SUBSTITUTE_PENALTY_UM = 3.0
LOGIC_REGIONS = ('former', 'grid', 'fill', 'channel', 'trunk')
RING_REGIONS = ('ring', 'grid', 'fill', 'channel')
CONTROL_NAME = 'u_ring.single_store_q'
FORMER_REACH_UM = 6.0
BUFFER_SPACING_UM = 35.0
LOAD_COST_PS = 8.0
# Cut forms: the driver kind, and whether the cut net is forced low or high
# where the store goes. The term of every form but an inverter's low cut
# passes one gate more.
FORMS = [('inv_and', 'INV'), ('nand2_and', 'NAND2'), ('inv_or', 'INV'), ('nor2_or', 'NOR2')]
FORM_COST_PS = {'inv_and': 0.0, 'nand2_and': 40.0, 'inv_or': 30.0, 'nor2_or': 30.0}
FROZEN_LAYER = re.compile(r'\bM7\b|VIA67')


def fail(message):
    sys.exit(f'FAIL: single-store patch: {message}')


# Stimulus

def make_shape(single_store, serialize):
    """One-hot pointers, rule bits with many stores and invalid slots so that
    runs reach the last candidates, and the taken state in half the cases.
    The two controls come from the functions given."""
    def shape(key, seed):
        if 'single_store_q' in key:
            return single_store(seed)
        if 'serialize_q' in key:
            return serialize(seed)
        match = re.match(r'register:(u_former|u_rows)\.(head_q|oldest_q)\[(\d+)\]:QN', key)
        if match:
            count = 8 if match.group(2) == 'head_q' else 4
            generator = random.Random(f'{seed}:onehot:{match.group(2)}')
            picks = [generator.randrange(count) for _ in range(WIDTH)]
            value = sum(1 << case for case, pick in enumerate(picks) if pick == int(match.group(3)))
            return ~value & MASK
        match = re.match(r'register:u_former\.rules_q\[\d+\]\[(\d+)\]:QN', key)
        if match:
            chance = {0: 0.5, 1: 0.1, 2: 0.75, 3: 0.1, 4: 0.15, 5: 0.03, 6: 0.03}[int(match.group(1)) % 7]
            if seed % 3 == 2:
                chance = 0.5
            generator = random.Random(f'{seed}:{key}')
            return ~sum(1 << case for case in range(WIDTH) if generator.random() < chance) & MASK
        match = re.match(r'register:u_ring\.core_state\[(\d+)\]:QN', key)
        if match:
            generator = random.Random(f'{seed}:core_state')
            states = [2 if generator.random() < 0.5 else generator.randrange(4) for _ in range(WIDTH)]
            return ~sum(1 << case for case, state in enumerate(states) if state >> int(match.group(1)) & 1) & MASK
        return None
    return shape


def constant(level):
    return lambda seed: 0 if level else MASK


def random_control(chance, tag):
    def bits(seed):
        generator = random.Random(f'{seed}:{tag}')
        return ~sum(1 << case for case in range(WIDTH) if generator.random() < chance) & MASK
    return bits


# The group former of the release RTL, per case

def former(head, oldest, row_valid, rules):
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
    flags = collections.defaultdict(list)
    ops_sum = load_sum = store_sum = fixed_sum = 0
    closed = False
    run = True
    stores = 0
    for c in range(LANES):
        if not valid[c]:
            fit = avail[c] and not closed
        elif micro[c]:
            fit = False
        elif branch[c]:
            fit = not closed and ops_sum <= 4
        else:
            fit = (not closed and ops_sum + ops[c] <= 5 and (load_sum + load[c]) & 3 <= 2
                   and (store_sum + store[c]) & 3 <= 2 and fixed_sum + fixed[c] <= 4)
        flags['plain'].append(plain[c])
        flags['store'].append(store[c])
        flags['kill'].append(store[c] and stores > 0)
        flags['twostores'].append(stores + store[c] >= 2)
        flags['before'].append(run)
        run = run and fit
        ops_sum = 7 if ops_sum > 6 else (ops_sum + ops[c]) & 15
        load_sum = 3 if load_sum == 3 else load_sum + load[c]
        store_sum = 3 if store_sum == 3 else store_sum + store[c]
        fixed_sum = 7 if fixed_sum > 5 else (fixed_sum + fixed[c]) & 7
        closed = closed or branch[c] or ending[c]
        stores += store[c]
    return flags


class Design:
    def __init__(self, netlist, seed, shape):
        self.netlist = netlist
        self.value = netlist.simulate(seed, shape)
        self.registers = netlist.registers()

    def state(self, name):
        return ~self.value(self.netlist.cells[self.registers[name]][1]['QN']) & MASK

    def d_value(self, name):
        return self.value(self.netlist.cells[self.registers[name]][1]['D'])

    def former_flags(self):
        head = [self.state(f'u_former.head_q[{bit}]') for bit in range(8)]
        oldest = [self.state(f'u_former.oldest_q[{bit}]') for bit in range(4)]
        row_valid = [self.state(f'u_former.row_valid_q[{bit}]') for bit in range(4)]
        rules = [[self.state(f'u_former.rules_q[{row}][{bit}]') for bit in range(56)] for row in range(4)]
        found = collections.defaultdict(int)
        for case in range(WIDTH):
            pick = lambda vector: vector >> case & 1
            result = former([pick(v) for v in head], [pick(v) for v in oldest], [pick(v) for v in row_valid],
                            [sum(pick(rules[row][bit]) << bit for bit in range(56)) for row in range(4)])
            for name, values in result.items():
                for candidate, flag in enumerate(values):
                    if flag:
                        found[f'{name}{candidate}'] |= 1 << case
        return found

    def ring_flags(self):
        scan_mode = self.value('scan_mode')
        core_reset_n = (scan_mode & self.value('rst_n')) | (~scan_mode & self.state('u_rst_core.timed_n'))
        ring_reset_n = (scan_mode & self.value('ring_rst_n')) | (~scan_mode & self.state('u_rst_ring_in_core.timed_n'))
        side_reset = ~core_reset_n | ~ring_reset_n | self.state('u_ring.ring_reset_hold_q[2]')
        taken = self.state('u_ring.core_state[1]') & ~self.state('u_ring.core_state[0]')
        space, write = self.state('u_ring.core_cmd_space'), self.state('u_ring.core_cmd_write')
        return {
            'write_enable': ~side_reset & taken & self.state('u_ring.core_cmd_valid') & ~space & write & MASK,
            'core_reset_n': core_reset_n & MASK,
            'read_register1': taken & ~space & ~write & self.state('u_ring.core_cmd_addr[0]') & MASK,
            'write_data1': self.state('u_ring.core_cmd_wdata[1]'),
            'taken': taken & MASK,
            'address0': self.state('u_ring.core_cmd_addr[0]'),
        }


class Cone:
    """Gate table of a netlist, to simulate again only what forced nets reach."""

    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.gates = {}
        compiled = {}
        for cell, (master, pins) in netlist.cells.items():
            if master not in library or netlist.is_register(master):
                continue
            for pin, (direction, function) in library[master].items():
                if direction != 'output' or function is None or pin not in pins:
                    continue
                inputs = [name for name, (kind, _) in library[master].items() if kind == 'input' and name in pins]
                key = (function, tuple(inputs))
                if key not in compiled:
                    expression = function.replace('!', '~').replace('*', '&').replace('+', '|')
                    expression = re.sub(r'\b([A-Za-z_]\w*)\b',
                                        lambda word: f'v[{inputs.index(word.group(1))}]', expression)
                    compiled[key] = eval(f'lambda v: ({expression}) & MASK', {'MASK': MASK})
                self.gates[pins[pin]] = (compiled[key], [pins[name] for name in inputs], cell)
        self.level = {}
        for net in self.gates:
            stack = [net]
            while stack:
                current = stack[-1]
                if current in self.level:
                    stack.pop()
                elif current not in self.gates:
                    self.level[current] = 0
                    stack.pop()
                else:
                    missing = [name for name in self.gates[current][1] if name not in self.level]
                    if missing:
                        stack.extend(missing)
                    else:
                        self.level[current] = 1 + max([self.level[name] for name in self.gates[current][1]], default=0)
                        stack.pop()

    def fanout(self, net):
        reached = {net}
        frontier = [net]
        while frontier:
            current = frontier.pop()
            for cell, _ in self.netlist.sinks.get(current, []):
                master, pins = self.netlist.cells[cell]
                if master not in self.library or self.netlist.is_register(master):
                    continue
                for pin, text in pins.items():
                    if self.netlist.is_output(master, pin) and text in self.gates and text not in reached:
                        reached.add(text)
                        frontier.append(text)
        return reached

    def force(self, value, forced):
        nets = set()
        for net in forced:
            nets |= self.fanout(net)
        values = {}
        for net in sorted(nets, key=lambda name: self.level.get(name, 0)):
            if net in forced:
                values[net] = forced[net]
            else:
                function, inputs, _ = self.gates[net]
                values[net] = function([values[name] if name in values else value(name) for name in inputs])
        return values

    def master(self, net):
        return self.netlist.cells[self.gates[net][2]][0] if net in self.gates else ''


def exact_hits(netlist, value, target):
    hits = []
    for net in netlist.driver:
        signature = value(net)
        if signature == target:
            hits.append((net, 1))
        elif signature == ~target & MASK:
            hits.append((net, 0))
    return hits


def root(netlist, hits):
    """A hit that is not a buffered or inverted copy of another, true polarity first."""
    names = {net for net, _ in hits}
    kept = []
    for net, polarity in hits:
        current = net
        copy = False
        for _ in range(6):
            if current not in netlist.driver:
                break
            cell, pin = netlist.driver[current]
            master, pins = netlist.cells[cell]
            if not master.startswith(('BUF', 'INV', 'HB')):
                break
            current = [text for name, text in pins.items() if name != pin][0]
            if current in names:
                copy = True
                break
        if not copy:
            kept.append((net, polarity))
    return sorted(kept, key=lambda hit: (-hit[1], hit[0]))


# Loop cut points

def find_loop(routed, synth, cone, seeds, timing, avoid):
    """Store flags, count terms and, for each candidate c, the net that takes
    the cut: forced low where c's store follows an earlier store, it gives
    every register the changed RTL's next state on the cases where c is the
    first store to go and the run reaches c."""
    shape = make_shape(constant(1), constant(0))
    runs = []
    for seed in seeds:
        ours, theirs = Design(routed, seed, shape), Design(synth, seed, shape)
        targets = {}
        for name in theirs.registers:
            if name in ours.registers and name != 'u_ring.core_resp_data[1]':
                targets[name] = theirs.d_value(name)
        differ = [name for name in targets if ours.d_value(name) != targets[name]]
        runs.append((ours, ours.former_flags(), targets, differ))
    ours, found, targets, differ = runs[0]
    by_d = collections.defaultdict(list)
    for name in targets:
        by_d[routed.cells[ours.registers[name]][1]['D']].append(name)

    stores = []
    for c in range(LANES):
        hits = [hit for hit in root(routed, exact_hits(routed, ours.value, found[f'store{c}'])) if hit[1] == 1]
        if not hits:
            fail(f'no net carries the store flag of candidate {c}')
        stores.append(hits[0][0])
    plains = []
    for c in range(LANES):
        hits = [hit for hit in root(routed, exact_hits(routed, ours.value, found[f'plain{c}'])) if hit[1] == 1]
        if not hits:
            fail(f'no net carries the plain flag of candidate {c}')
        plains.append(hits[0][0])

    counts = {}
    for c in range(2, LANES):
        hits = masked = [(net, polarity) for net, polarity in
                         masked_hits(cone, ours.value, found[f'twostores{c}'], found[f'before{c}'])]
        counts[c] = masked[0] if masked else None

    reach = set()
    for net in plains + stores:
        reach |= cone.fanout(net)
    cuts = {}
    earlier = [0] * len(runs)
    for c in range(1, LANES):
        cases = []
        for index, (design, flags, wanted, changed) in enumerate(runs):
            kill = flags[f'kill{c}']
            mask = kill & ~earlier[index] & flags[f'before{c}'] & MASK
            earlier[index] |= kill
            cases.append((design, kill, mask, wanted, changed))
        if not any(mask for _, _, mask, _, _ in cases):
            fail(f'the stimulus gives no case in which candidate {c} is the first store to go')
        working = []
        for net in sorted(reach):
            if net not in cone.gates or net not in timing:
                continue
            master = cone.master(net)
            driver_pins = routed.cells[cone.gates[net][2]][1]
            kinds = [kind for kind, prefix in FORMS if master.startswith(prefix)]
            if not kinds or net in avoid or any(driver_pins.get(pin) in avoid for pin in ('A', 'B')):
                continue
            for form in kinds:
                level = 0 if form.endswith('_and') else 1
                good = True
                for design, kill, mask, wanted, changed in cases:
                    value = design.value(net)
                    forced = cone.force(design.value, {net: value & ~kill & MASK if level == 0 else value | kill})
                    for name in changed:
                        d_net = routed.cells[design.registers[name]][1]['D']
                        if (forced.get(d_net, design.value(d_net)) ^ wanted[name]) & mask:
                            good = False
                            break
                    if good:
                        for d_net in forced:
                            for name in by_d.get(d_net, []):
                                if (forced[d_net] ^ wanted[name]) & mask:
                                    good = False
                    if not good:
                        break
                if good:
                    working.append((net, form))
        if not working:
            fail(f'no inverter, NAND2 or NOR2 output in the fan-out of candidate {c} takes the cut')

        # latest required time first, less a cost per load and per gate that
        # the form adds to the term's path
        def score(entry):
            net, form = entry
            return sum(timing[net]) - LOAD_COST_PS * len(routed.sinks.get(net, [])) - FORM_COST_PS[form]
        working.sort(key=lambda entry: (-score(entry), cone.level[entry[0]], entry))
        cuts[c] = working[0]
        cuts[f'all{c}'] = working
    return stores, counts, cuts, len(differ)


def masked_hits(cone, value, target, mask):
    hits = []
    for net in cone.gates:
        signature = value(net)
        if not (signature ^ target) & mask:
            hits.append((net, 1))
        elif not (~signature ^ target) & mask & MASK:
            hits.append((net, 0))
    # the inverted count first: a NOR2 with the inverted control makes the term
    return sorted(hits, key=lambda hit: (hit[1], cone.level[hit[0]], hit[0]))


def find_ring(routed, seed):
    shape = make_shape(random_control(0.5, 'single_store'), random_control(0.5, 'serialize'))
    ours = Design(routed, seed, shape)
    points = {}
    for name, target in ours.ring_flags().items():
        hits = root(routed, exact_hits(routed, ours.value, target))
        if not hits and name in ('write_enable', 'core_reset_n', 'taken'):
            fail(f'no net carries {name}')
        points[name] = hits
    return points


def nets_on_frozen_layers(path):
    """Nets whose wiring has a shape on M7 or a V6 via, which must not be
    routed again."""
    nets = set()
    current = None
    inside = False
    with open(path) as file:
        for line in file:
            if line.startswith('NETS '):
                inside = True
            elif line.startswith('END NETS'):
                break
            elif inside:
                match = re.match(r'\s*-\s+(\S+)', line)
                if match:
                    current = match.group(1).replace('\\', '')
                if FROZEN_LAYER.search(line):
                    nets.add(current)
    if not inside:
        fail(f'{path} has no NETS section')
    return nets


def read_timing(path):
    timing = {}
    with open(path) as file:
        file.readline()
        for line in file:
            net, arrival, slack = line.rstrip('\n').split('\t')
            timing[net] = (float(arrival), float(slack))
    if not timing:
        fail(f'{path} holds no timing')
    return timing


# Spares and places

def read_spare_map(path):
    spares = []
    with open(path) as file:
        for line in file:
            if line.startswith('#') or line.startswith('cluster\t'):
                continue
            cluster, region, instance, master, kind, vt, x, y, branch = line.rstrip('\n').split('\t')
            spares.append({'cluster': cluster, 'region': region, 'instance': instance, 'master': master,
                           'kind': kind, 'vt': vt, 'x': float(x), 'y': float(y), 'branch': branch})
    if not spares:
        fail(f'{path} lists no spare')
    return spares


def read_places(path):
    places = {}
    units = 1000
    in_components = False
    with open(path) as file:
        for line in file:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = int(line.split()[3])
            elif line.startswith('COMPONENTS'):
                in_components = True
            elif line.startswith('END COMPONENTS'):
                break
            elif in_components:
                match = re.match(r'\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', line)
                if match:
                    name = match.group(1).replace('\\', '')
                    places[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
    if not places:
        fail(f'{path} has no placed component')
    return places


class Patch:
    def __init__(self, routed, spares, places):
        self.routed = routed
        self.spares = spares
        self.places = places
        self.free = {spare['instance']: spare for spare in spares}
        self.gates = []
        self.rewires = []
        self.opened = []
        self.touched = set()
        self.count = 0
        self.where = {}
        self.meta = []
        self.fixed_places = {}
        self.static = set()

    def net(self, tag):
        self.count += 1
        return f'eco_single_store_{tag}_{self.count}'

    def place_of_net(self, net):
        if net in self.where:
            return self.where[net]
        if net in self.routed.driver:
            cell = bare(self.routed.driver[net][0])
            if cell in self.places:
                return self.places[cell]
        return None

    def take(self, kind, anchor, regions, prefer_former=False):
        best = None
        substitutes = {other for other, _ in SUBSTITUTES.get(kind, [])}
        for spare in self.free.values():
            if spare['kind'] != kind and spare['kind'] not in substitutes or spare['region'] not in regions:
                continue
            distance = abs(spare['x'] - anchor[0]) + abs(spare['y'] - anchor[1])
            if spare['kind'] != kind:
                distance += SUBSTITUTE_PENALTY_UM
            if prefer_former and spare['region'] == 'former' and distance <= FORMER_REACH_UM:
                distance -= 1000
            if best is None or distance < best[0]:
                best = (distance, spare)
        if best is None:
            fail(f'no free {kind} spare in {", ".join(regions)} is left')
        spare = best[1]
        del self.free[spare['instance']]
        return spare

    def gate(self, kind, inputs, role, regions=LOGIC_REGIONS, anchor=None, output=None, prefer_former=False,
             spare=None):
        if spare is not None:
            anchor = (spare['x'], spare['y'])
        if anchor is None:
            points = [self.place_of_net(net) for net in inputs]
            points = [point for point in points if point]
            if not points:
                fail(f'a {kind} of {role} has no placed input')
            anchor = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        fixed = role.startswith(('cut', 'control_n_buffer'))
        if spare is None:
            spare = self.take(kind, anchor, regions, prefer_former)
        output = output or self.net(role)
        pins = dict(zip(INPUTS[kind], inputs))
        pins['Y'] = output
        self.gates.append((spare, pins, role))
        self.meta.append((kind, regions, prefer_former, fixed))
        self.where[output] = (spare['x'], spare['y'])
        for net in inputs:
            self.touched.add(net)
        self.touched.add(output)
        return output


    def physical(self, index):
        """The gate's pins on the spare it took."""
        spare, pins, _ = self.gates[index]
        kind = self.meta[index][0]
        if spare['kind'] == kind:
            return dict(pins)
        mapping = dict(SUBSTITUTES[kind])[spare['kind']]
        result = {pin: pins[logical] for pin, logical in mapping.items()}
        result['Y'] = pins['Y']
        return result

    def refine(self, rounds=6):
        """Moves each free gate to the spare of its kind nearest to the
        mean place of its inputs' drivers and its loads, a few times over."""
        for _ in range(rounds):
            for index, (spare, pins, role) in enumerate(self.gates):
                kind, regions, prefer_former, fixed = self.meta[index]
                if fixed:
                    continue
                # the control is static, so its wire may be long
                points = [self.place_of_net(pins[pin]) for pin in INPUTS[kind] if pins[pin] not in self.static]
                output = pins['Y']
                for other_spare, other_pins, _ in self.gates:
                    if output in [net for pin, net in other_pins.items() if pin != 'Y']:
                        points.append((other_spare['x'], other_spare['y']))
                points += [self.fixed_places[output]] if output in self.fixed_places else []
                points = [point for point in points if point]
                target = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
                self.free[spare['instance']] = spare
                chosen = self.take(kind, target, regions, prefer_former)
                self.gates[index] = (chosen, pins, role)
                self.where[output] = (chosen['x'], chosen['y'])

    def finish(self):
        for spare, pins, role in self.gates:
            kind = spare['kind']
            self.touched |= {net for pin, net in self.routed.cells[spare['instance']][1].items()
                             if pin in INPUTS[kind]}


def build(routed, stores, counts, cuts, ring, spares, places, chains, avoid):
    patch = Patch(routed, spares, places)
    registers = routed.registers()

    def qn(name):
        return routed.cells[registers[name]][1]['QN']

    # The flop: a ring cluster spare on the ring station's core-side branch
    reference = places[bare(registers['u_ring.serialize_q'])] if 'u_ring.serialize_q' in registers else None
    if reference is None:
        fail('the routed netlist has no u_ring.serialize_q')
    flops = [spare for spare in spares if spare['kind'] == 'flop' and spare['branch'] == 'u_cg_ringcore.u_icg']
    if not flops:
        fail('the spare map lists no flop on the u_cg_ringcore branch')
    flop = min(flops, key=lambda spare: abs(spare['x'] - reference[0]) + abs(spare['y'] - reference[1]))
    del patch.free[flop['instance']]
    patch.touched |= {net for pin, net in routed.cells[flop['instance']][1].items() if pin in ('D', 'SE', 'SI')}
    control_n = patch.net('control_n')
    patch.where[control_n] = (flop['x'], flop['y'])
    patch.touched.add(control_n)
    patch.static.add(control_n)

    # Scan: ahead of the nearest chain flop on the same clock net
    flop_clock = routed.cells[flop['instance']][1].get('CLK')
    best = None
    for entry in chains:
        chain, position, clock, name = entry
        cell = registers.get(name.split('$')[0])
        if cell is None or routed.cells[cell][1].get('CLK') != flop_clock:
            continue
        if routed.cells[cell][1].get('SI') in avoid or routed.cells[cell][1].get('SE') in avoid:
            continue
        place = places[bare(cell)]
        distance = abs(place[0] - flop['x']) + abs(place[1] - flop['y'])
        if best is None or distance < best[0]:
            best = (distance, entry, cell)
    if best is None:
        fail(f'no chain flop shares the clock net {flop_clock} of {flop["instance"]}')
    _, neighbour_entry, neighbour = best
    scan_in = routed.cells[neighbour][1]['SI']
    scan_enable = routed.cells[neighbour][1]['SE']
    patch.touched |= {scan_in, scan_enable}
    patch.rewires.append((neighbour, 'SI', control_n))

    # Ring station: next state and read data bit 1
    write_enable = ring['write_enable'][0]
    we = write_enable[0] if write_enable[1] else patch.gate('inv', [write_enable[0]], 'write_enable', RING_REGIONS)
    we_n = ([net for net, polarity in ring['write_enable'] if polarity == 0] or
            [patch.gate('inv', [we], 'write_enable_n', RING_REGIONS)])[0]
    data = [net for net, polarity in ring['write_data1'] if polarity == 1]
    data = data[0] if data else patch.gate('inv', [qn('u_ring.core_cmd_wdata[1]')], 'write_data1', RING_REGIONS)
    reset_bad = ([net for net, polarity in ring['core_reset_n'] if polarity == 0] or
                 [patch.gate('inv', [ring['core_reset_n'][0][0]], 'core_reset', RING_REGIONS)])[0]
    control = patch.gate('inv', [control_n], 'control', RING_REGIONS)
    take = patch.gate('nand2', [we, data], 'take', RING_REGIONS)
    hold = patch.gate('nand2', [we_n, control], 'hold', RING_REGIONS)
    next_state = patch.gate('aoi21', [take, hold, reset_bad], 'next', RING_REGIONS)
    if ring['read_register1']:
        read1 = ring['read_register1'][0]
        read1 = read1[0] if read1[1] else patch.gate('inv', [read1[0]], 'read_register1', RING_REGIONS)
    else:
        # taken, address bit 0, and neither a microcode access nor a write
        taken = ring['taken'][0]
        taken = taken[0] if taken[1] else patch.gate('inv', [taken[0]], 'taken', RING_REGIONS)
        address = [net for net, polarity in ring['address0'] if polarity == 1]
        address = address[0] if address else patch.gate('inv', [qn('u_ring.core_cmd_addr[0]')], 'address0', RING_REGIONS)
        taken_address_n = patch.gate('nand2', [taken, address], 'taken_address_n', RING_REGIONS)
        space_or_write = patch.gate('nand2', [qn('u_ring.core_cmd_space'), qn('u_ring.core_cmd_write')],
                                    'space_or_write', RING_REGIONS)
        read1 = patch.gate('nor2', [taken_address_n, space_or_write], 'read_register1', RING_REGIONS)
    response_cell = registers['u_ring.core_resp_data[1]']
    response_old = routed.cells[response_cell][1]['D']
    response_n = patch.gate('aoi21', [read1, control, response_old], 'response_n', RING_REGIONS)
    response = patch.gate('inv', [response_n], 'response', RING_REGIONS)
    patch.rewires.append((response_cell, 'D', response))
    patch.fixed_places[response] = places[bare(response_cell)]
    patch.touched.add(response_old)
    patch.flop = (flop, {'D': next_state, 'SE': scan_enable, 'SI': scan_in, 'QN': control_n})

    # Control to the former through grid buffers, about every 35 um
    former_points = [places[bare(routed.driver[cuts[c][0]][0])] for c in range(1, LANES)]
    target = (sum(p[0] for p in former_points) / len(former_points),
              sum(p[1] for p in former_points) / len(former_points))
    length = abs(target[0] - flop['x']) + abs(target[1] - flop['y'])
    steps = max(1, int(length // BUFFER_SPACING_UM))
    far = control_n
    for step in range(1, steps + 1):
        share = step / (steps + 1)
        waypoint = (flop['x'] + share * (target[0] - flop['x']), flop['y'] + share * (target[1] - flop['y']))
        far = patch.gate('buf', [far], 'control_n_buffer', ('grid', 'fill'), anchor=waypoint)
        patch.static.add(far)

    # Cut forms, each in place of the cut net's driver, with H(c) the control
    # and any store before c:
    #   inverter, low:  AOI21 of candidate c's store flag, H(c) and the input
    #   NAND2, low:     AOI21 of the two inputs and T(c), H(c) with c's store
    #   inverter, high: NAND2 of the input and K(c), the inverse of T(c)
    #   NOR2, high:     OAI21 of the two inputs and K(c)
    # Cuts and their H or T gates take spares first, next to the cells they
    # replace.
    form = {c: cuts[c][1] for c in range(1, LANES)}
    cut_kind = {'inv_and': 'aoi21', 'nand2_and': 'aoi21', 'inv_or': 'nand2', 'nor2_or': 'oai21'}
    cut_spare, term_spare = {}, {}
    for c in range(1, LANES):
        cell = routed.driver[cuts[c][0]][0]
        cut_spare[c] = patch.take(cut_kind[form[c]], places[bare(cell)], LOGIC_REGIONS, prefer_former=True)
    for c in range(1, LANES):
        kind = 'aoi21' if form[c] != 'nand2_and' and c in (3, 4) else 'nor2'
        term_spare[c] = patch.take(kind, (cut_spare[c]['x'], cut_spare[c]['y']), LOGIC_REGIONS, prefer_former=True)

    # No store among candidates 0 to c-1. The synthesized count of two
    # stores comes from a serial adder chain, up to 150 ps after the store
    # flags, so the terms start from the flags.
    def gate(kind, inputs, role):
        return patch.gate(kind, inputs, role, prefer_former=True)

    made = {}

    def once(role, kind, inputs):
        if role not in made:
            made[role] = gate(kind, inputs, role)
        return made[role]

    none01 = lambda: once('none01', 'nor2', [stores[0], stores[1]])
    none23 = lambda: once('none23', 'nor2', [stores[2], stores[3]])
    none45 = lambda: once('none45', 'nor2', [stores[4], stores[5]])
    any0123 = lambda: once('any0123', 'nand2', [none01(), none23()])
    single = {
        1: lambda: once('none0', 'inv', [stores[0]]),
        2: none01,
        3: lambda: once('none012', 'nor2', [once('any01', 'inv', [none01()]), stores[2]]),
        4: lambda: once('none0123', 'inv', [any0123()]),
        5: lambda: once('none01234', 'nor2', [any0123(), stores[4]]),
        6: lambda: once('none012345', 'nor2', [any0123(), once('any45', 'inv', [none45()])]),
        7: lambda: once('none0123456', 'nor2', [any0123(), once('any456', 'nand2', [
            none45(), once('none6', 'inv', [stores[6]])])]),
    }
    pairs = {
        3: lambda: [none01(), once('none2', 'inv', [stores[2]])],
        4: lambda: [none01(), none23()],
    }
    control = None
    for c in range(1, LANES):
        net = cuts[c][0]
        cell, pin = routed.driver[net]
        pins = routed.cells[cell][1]
        if form[c] == 'nand2_and':
            if control is None:
                control = patch.gate('inv', [far], 'control_far', anchor=target, prefer_former=True)
            gated = gate('nand2', [control, stores[c]], f'gated{c}')
            term = patch.gate('nor2', [gated, single[c]()], f'term{c}', spare=term_spare[c])
            patch.gate('aoi21', [pins['A'], pins['B'], term], f'cut{c}', output=net, spare=cut_spare[c])
        else:
            if c in pairs:
                term = patch.gate('aoi21', pairs[c]() + [far], f'any_before{c}', spare=term_spare[c])
            else:
                term = patch.gate('nor2', [far, single[c]()], f'any_before{c}', spare=term_spare[c])
            if form[c] == 'inv_and':
                patch.gate('aoi21', [stores[c], term, pins['A']], f'cut{c}', output=net, spare=cut_spare[c])
            else:
                keep = gate('nand2', [stores[c], term], f'keep{c}')
                if form[c] == 'inv_or':
                    patch.gate('nand2', [pins['A'], keep], f'cut{c}', output=net, spare=cut_spare[c])
                else:
                    patch.gate('oai21', [pins['A'], pins['B'], keep], f'cut{c}', output=net, spare=cut_spare[c])
        patch.opened.append((cell, pin, net))
    patch.neighbour = (neighbour_entry, bare(neighbour))
    patch.refine()
    patch.finish()
    frozen = sorted(net for net in patch.touched if net in avoid)
    if frozen:
        fail(f'the patch routes again nets with wiring on M7 or V6: {" ".join(frozen)}')
    return patch


# Check against the changed RTL's synthesis

def apply(netlist, patch):
    for cell, pin, _ in patch.opened:
        netlist.cells[cell][1][pin] = f'eco_single_store_open_{bare(cell)}'
    for index, (spare, _, _) in enumerate(patch.gates):
        master, _ = netlist.cells[spare['instance']]
        netlist.cells[spare['instance']] = (master, patch.physical(index))
    flop, pins = patch.flop
    master, _ = netlist.cells[flop['instance']]
    del netlist.cells[flop['instance']]
    netlist.cells['\\' + CONTROL_NAME + '$spare '] = (master, dict(pins, CLK=netlist_clock(netlist, flop)))
    for cell, pin, net in patch.rewires:
        netlist.cells[cell][1][pin] = net
    netlist.index()


def netlist_clock(netlist, flop):
    return flop['clock_net']


def check(patched, synth, seeds):
    failures = []
    for seed in seeds:
        shape = make_shape(random_control(0.5, 'single_store'), random_control(0.3, 'serialize'))
        left, right = patched.simulate(seed, shape), synth.simulate(seed, shape)
        ours, theirs = patched.registers(), synth.registers()
        missing = sorted(set(theirs) - set(ours))
        differ = [name for name in theirs if name in ours
                  and left(patched.cells[ours[name]][1]['D']) != right(synth.cells[theirs[name]][1]['D'])]
        outputs = [name for name in synth.outputs if not name.startswith('scan_out') and left(name) != right(name)]
        failures.append((seed, len(theirs), missing, differ, outputs))
    return failures


# Outputs

def write_edits(patch, path):
    brace = lambda text: '{' + text + '}'
    flop, pins = patch.flop
    lines = ['# Single-store ECO edits, written by eco/single_store/patch.py from the routed netlist',
             'set block [ord::get_db_block]', '',
             'proc eco_net {name} {', '  set net [$::block findNet $name]', '  if {$net eq "NULL"} {',
             '    set net [odb::dbNet_create $::block $name]', '  }', '  return $net', '}', '',
             'proc eco_pin {inst pin} {', '  set found [$::block findInst $inst]', '  if {$found eq "NULL"} {',
             '    error "eco: no instance $inst"', '  }', '  set iterm [$found findITerm $pin]',
             '  if {$iterm eq "NULL"} {', '    error "eco: no pin $inst/$pin"', '  }', '  return $iterm', '}', '',
             'proc eco_connect {inst pin net} {', '  set iterm [eco_pin $inst $pin]',
             '  if {[$iterm getNet] ne "NULL"} {', '    $iterm disconnect', '  }',
             '  $iterm connect [eco_net $net]', '}', '',
             '# the fabric\'s dont_touch marks come off the used spares and, during the edits, off their tie nets',
             'set eco_gates {}', 'set eco_ties {}',
             'foreach name {' + ' '.join([spare['instance'] for spare, _, _ in patch.gates] + [flop['instance']]) + '} {',
             '  set inst [$block findInst $name]', '  if {$inst eq "NULL"} {', '    error "eco: no spare $name"', '  }',
             '  $inst setDoNotTouch 0', '  lappend eco_gates $name', '  foreach iterm [$inst getITerms] {',
             '    set net [$iterm getNet]',
             '    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net isDoNotTouch]} {',
             '      $net setDoNotTouch 0', '      lappend eco_ties $net', '    }', '  }', '}', '',
             '# replaced inverters keep their input and lose their output']
    for cell, pin, _ in patch.opened:
        lines.append(f'[eco_pin {brace(bare(cell))} {pin}] disconnect')
    lines += ['', '# spare gates']
    for index, (spare, _, role) in enumerate(patch.gates):
        for pin, net in patch.physical(index).items():
            lines.append(f'eco_connect {spare["instance"]} {pin} {brace(net)}')
    lines += ['', '# spare flop, into the scan chain ahead of its neighbour']
    for pin, net in pins.items():
        lines.append(f'eco_connect {flop["instance"]} {pin} {brace(net)}')
    for cell, pin, net in patch.rewires:
        lines.append(f'eco_connect {brace(bare(cell))} {pin} {brace(net)}')
    lines += ['', 'foreach net [lsort -unique $eco_ties] {', '  $net setDoNotTouch 1', '}']
    with open(path, 'w') as file:
        file.write('\n'.join(lines) + '\n')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--routed', required=True)
    parser.add_argument('--synth', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--spare-map', required=True)
    parser.add_argument('--chains', required=True)
    parser.add_argument('--timing', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    library = read_liberty(args.liberty)
    routed = Netlist(args.routed, library)
    synth = Netlist(args.synth, library)
    cone = Cone(routed, library)
    spares = read_spare_map(args.spare_map)
    places = read_places(args.def_file)
    for spare in spares:
        if spare['instance'] not in routed.cells:
            fail(f'the spare map lists {spare["instance"]}, which the routed netlist lacks')
        spare['clock_net'] = routed.cells[spare['instance']][1].get('CLK')
    with open(args.chains) as file:
        header = file.readline()
        chains = [line.rstrip('\n').split('\t') for line in file if line.strip()]

    timing = read_timing(args.timing)
    avoid = nets_on_frozen_layers(args.def_file)
    stores, counts, cuts, differ = find_loop(routed, synth, cone, (1, 2, 3), timing, avoid)
    ring = find_ring(routed, seed=1)
    patch = build(routed, stores, counts, cuts, ring, spares, places, chains, avoid)

    patched = Netlist(args.routed, library)
    apply(patched, patch)
    failures = check(patched, synth, seeds=(1, 2, 3, 4, 5, 6))

    report = ['Single-store patch from the spare fabric of release 1.3', '']
    report.append(f'registers whose next state the change alters (control at 1): {differ}')
    report.append('store flags: ' + ' '.join(stores))
    for c in range(2, LANES):
        report.append(f'count of two stores up to candidate {c}: ' +
                      (f'{counts[c][0]}{"" if counts[c][1] else " (inverted)"}' if counts.get(c) else 'none, built'))
    for c in range(1, LANES):
        net, form = cuts[c]
        cell = routed.driver[net][0]
        arrival, slack = timing[net]
        report.append(f'cut {c}: {net} ({form}), driven by {routed.cells[cell][0]} {bare(cell)}, '
                      f'{len(routed.sinks.get(net, []))} loads, logic level {cone.level[net]}, '
                      f'required {arrival + slack:.1f} ps at SS; {len(cuts["all" + str(c)])} nets take the cut: ' +
                      ' '.join(f'{other} ({other_form}, {sum(timing[other]):.0f} ps)'
                               for other, other_form in cuts['all' + str(c)][:6]))
    for name, hits in sorted(ring.items()):
        report.append(f'ring {name}: ' + (' '.join(f'{net}{"" if p else " (inverted)"}' for net, p in hits[:4]) or 'none'))
    report += ['', 'gates by kind and region, used of held']
    held = collections.Counter((spare['region'], spare['kind'], spare['vt']) for spare in spares)
    used = collections.Counter((spare['region'], spare['kind'], spare['vt']) for spare, _, _ in patch.gates)
    flop, _ = patch.flop
    used[(flop['region'], 'flop', flop['vt'])] += 1
    for key in sorted(used):
        report.append(f'  {key[0]:8} {key[1]:6} {key[2]:5} {used[key]:3} of {held[key]}')
    report.append(f'  total    {sum(used.values())} spares')
    report += ['', 'gates']
    for index, (spare, _, role) in enumerate(patch.gates):
        report.append(f'  {spare["instance"]:24} {spare["master"]:22} {role:24} ' +
                      ' '.join(f'{pin}={net}' for pin, net in patch.physical(index).items()))
    report.append(f'  {flop["instance"]:24} {flop["master"]:22} {"control flop":24} ' +
                  ' '.join(f'{pin}={net}' for pin, net in patch.flop[1].items()))
    (chain, position, _, name), neighbour = patch.neighbour
    report.append(f'scan: chain {chain}, ahead of {name} at position {position}')

    failed = False
    report.append('')
    for seed, count, missing, differ_list, outputs in failures:
        report.append(f'seed {seed}: {WIDTH} cases, {count} registers, {len(missing)} missing, '
                      f'{len(differ_list)} next states differ, {len(outputs)} outputs differ')
        for name in (missing + differ_list + outputs)[:10]:
            report.append(f'  differs: {name}')
        failed |= bool(missing or differ_list or outputs)
    report.append('FAIL' if failed else 'PASS')
    with open(os.path.join(args.out, 'patch.txt'), 'w') as file:
        file.write('\n'.join(report) + '\n')
    print('\n'.join(report))
    if failed:
        sys.exit(1)

    write_edits(patch, os.path.join(args.out, 'edits.tcl'))
    with open(os.path.join(args.out, 'scan_chains.tsv'), 'w') as file:
        file.write(header)
        for entry in chains:
            chain_number, chain_position, clock, name = entry
            if chain_number == chain and int(chain_position) == int(position):
                file.write(f'{chain}\t{position}\t{clock}\t{flop["instance"]}\n')
            if chain_number == chain and int(chain_position) >= int(position):
                chain_position = str(int(chain_position) + 1)
            file.write(f'{chain_number}\t{chain_position}\t{clock}\t{name}\n')
    with open(os.path.join(args.out, 'spares_used.tsv'), 'w') as file:
        file.write('instance\tmaster\tcluster\tregion\trole\n')
        for spare, _, role in patch.gates + [(flop, None, 'control flop')]:
            file.write(f'{spare["instance"]}\t{spare["master"]}\t{spare["cluster"]}\t{spare["region"]}\t{role}\n')
    touched = {net for net in patch.touched if not net.startswith("1'b")}
    with open(os.path.join(args.out, 'changed_nets.txt'), 'w') as file:
        file.write('\n'.join(sorted(touched)) + '\n')


if __name__ == '__main__':
    main()
