#!/usr/bin/env python3
import argparse
import sys

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser(description="the top's routed database with one wire run from a channel pin into the channel")
parser.add_argument("--odb", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--channel", default="u_channel1")
parser.add_argument("--layer", default="Metal4")
parser.add_argument("--length", type=float, default=20.0, help="um into the channel from the pin")
args = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(args.odb)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
channel = block.findInst(args.channel)
if channel is None:
    sys.exit(f"case: {args.odb} has no instance {args.channel}")
outline = channel.getBBox()

# the first routed pin on the north edge, on the chosen layer
chosen = None
for iterm in sorted(channel.getITerms(), key=lambda iterm: iterm.getMTerm().getName()):
    net = iterm.getNet()
    if net is None or net.getWire() is None or iterm.getMTerm().getSigType() in ("POWER", "GROUND"):
        continue
    shapes = odb.dbITermShapeItr()
    shapes.begin(iterm)
    shape = odb.dbShape()
    while shapes.next(shape):
        if shape.getTechLayer().getName() == args.layer and shape.yMax() == outline.yMax():
            chosen = (iterm, (shape.xMin() + shape.xMax()) // 2, (shape.yMin() + shape.yMax()) // 2)
            break
    if chosen:
        break
if chosen is None:
    sys.exit(f"case: no routed pin of {args.channel} on {args.layer} at its north edge")

# The segment starts inside the pin shape, so it touches the pin as an access wire does, and goes on into the
# channel well past the band along the edge.
iterm, x, y = chosen
layer = tech.getDB().getTech().findLayer(args.layer)
encoder = odb.dbWireEncoder()
encoder.append(iterm.getNet().getWire())
encoder.newPath(layer, "ROUTED")
encoder.addPoint(x, y)
encoder.addPoint(x, y - round(args.length * dbu))
encoder.end()
design.writeDb(args.out)
print(f"case: {iterm.getNet().getName()} on {args.layer} from {args.channel}/{iterm.getMTerm().getName()} at "
      f"({x / dbu:.3f}, {y / dbu:.3f}) um, {args.length:g} um south into the channel")
