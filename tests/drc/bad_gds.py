"""Writes a small GDS for make drc-full: two M2 wires 10 nm apart (the rule is 18 nm)."""
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("drc_bad")
m2 = layout.layer(20, 0)
top.shapes(m2).insert(db.Box(0, 0, 1008, 72))
top.shapes(m2).insert(db.Box(0, 82, 1008, 154))
layout.write(sys.argv[1])
