"""Gate-level netlist reader and a bit-parallel simulator of its logic, with
cell functions taken from Liberty. Registers and macro outputs are free
inputs, so two netlists can be compared register by register."""

import collections
import gzip
import random
import re

WIDTH = 4096
MASK = (1 << WIDTH) - 1


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as file:
            text = file.read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            start = end = match.end()
            depth = 1
            while depth:
                depth += {'{': 1, '}': -1}.get(text[end], 0)
                end += 1
            pins = {}
            for pin in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s*\}', text[start:end], re.S):
                direction = re.search(r'direction\s*:\s*"?(\w+)', pin.group(2))
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            cells[match.group(1)] = pins
    return cells


def split_net(text):
    text = text.strip()
    if text.startswith('{'):
        return [part.strip() for part in text[1:-1].split(',')]
    return [text]


def bare(name):
    return name[1:].rstrip() if name.startswith('\\') else name


class Netlist:
    def __init__(self, path, library, top='banting_disp'):
        self.library = library
        text = open(path).read()
        module = text[text.index('module ' + top):]
        self.cells = {}
        for match in re.finditer(r'^\s*(\S+)\s+(\\\S+ |\S+)\s*\((.*?)\);', module, re.S | re.M):
            master, name, body = match.group(1), match.group(2).strip(), match.group(3)
            if master in ('module', 'input', 'output', 'inout', 'wire', 'assign', 'endmodule'):
                continue
            pins = {}
            for pin in re.finditer(r'\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)', body, re.S):
                pins[pin.group(1)] = pin.group(2).strip()
            self.cells[name] = (master, pins)
        self.alias = {}
        for left, right in re.findall(r'assign\s+(.*?)\s*=\s*(.*?);', module):
            lefts, rights = split_net(left), split_net(right)
            if len(lefts) == len(rights):
                self.alias.update(zip(lefts, rights))
        self.outputs = []
        for match in re.finditer(r'output\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;', module):
            if match.group(1):
                self.outputs += [f'{match.group(3)}[{bit}]' for bit in range(int(match.group(2)), int(match.group(1)) + 1)]
            else:
                self.outputs.append(match.group(3))
        self.index()

    def is_output(self, master, pin):
        pins = self.library.get(master)
        if pins is None:
            return 'out' in pin
        return pins.get(pin, (None, None))[0] == 'output'

    def index(self):
        self.driver = {}
        self.sinks = collections.defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, text in pins.items():
                nets = split_net(text)
                for position, net in enumerate(nets):
                    key = pin if len(nets) == 1 else f'{pin}[{len(nets) - 1 - position}]'
                    if self.is_output(master, pin):
                        self.driver[net] = (name, key)
                    else:
                        self.sinks[net].append((name, key))

    def is_register(self, master):
        pins = self.library.get(master)
        if pins is None:
            return True
        return any(function and 'IQ' in function for _, function in pins.values())

    def registers(self):
        return {bare(name).split('$')[0]: name for name, (master, pins) in self.cells.items()
                if 'D' in pins and master in self.library and self.is_register(master)}

    def simulate(self, seed, shape=None):
        """Returns a function from net to its value over WIDTH random cases.
        shape(key) may return a value for a free input, else it is random."""
        values = {}
        compiled = {}

        def free(key):
            shaped = shape(key, seed) if shape else None
            return shaped if shaped is not None else random.Random(f'{seed}:{key}').getrandbits(WIDTH)

        def value(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                if current in ("1'b0", "1'h0"):
                    values[current] = 0
                elif current in ("1'b1", "1'h1"):
                    values[current] = MASK
                elif current in self.alias:
                    source = self.alias[current]
                    if source not in values:
                        stack.append(source)
                        continue
                    values[current] = values[source]
                elif current not in self.driver:
                    values[current] = free('port:' + current)
                else:
                    cell, pin = self.driver[current]
                    master, pins = self.cells[cell]
                    if master not in self.library:
                        values[current] = free(f'macro:{cell}:{pin}')
                    elif self.is_register(master):
                        values[current] = free(f'register:{bare(cell).split("$")[0]}:{pin}')
                    else:
                        function = self.library[master].get(pin, (None, None))[1]
                        if function is None:
                            values[current] = free(f'cell:{cell}:{pin}')
                        else:
                            inputs = [name for name, (direction, _) in self.library[master].items()
                                      if direction == 'input' and name in pins]
                            missing = [pins[name] for name in inputs if pins[name] not in values]
                            if missing:
                                stack.extend(missing)
                                continue
                            if function not in compiled:
                                expression = function.replace('!', '~').replace('*', '&').replace('+', '|')
                                expression = re.sub(r'\b([A-Za-z_]\w*)\b', r'v["\1"]', expression)
                                compiled[function] = compile(expression, function, 'eval')
                            values[current] = eval(compiled[function], {}, {'v': {name: values[pins[name]] for name in inputs}}) & MASK
                stack.pop()
            return values[net]

        return value
