"""A 2 x 1 um box on M8 (80/0) in the top cell of the final GDS"""
import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
layer = layout.layer(80, 0)
layout.top_cell().shapes(layer).insert(db.DBox(10.0, 10.0, 12.0, 11.0))
layout.write(sys.argv[2])
