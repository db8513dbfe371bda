"""A 1 x 1 um box on V7 (75/0) in the top cell of the hand-off GDS"""
import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
layer = layout.layer(75, 0)
layout.top_cell().shapes(layer).insert(db.DBox(20.0, 20.0, 21.0, 21.0))
layout.write(sys.argv[2])
