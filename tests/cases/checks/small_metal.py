#!/usr/bin/env python3
# ------------------------------------------------------------------
# small_metal.py  GDS with one Metal4 piece under its least area
# ------------------------------------------------------------------

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("shp_top")
metal4 = layout.layer(50, 0)
top.shapes(metal4).insert(db.DBox(10.0, 10.0, 10.2, 10.71))
top.shapes(metal4).insert(db.DBox(20.0, 10.0, 20.4, 12.0))
layout.write(sys.argv[1])
