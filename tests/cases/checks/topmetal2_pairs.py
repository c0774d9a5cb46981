#!/usr/bin/env python3
import argparse

import klayout.db as db

parser = argparse.ArgumentParser(description="TopMetal2 straps beside each other, with or without a TM2.bR error")
parser.add_argument("--out", required=True)
parser.add_argument("--space", type=float, required=True, help="space between the two wide straps, um")
args = parser.parse_args()

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("ddc_top")
metal = layout.layer(134, 0)


def strap(x, y, width, length):
    top.shapes(metal).insert(db.DBox(x, y, x + length, y + width))


# two 10 um straps 200 um long at the given space
strap(0, 0, 10, 200)
strap(0, 10 + args.space, 10, 200)

# legal beside them: narrow lines at 3 um, and a wide one that runs beside a wide strap for only 40 um
strap(0, 100, 2, 200)
strap(0, 105, 2, 200)
strap(300, 0, 10, 40)
strap(300, 13, 10, 200)
layout.write(args.out)
