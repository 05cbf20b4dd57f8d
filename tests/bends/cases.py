#!/usr/bin/env python3
"""Writes the GDS cases of the bend check's self-test into a folder.

clean.gds  a stack landing drawn whole (one 0.054 x 0.522 um rectangle over
           both via pads) and a wire that ends on a via pad of its width
cross.gds  the two via pads of a stack alone on M6 (0.046 x 0.522 and
           0.054 x 0.500 um about one centre), whose union has 4 inner corners
step.gds   an M4 wire of 0.024 um that meets one of 0.048 um end to end
           (2 inner corners)

Usage: cases.py FOLDER
"""
import os
import sys

import klayout.db as kdb


# Every case holds one plain wire on each of M4 to M7, since the check
# fails on a GDS without one of the layers that its rules read.
PLAIN = [((layer, 0), (0, 50000 + 100 * layer, 3000, 50032 + 100 * layer)) for layer in (40, 50, 60, 70)]


def write(path, shapes):
    shapes = shapes + PLAIN
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("bends")
    for (layer, datatype), box in shapes:
        top.shapes(layout.layer(layer, datatype)).insert(kdb.Box(*box))
    layout.write(path)


folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)
write(os.path.join(folder, "clean.gds"), [
    ((60, 0), (2433, 17699, 2487, 18221)), ((60, 0), (2433, 17710, 2487, 18210)), ((60, 0), (2437, 17699, 2483, 18221)),
    ((60, 0), (0, 30000, 5000, 30032)), ((60, 0), (4973, 30000, 5027, 30032)),
])
write(os.path.join(folder, "cross.gds"), [
    ((60, 0), (2433, 17710, 2487, 18210)), ((60, 0), (2437, 17699, 2483, 18221)),
])
write(os.path.join(folder, "step.gds"), [
    ((40, 0), (0, 0, 1000, 24)), ((40, 0), (1000, -12, 2000, 36)),
])
