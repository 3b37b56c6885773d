#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# stand_in_gds.py    Top GDS that places three empty slices
# ---------------------------------------------------------------------------

import sys

import klayout.db as db

layout = db.Layout()
top = layout.create_cell("pdwc")
slice_cell = layout.create_cell("pdwc_slice")
for row in range(3):
    top.insert(db.CellInstArray(slice_cell.cell_index(), db.Trans(db.Point(0, 20000 * row))))
top.shapes(layout.layer(1, 0)).insert(db.Box(0, 0, 1000, 1000))
layout.write(sys.argv[1])
