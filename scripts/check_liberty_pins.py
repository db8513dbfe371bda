#!/usr/bin/env python3
"""Fails unless a timing model's pins are the netlist's ports, by name and direction.

Usage: check_liberty_pins.py NETLIST.v TOP MODEL.lib..
"""
import re
import sys


def netlist_ports(path, top):
    text = open(path).read()
    module = re.search(rf"^module {re.escape(top)}\b.*?^endmodule", text, re.M | re.S)
    if not module:
        sys.exit(f"FAIL: no module {top} in {path}")
    ports = {}
    for direction, high, low, names in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", module.group(0), re.M):
        for name in (word.strip() for word in names.split(",")):
            if high == "":
                ports[name] = direction
            else:
                first, last = sorted((int(high), int(low)))
                for bit in range(first, last + 1):
                    ports[f"{name}[{bit}]"] = direction
    return ports


def model_pins(path, top):
    text = open(path).read()
    cell = re.search(rf'^\s*cell\s*\(\s*"?{re.escape(top)}"?\s*\)\s*\{{', text, re.M)
    if not cell:
        sys.exit(f"FAIL: no cell {top} in {path}")
    pins = {}
    matches = list(re.finditer(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text[cell.end():], re.M))
    for match, following in zip(matches, matches[1:] + [None]):
        end = cell.end() + (following.start() if following else len(text))
        body = text[cell.end() + match.end():end]
        direction = re.search(r"^\s*direction\s*:\s*(\w+)\s*;", body, re.M)
        if not direction:
            sys.exit(f"FAIL: pin {match.group(1)} of {path} has no direction")
        pins[match.group(1)] = direction.group(1)
    return pins


def main(netlist, top, models):
    ports = netlist_ports(netlist, top)
    failed = 0
    for model in models:
        pins = model_pins(model, top)
        faults = []
        faults += [f"{name} is a port of the netlist and no pin of the model"
                   for name in sorted(set(ports) - set(pins))]
        faults += [f"{name} is a pin of the model and no port of the netlist"
                   for name in sorted(set(pins) - set(ports))]
        faults += [f"{name} is an {ports[name]} of the netlist and an {pins[name]} of the model"
                   for name in sorted(set(ports) & set(pins)) if ports[name] != pins[name]]
        for fault in faults[:10]:
            print(f"FAIL: {model}: {fault}")
        if len(faults) > 10:
            print(f"FAIL: {model}: and {len(faults) - 10} more")
        if faults:
            failed += 1
        else:
            print(f"PASS: {model}: {len(pins)} pins, the netlist's ports with their directions")
    print(f"timing model pins: {len(models) - failed} of {len(models)} models match {len(ports)} ports")
    return 1 if failed or not models else 0


if __name__ == "__main__":
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    sys.exit(main(sys.argv[1], sys.argv[2], sys.argv[3:]))
