"""A top GDS whose block placements are references to an empty cell, for the hand-off GDS check."""

import sys

import klayout.db as db

out_file, top_name, block_name, copies = sys.argv[1:5]
layout = db.Layout()
layout.dbu = 0.00025
top = layout.create_cell(top_name)
block = layout.create_cell(block_name)
for index in range(int(copies)):
    top.insert(db.CellInstArray(block.cell_index(), db.Trans(db.Point(index * 500000, 0))))
layout.write(out_file)
