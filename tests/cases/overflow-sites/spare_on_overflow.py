#!/usr/bin/env python3
"""Copy of a spare map with its first spare moved onto the first overflowing gcell."""

import re
import sys

congestion, spare_map, out = sys.argv[1:4]
match = re.search(r"bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)", open(congestion).read())
if not match:
    sys.exit(f"no overflowing gcell in {congestion}")
x0, y0, x1, y1 = (float(value) for value in match.groups())

header = None
moved = False
with open(out, "w") as target:
    for line in open(spare_map):
        if line.startswith("#") or moved:
            target.write(line)
            continue
        fields = line.rstrip("\n").split("\t")
        if header is None:
            header = fields
            target.write(line)
            continue
        fields[header.index("x_um")] = f"{(x0 + x1) / 2:.3f}"
        fields[header.index("y_um")] = f"{(y0 + y1) / 2:.3f}"
        target.write("\t".join(fields) + "\n")
        moved = True
if not moved:
    sys.exit(f"no spare in {spare_map}")
