#!/usr/bin/env python3
"""Writes a bad input for scripts/drc_window.py: two pSD boxes 0.2 um apart, against the kit's pSD.b
space of 0.31 um, so that the window check must count one pSD.b marker at (5.1, 1.0) um.

    tests/cases/psd_notch/make_gds.py OUT.gds
"""
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("psd_notch")
psd = layout.layer(14, 0)
top.shapes(psd).insert(db.DBox(0.0, 0.0, 5.0, 2.0))
top.shapes(psd).insert(db.DBox(5.2, 0.0, 10.0, 2.0))
layout.write(sys.argv[1])
