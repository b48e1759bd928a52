#!/usr/bin/env python3
# Writes density_case.gds: a 100 um square boundary with met1 over 70% of it.
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell("density_case")
boundary = layout.layer(235, 4)
met1 = layout.layer(68, 20)
cell.shapes(boundary).insert(db.Box(0, 0, 100000, 100000))
cell.shapes(met1).insert(db.Box(0, 0, 100000, 70000))
layout.write(sys.argv[1])
