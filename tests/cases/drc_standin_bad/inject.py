#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# inject.py    A bad input for scripts/drc_standin.py
# ---------------------------------------------------------------------------
#
# Copies a GDS and adds, in the middle of the first window that a window
# file lists, an M5 bar of 18 nm by 1 um (layer 50/0), below the deck's
# minimum M5 width.  The stand-in must fail on the copy.
#
# Usage: $PYTHON_EXE inject.py IN.gds WINDOW_FILE OUT.gds

import sys
import klayout.db as db

src, windows, dst = sys.argv[1:4]
with open(windows) as f:
    first = next(line.split() for line in f if line.strip() and not line.startswith("#"))
x0, y0, x1, y1 = map(float, first[2:6])
layout = db.Layout()
layout.read(src)
top = layout.top_cells()[0]
cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
top.shapes(layout.layer(50, 0)).insert(db.DBox(cx, cy - 0.5, cx + 0.018, cy + 0.5))
layout.write(dst)
print(f"added an M5 bar of 0.018 x 1 um at ({cx:.3f}, {cy:.3f}) in {dst}")
