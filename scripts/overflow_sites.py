#!/usr/bin/env python3
"""Global-routing overflow places against the spare map: each overflowing
gcell with the spare cell nearest to it, failing where a spare stands at one."""

import argparse
import re
import sys

BOX = re.compile(r"bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)")


def fail(message):
    print(f"FAIL: overflow sites: {message}")
    sys.exit(1)


def read_gcells(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    gcells = []
    for block in text.split("violation type:")[1:]:
        match = BOX.search(block)
        if not match:
            fail(f"a violation in {path} has no bbox")
        gcells.append(tuple(float(value) for value in match.groups()))
    return gcells


def read_map(path):
    spares = []
    header = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if header is None:
            header = fields
            continue
        if len(fields) != len(header):
            fail(f"unparsed map line: {line}")
        row = dict(zip(header, fields))
        spares.append((row["instance"], row["cluster"], row["region"], float(row["x_um"]), float(row["y_um"])))
    if not spares:
        fail(f"no spares in {path}")
    return spares


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--congestion", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--clear-um", type=float, default=1.0)
    args = parser.parse_args()

    gcells = read_gcells(args.congestion)
    spares = read_map(args.map)
    at_spares = 0
    print(f"{len(gcells)} overflowing gcell edges in {args.congestion}")
    print(f"{'gcell centre (um)':>20}  {'nearest spare':<26} {'cluster':<8} {'region':<9} distance")
    for x0, y0, x1, y1 in gcells:
        centre_x = (x0 + x1) / 2
        centre_y = (y0 + y1) / 2

        def gap(spare):
            dx = max(x0 - spare[3], 0.0, spare[3] - x1)
            dy = max(y0 - spare[4], 0.0, spare[4] - y1)
            return dx + dy

        nearest = min(spares, key=gap)
        distance = gap(nearest)
        mark = ""
        if distance < args.clear_um:
            at_spares += 1
            mark = "  at a spare"
        print(f"({centre_x:7.2f}, {centre_y:7.2f})  {nearest[0]:<26} {nearest[1]:<8} {nearest[2]:<9} {distance:6.2f} um{mark}")
    if at_spares:
        fail(f"{at_spares} of {len(gcells)} overflowing gcells lie within {args.clear_um} um of a spare cell centre")
    print(f"overflow sites PASS: {len(gcells)} overflowing gcells, none within {args.clear_um} um of a spare")


if __name__ == "__main__":
    main()
