#!/usr/bin/env python3
"""Layouts with known densities for the density report, and two bad ones."""

import os
import sys

import klayout.db as db

if len(sys.argv) != 2:
    sys.exit(f"usage: {sys.argv[0]} OUT_DIR")
out = sys.argv[1]
os.makedirs(out, exist_ok=True)


def box(cell, layer, left, bottom, right, top_edge):
    cell.shapes(cell.layout().layer(*layer)).insert(db.DBox(left, bottom, right, top_edge))


def case(name, top_metal2):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(name)

    # 1,000 x 900 um, so the 800 um windows need the extra column and row
    # that end on the east and north edges
    box(top, (189, 0), 0, 0, 1000, 900)

    # Metal1 in a cell placed twice, 50% overall, windows 62.5% and 37.5%
    strip = layout.create_cell("strip")
    box(strip, (8, 0), 0, 0, 250, 900)
    top.insert(db.DCellInstArray(strip.cell_index(), db.DTrans(db.DVector(0, 0))))
    top.insert(db.DCellInstArray(strip.cell_index(), db.DTrans(db.DVector(250, 0))))

    # Metal2 over the whole chip less a slit 250 um high: 72.22%, windows 68.75% and 81.25%
    box(top, (10, 0), 0, 0, 1000, 900)
    box(top, (10, 24), 0, 0, 1000, 250)

    # Metal3 drawing and filler overlap by 100 um: 44.44%, windows 50% and 37.5%
    box(top, (30, 0), 0, 0, 1000, 200)
    box(top, (30, 22), 0, 100, 1000, 400)

    box(top, (50, 0), 100, 100, 110, 110)
    box(top, (67, 0), 100, 100, 110, 110)

    # Activ as two overlapping boxes, 60%, windows 75% and 50%
    box(top, (1, 0), 0, 0, 400, 900)
    box(top, (1, 0), 200, 0, 600, 900)

    box(top, (5, 0), 0, 0, 100, 900)
    box(top, (126, 0), 0, 0, 300, 900)
    if top_metal2:
        box(top, (134, 0), 0, 0, 100, 900)
    layout.write(os.path.join(out, f"{name}.gds"))


case("density_case", True)
case("density_no_top_metal2", False)
open(os.path.join(out, "density_empty.gds"), "w").close()
