#!/usr/bin/env python3
"""Two gates that break the antenna limit, for the antenna check."""

import sys

import klayout.db as db

if len(sys.argv) != 2:
    sys.exit(f"usage: {sys.argv[0]} OUT.gds")

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_bad")
partition = layout.create_cell("partition")

# IHP SG13G2 drawing layers
layers = {
    "Activ": layout.layer(1, 0),
    "GatPoly": layout.layer(5, 0),
    "Cont": layout.layer(6, 0),
    "Metal1": layout.layer(8, 0),
    "Via1": layout.layer(19, 0),
    "Metal2": layout.layer(10, 0),
    "Via2": layout.layer(29, 0),
    "Metal3": layout.layer(30, 0),
}


def box(cell, layer, left, bottom, right, top_edge):
    cell.shapes(layers[layer]).insert(db.DBox(left, bottom, right, top_edge))


def transistor(cell):
    """A 0.13 x 0.50 um gate at (0.5, 0.25) with its poly contact above, and no source or drain contact."""
    box(cell, "Activ", 0.0, 0.0, 1.0, 0.5)
    box(cell, "GatPoly", 0.435, -0.18, 0.565, 0.9)
    box(cell, "GatPoly", 0.32, 0.9, 0.68, 1.26)
    box(cell, "Cont", 0.42, 1.0, 0.58, 1.16)
    box(cell, "Metal1", 0.36, 0.96, 0.64, 1.20)


# Floating gate on 100 um of Metal1 (ratio about 300) and 400 um of Metal2
transistor(top)
box(top, "Metal1", 0.36, 0.98, 100.36, 1.18)
box(top, "Via1", 100.0, 0.985, 100.19, 1.175)
box(top, "Metal2", 99.95, 0.93, 499.95, 1.23)

# Partition input with a short Metal2 pin, which passes on its own
transistor(partition)
box(partition, "Via1", 0.405, 0.985, 0.595, 1.175)
box(partition, "Metal2", 0.35, 0.93, 3.0, 1.23)
top.insert(db.DCellInstArray(partition.cell_index(), db.DTrans(db.DTrans.M90, db.DVector(10.0, 20.0))))

# The top drives that pin over 400 um of Metal2 from a diffusion that only
# Metal3 joins. The kit's deck takes the diffusion as a diode for the whole
# net and passes this gate (at 9.5, 20.25 in the top), which the strict copy
# must fail.
box(top, "Metal2", -393.0, 20.93, 7.2, 21.23)
box(top, "Activ", -400.0, 15.0, -399.0, 16.0)
box(top, "Cont", -399.58, 15.42, -399.42, 15.58)
box(top, "Metal1", -399.64, 15.36, -399.36, 15.64)
box(top, "Via1", -399.595, 15.405, -399.405, 15.595)
box(top, "Metal2", -399.65, 15.35, -399.35, 15.65)
box(top, "Via2", -399.595, 15.405, -399.405, 15.595)
box(top, "Metal3", -399.65, 15.35, -399.35, 21.2)
box(top, "Metal3", -399.65, 20.9, -392.7, 21.25)
box(top, "Via2", -393.0, 20.98, -392.81, 21.17)

layout.write(sys.argv[1])
