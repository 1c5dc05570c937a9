#!/usr/bin/env python3
"""Writes a bad input for scripts/tm2_wide_space.py: two TopMetal2 lines 10 um wide, 3 um apart, side
by side over 200 um, against the kit's TM2.bR space of 5 um, so that the check must report one marker at
(100.0, 11.5) um.

    tests/cases/tm2_wide_space/make_gds.py OUT.gds
"""
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tm2_wide_space")
metal = layout.layer(134, 0)
top.shapes(metal).insert(db.DBox(0.0, 0.0, 200.0, 10.0))
top.shapes(metal).insert(db.DBox(0.0, 13.0, 200.0, 23.0))
layout.write(sys.argv[1])
