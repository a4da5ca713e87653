"""Writes a GDS with two TopVia1 cuts that overlap, as two via arrays off each other's grid leave them."""
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tv1_merged_cuts")
metal5 = layout.layer(67, 0)
topvia1 = layout.layer(125, 0)
topmetal1 = layout.layer(126, 0)
um = lambda value: int(round(value / layout.dbu))
top.shapes(metal5).insert(db.Box(0, 0, um(10), um(10)))
top.shapes(topmetal1).insert(db.Box(0, 0, um(10), um(10)))
for x in (2.0, 2.2):
    top.shapes(topvia1).insert(db.Box(um(x), um(2.0), um(x + 0.42), um(2.42)))
layout.write(sys.argv[1])
