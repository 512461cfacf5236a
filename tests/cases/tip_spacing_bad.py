#!/usr/bin/env python3
"""Writes a small GDS with one M4 tip-to-tip pair under 40 nm, for the tip spacing check's bad case."""
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.00025
m4 = layout.layer(40, 0)
um = lambda value: int(round(value / layout.dbu))

# a wire ending on a pin at the block's edge and a supply via pad 34 nm further on, 12 nm of overlap
block = layout.create_cell("block")
block.shapes(m4).insert(db.Box(um(-0.114), um(13.488), um(0.024), um(13.512)))
block.shapes(m4).insert(db.Box(um(0.058), um(13.476), um(0.104), um(13.500)))

# pairs that pass: tips 40 nm apart on one track, and tips 34 nm apart on tracks that do not overlap
block.shapes(m4).insert(db.Box(um(-0.114), um(13.632), um(0.024), um(13.656)))
block.shapes(m4).insert(db.Box(um(0.064), um(13.632), um(0.110), um(13.656)))
block.shapes(m4).insert(db.Box(um(-0.114), um(13.776), um(0.024), um(13.800)))
block.shapes(m4).insert(db.Box(um(0.058), um(13.824), um(0.104), um(13.848)))

# the block placed mirrored about the x axis, as a partition instance is at the top
top = layout.create_cell("top")
top.insert(db.CellInstArray(block.cell_index(), db.Trans(db.Trans.M0, db.Vector(um(2.16), um(210.6)))))
layout.write(sys.argv[1])
