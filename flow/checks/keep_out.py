#!/usr/bin/env python3
import argparse
import sys
from collections import Counter
from pathlib import Path

import odb
from openroad import Design, Tech

CHANNEL = "ddc_channel"
CHANNELS = 4
KEPT_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
# The flow obstructs Metal1 to Metal5 over each channel for the top's router, except 3 um bands along the north and
# south edges where the pins are (obstruct_channels in top.tcl). Release 1.1 routes in those bands.
BAND_UM = 3.0
RECT_OPCODE, OPERAND_OPCODE = 14, 11

parser = argparse.ArgumentParser(description="no top-level wire or via on Metal1 to Metal5 over a channel")
parser.add_argument("--odb", required=True)
parser.add_argument("--report", required=True, help="every signal shape inside a channel outline, one line each")
parser.add_argument("--band", type=float, default=BAND_UM)
args = parser.parse_args()

name = f"keep-out {args.odb}"


def fail(message):
    print(f"FAIL  {name}: {message}")
    sys.exit(1)


def box(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def touch(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


if not Path(args.odb).is_file():
    fail("the database does not exist")
tech = Tech()
design = Design(tech)
design.readDb(args.odb)
block = design.getBlock()
if block is None:
    fail("the database holds no block")
dbu = block.getDbUnitsPerMicron()
band = round(args.band * dbu)

# channel outlines and pins
channels = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == CHANNEL),
                  key=lambda inst: inst.getName())
if len(channels) != CHANNELS:
    fail(f"{len(channels)} instances of {CHANNEL}, where {CHANNELS} are placed")
outlines = {inst.getName(): box(inst.getBBox()) for inst in channels}
keep_outs = {inst: (x1, y1 + band, x2, y2 - band) for inst, (x1, y1, x2, y2) in outlines.items()}
pins = {}
for inst in channels:
    for iterm in inst.getITerms():
        if iterm.getMTerm().getSigType() in ("POWER", "GROUND") or iterm.getNet() is None:
            continue
        shapes = odb.dbITermShapeItr()
        shapes.begin(iterm)
        shape = odb.dbShape()
        while shapes.next(shape):
            key = (inst.getName(), shape.getTechLayer().getName())
            pins.setdefault(key, []).append((box(shape), iterm.getNet().getName()))
if not pins:
    fail(f"no signal pin shape of {CHANNEL} is connected, so no route into a channel can be told apart")


def wire_shapes(wire):
    """(layer, box) of every segment, patch and via of a routed net, as dbWireShapeItr gives them"""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer, half, point, extension = None, 0, None, 0
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            half = layer.getWidth() // 2
            point = None
        elif opcode == odb.dbWireDecoder.RULE:
            half = decoder.getRule().getWidth() // 2
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            if opcode == odb.dbWireDecoder.POINT:
                x, y = decoder.getPoint()
                end = half
            else:
                x, y, end = decoder.getPoint_ext()
            if point is not None:
                (px, py), start = point, extension
                if px == x:
                    low, high = (py - start, y + end) if y >= py else (y - end, py + start)
                    yield layer, (x - half, low, x + half, high)
                elif py == y:
                    low, high = (px - start, x + end) if x >= px else (x - end, px + start)
                    yield layer, (low, y - half, high, y + half)
                else:
                    fail(f"a diagonal segment on {wire.getNet().getName()}, which the check cannot read")
            point, extension = (x, y), end
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            if point is None:
                fail(f"a via without a point on {wire.getNet().getName()}")
            x, y = point
            for part in via.getBoxes():
                yield part.getTechLayer(), (part.xMin() + x, part.yMin() + y, part.xMax() + x, part.yMax() + y)
            layer = decoder.getLayer()
            half = layer.getWidth() // 2
            extension = half
        elif opcode == odb.dbWireDecoder.RECT:
            if point is None:
                fail(f"a patch without a point on {wire.getNet().getName()}")
            # getRect takes its results by reference, which the Python binding cannot return, so the offsets are
            # read from the wire's own opcodes
            index = decoder.getJunctionId()
            if [wire.getOpcode(index + offset) & 0x1F for offset in range(4)] != [RECT_OPCODE] + 3 * [OPERAND_OPCODE]:
                fail(f"a patch on {wire.getNet().getName()} that the check cannot read")
            x1, y1, x2, y2 = (wire.getData(index + offset) for offset in range(4))
            yield layer, (point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2)
        elif opcode not in (odb.dbWireDecoder.ITERM, odb.dbWireDecoder.BTERM):
            fail(f"wire opcode {opcode} on {wire.getNet().getName()}, which the check cannot read")


