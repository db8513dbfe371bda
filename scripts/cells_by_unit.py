#!/usr/bin/env python3
"""Standard cells of each module in a hierarchical gate netlist.

Usage: scripts/cells_by_unit.py NETLIST.v
"""
import re
import sys

if len(sys.argv) != 2:
    sys.exit("usage: cells_by_unit.py NETLIST.v")

counts = {}
module = None
for line in open(sys.argv[1]):
    match = re.match(r"\s*module\s+([^\s(]+)", line)
    if match:
        module = match.group(1)
        counts[module] = 0
        continue
    match = re.match(r"\s*([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\s+\S+", line)
    if match and module:
        counts[module] += 1

if not counts or sum(counts.values()) == 0:
    print(f"FAIL: no cells read from {sys.argv[1]}")
    sys.exit(1)

# Copies of one module (decode_lane$1 and so on) are summed under its name.
units = {}
for name, count in counts.items():
    base = name.split("$")[0]
    units.setdefault(base, [0, 0])
    units[base][0] += count
    units[base][1] += 1
print(f"{'module':16s} {'copies':>6s} {'cells':>8s}")
for base, (count, copies) in sorted(units.items(), key=lambda item: -item[1][0]):
    print(f"{base:16s} {copies:6d} {count:8d}")
print(f"{'total':16s} {'':6s} {sum(counts.values()):8d}")
