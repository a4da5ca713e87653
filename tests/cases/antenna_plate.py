"""Writes a GDS with one gate under a 100 x 100 um Metal1 plate and no diode, a ratio of about 150,000."""
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_plate")
um = lambda value: int(round(value / layout.dbu))
layer = {name: layout.layer(number, 0) for name, number in
         (("Activ", 1), ("GatPoly", 5), ("Cont", 6), ("Metal1", 8))}
top.shapes(layer["Activ"]).insert(db.Box(0, 0, um(1.0), um(0.5)))
top.shapes(layer["GatPoly"]).insert(db.Box(um(0.435), um(-0.5), um(0.565), um(1.5)))
top.shapes(layer["GatPoly"]).insert(db.Box(um(0.3), um(1.5), um(0.7), um(1.9)))
top.shapes(layer["Cont"]).insert(db.Box(um(0.41), um(1.61), um(0.57), um(1.77)))
top.shapes(layer["Metal1"]).insert(db.Box(um(0.3), um(1.5), um(100.3), um(101.5)))
layout.write(sys.argv[1])
