# Writes the bad input of the layout gaps check: a legal V7 pair, the two faults of a sensor bar that met a
# core strap (overlapping V7 cuts and a bent M7 shape), V7 cuts 40 nm apart corner to corner, and a V1 cut
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("layout_gaps_case")
v1 = layout.layer(21, 0)
v7 = layout.layer(75, 0)
m7 = layout.layer(70, 0)

top.shapes(v1).insert(db.Box(0, 0, 18, 18))

# legal: 46 nm apart
top.shapes(v7).insert(db.Box(1000, 1000, 1032, 1032))
top.shapes(v7).insert(db.Box(1078, 1000, 1110, 1032))

# overlapping cuts of two via arrays, and the two M7 wires that they join
top.shapes(v7).insert(db.Box(2000, 2000, 2032, 2032))
top.shapes(v7).insert(db.Box(2002, 2003, 2034, 2035))
top.shapes(m7).insert(db.Box(1600, 1000, 2144, 2100))
top.shapes(m7).insert(db.Box(1988, 2050, 2532, 3000))

# corner to corner: 28 nm by 28 nm is 40 nm
top.shapes(v7).insert(db.Box(3000, 3000, 3032, 3032))
top.shapes(v7).insert(db.Box(3060, 3060, 3092, 3092))

layout.write(sys.argv[1])
