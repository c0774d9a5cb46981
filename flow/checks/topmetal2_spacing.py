#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb

TOPMETAL2 = (134, 0)
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0

parser = argparse.ArgumentParser(description="TM2.bR: TopMetal2 lines wider than 5 um keep 5 um to a neighbour beside them over 50 um")
parser.add_argument("--gds", required=True)
parser.add_argument("--top", default="ddc_top")
parser.add_argument("--report", required=True, help="markers as a KLayout report database")
args = parser.parse_args()


def fail(message):
    print(f"FAIL  TM2.bR {args.gds}: {message}")
    sys.exit(1)


if not Path(args.gds).is_file():
    fail("the file does not exist")
layout = db.Layout()
layout.read(args.gds)
cell = layout.cell(args.top)
if cell is None:
    fail(f"no cell {args.top}")
dbu = layout.dbu

# whole layout flat, straps and rings and the channels' own TopMetal2 alike
layer = layout.find_layer(*TOPMETAL2)
if layer is None:
    fail(f"no shape on layer {TOPMETAL2[0]}/{TOPMETAL2[1]}, so the grid is missing or the layer map is wrong")
metal = db.Region(cell.begin_shapes_rec(layer))
metal.merge()
if metal.is_empty():
    fail(f"no shape on layer {TOPMETAL2[0]}/{TOPMETAL2[1]} under {args.top}")

# The wide parts are what survives a shrink by half the width, grown back. A line of exactly 5 um vanishes, as the rule
# asks for lines wider than 5 um.
half = round(WIDE_UM / 2 / dbu)
wide = metal.sized(-half).sized(half)

# every space under 5 um over a run longer than 50 um, the run being the projection of one edge onto the other
pairs = metal.space_check(round(SPACE_UM / dbu), False, db.Metrics.Projection, None, round(RUN_UM / dbu) + 1, None)

# Only gaps with a wide line on one side count. The gap between the two edges is empty, so a gap touches a wide part
# only where that part is one of its sides.
markers = db.EdgePairs()
for pair in pairs.each():
    gap = db.Region(pair.polygon(0))
    if not gap.interacting(wide).is_empty():
        markers.insert(pair)

report = rdb.ReportDatabase("TM2.bR")
report.top_cell_name = args.top
report_cell = report.create_cell(args.top)
category = report.create_category("TM2.bR")
category.description = f"TopMetal2 wider than {WIDE_UM} um, space under {SPACE_UM} um over a run of more than {RUN_UM} um"
report.create_items(report_cell.rdb_id(), category.rdb_id(), db.CplxTrans(dbu), markers)
report.save(args.report)

wide_count = wide.count()
if markers.count():
    for pair in list(markers.each())[:10]:
        box = pair.bbox()
        print(f"TM2.bR marker at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) to ({box.right * dbu:.2f}, {box.top * dbu:.2f}) um, "
              f"space {pair.distance() * dbu:.2f} um")
    fail(f"{markers.count()} places where TopMetal2 is under {SPACE_UM} um from a wide line over more than {RUN_UM} um "
         f"(markers in {args.report})")
print(f"PASS  TM2.bR {args.gds}: {metal.count()} TopMetal2 polygons, {wide_count} of them with parts wider than {WIDE_UM} um, "
      f"no space under {SPACE_UM} um beside them over more than {RUN_UM} um")