def special_shapes(net):
    for swire in net.getSWires():
        for part in swire.getWires():
            if part.isVia():
                via = part.getTechVia() or part.getBlockVia()
                x, y = part.getViaXY()
                for piece in via.getBoxes():
                    yield piece.getTechLayer(), (piece.xMin() + x, piece.yMin() + y, piece.xMax() + x, piece.yMax() + y)
            else:
                yield part.getTechLayer(), box(part)


# every shape of the top's nets against each outline
found = []
grid = Counter()
pin_access = Counter()
decoded = 0
for net in block.getNets():
    supply = net.getSigType() in ("POWER", "GROUND")
    shapes = list(special_shapes(net))
    if net.getWire() is not None and not supply:
        shapes += list(wire_shapes(net.getWire()))
    decoded += len(shapes)
    for layer, shape in shapes:
        layer_name = layer.getName()
        if layer_name not in KEPT_LAYERS:
            continue
        for inst, outline in outlines.items():
            if not overlap(shape, outline):
                continue
            if supply:
                grid[net.getName()] += 1
                continue
            if overlap(shape, keep_outs[inst]):
                kind = "keep-out"
            elif any(owner == net.getName() and touch(shape, pin) for pin, owner in pins.get((inst, layer_name), [])):
                kind = "pin access"
                pin_access[inst] += 1
            else:
                kind = "band"
            found.append((kind, inst, net.getName(), layer_name, shape))
if decoded == 0:
    fail("the database holds no routed shape")
if not pin_access:
    fail("no top wire reaches a channel pin, so the routes were not read")

# cells over a channel, fill included
cells = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName() != CHANNEL
         and any(overlap(box(inst.getBBox()), outline) for outline in outlines.values())]

report = Path(args.report)
report.parent.mkdir(parents=True, exist_ok=True)
with report.open("w") as out:
    for kind, inst, net_name, layer_name, shape in found:
        print(kind, inst, net_name, layer_name, *(f"{value / dbu:.3f}" for value in shape), sep="\t", file=out)

if grid:
    print(f"note: {name}: {sum(grid.values())} shapes of the power grid inside the channel outlines are left out "
          f"({', '.join(f'{net_name} {count}' for net_name, count in sorted(grid.items()))})")
inside = [item for item in found if item[0] == "keep-out"]
bands = Counter(item[0] for item in found)
summary = (f"{bands['pin access']} pin-access shapes ({', '.join(f'{inst} {pin_access[inst]}' for inst in outlines)}), "
           f"{bands['band']} other shapes in the {args.band:g} um bands, {len(cells)} cells over the channels, "
           f"listed in {report}")
if inside or cells:
    for kind, inst, net_name, layer_name, shape in inside[:5]:
        print(f"{inst}: {net_name} on {layer_name} at ({shape[0] / dbu:.3f}, {shape[1] / dbu:.3f}) "
              f"to ({shape[2] / dbu:.3f}, {shape[3] / dbu:.3f}) um")
    for cell in cells[:5]:
        print(f"cell {cell} overlaps a channel")
    fail(f"top shapes on Metal1 to Metal5 inside a channel outside its {args.band:g} um bands: {len(inside)}; "
         f"{summary}")
print(f"PASS  {name}: no top shape on Metal1 to Metal5 inside a channel outside its {args.band:g} um bands; {summary}")
