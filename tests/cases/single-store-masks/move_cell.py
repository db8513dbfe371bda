"""Copy of a GDS with one library cell instance of the top moved by one
placement grid step (54 nm) to the east. Run with a Python that has the
klayout module: move_cell.py IN OUT"""
import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
for instance in top.each_inst():
    if instance.cell.name.startswith('NAND2x1'):
        instance.transform(db.Trans(round(0.054 / layout.dbu), 0))
        print(f'moved {instance.cell.name} at {instance.trans}')
        break
else:
    sys.exit('no NAND2x1 instance in the top cell')
layout.write(sys.argv[2])
