import json
import os
import re
import sys

import odb
from openroad import Design, Tech

build = os.environ["BUILD"]
density = float(os.environ["DENSITY"])
outline = json.load(open(f"{build}/2_outline.json"))

tech = Tech()
design = Design(tech)
design.readDb(f"{build}/2_floorplan.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
halo = int(outline["halo"] * dbu)
row = int(3.78 * dbu)


def um(value):
    return int(round(value * dbu))


def snap(value, step, offset=0):
    return offset + (value - offset) // step * step


def input_cone(registers):
    """the registers with the logic between them and the registers, macros and ports that feed them"""
    found = {inst.getName(): inst for inst in registers}
    stack = list(registers)
    while stack:
        inst = stack.pop()
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if not iterm.isInputSignal() or iterm.isClocked() or net is None or net.isSpecial():
                continue
            for other in net.getITerms():
                driver = other.getInst()
                master = driver.getMaster()
                if not other.isOutputSignal() or driver.getName() in found or master.isBlock() or master.isSequential():
                    continue
                found[driver.getName()] = driver
                stack.append(driver)
    return list(found.values())


def read_cone(sram):
    """every cell from the SRAM's outputs up to and including the registers that they reach"""
    found = {}
    frontier = [iterm.getNet() for iterm in sram.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]
    for _ in range(8):
        following = []
        for net in frontier:
            for iterm in net.getITerms():
                inst = iterm.getInst()
                if not iterm.isInputSignal() or inst.getName() in found or inst.getMaster().isBlock():
                    continue
                found[inst.getName()] = inst
                if not inst.getMaster().isSequential():
                    following += [pin.getNet() for pin in inst.getITerms() if pin.isOutputSignal() and pin.getNet() is not None]
        frontier = following
    return list(found.values())


def input_registers(sram):
    """registers whose Q drives an SRAM input directly"""
    found = {}
    for iterm in sram.getITerms():
        net = iterm.getNet()
        if net is None or not iterm.isInputSignal() or iterm.getMTerm().getSigType() in ("POWER", "GROUND"):
            continue
        for other in net.getITerms():
            inst = other.getInst()
            if other.isOutputSignal() and inst.getMaster().isSequential() and not inst.getMaster().isBlock():
                found[inst.getName()] = inst
    return list(found.values())


def free(instances):
    return [inst for inst in instances if inst.getRegion() is None and not inst.getMaster().isBlock()]


def region_height(members, width):
    """rows enough for the cells at the placement density, registers at their scan area"""
    area = sum(um(outline["scan_flop_um2"] / 3.78) * row if inst.getMaster().isSequential()
               else inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in members)
    return snap(int(area / density / width) + row, row)


def make_region(name, members, x1, x2, y1, y2):
    region = odb.dbRegion_create(block, name)
    odb.dbBox_create(region, x1, y1, x2, y2)
    region.setRegionType("INCLUSIVE")
    for member in members:
        region.addInst(member)
    print(f"region {name}: {len(members)} cells, ({x1 / dbu:.1f}, {y1 / dbu:.1f}) to ({x2 / dbu:.1f}, {y2 / dbu:.1f})")


# Above channels 1 and 2, from the channels' interface regions up: the stream arbiter and the packer with the logic
# that feeds them, then the FIFO's read cone and the registers at its inputs, then the FIFO with its pins facing
# south onto them. The arbiter's input registers take the band streams from the channels' pins with most of a
# cycle to spare. Left beside each channel, they made the grant's path run out to the data mux there and back to
# the packer (2 mm and 1.4 mm, -0.650 ns after the clock tree in T2). The FIFO's read takes 6.84 ns at the slow
# corner: with the read registers up to 1.4 mm from its pins the read path missed by 0.613 ns at placement (top
# trial T2), so they stand in the band along the pins. With the stream region above the FIFO instead, 59 band
# stream nets crossed the SRAM between its Metal4 pins and the Metal5 straps over it, and the top's first antenna
# round put its diodes there and did not converge (third full pass, commit c400494).
sram = block.findInst("u_fifo.u_macro")
if sram is None:
    sys.exit("top floorplan: no u_fifo.u_macro")
box = sram.getBBox()
old_box = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
blockages = [blockage for blockage in block.getBlockages()
             if blockage.getBBox().xMin() == max(box.xMin() - halo, core.xMin())
             and blockage.getBBox().yMin() == max(box.yMin() - halo, core.yMin())
             and blockage.getBBox().xMax() == min(box.xMax() + halo, core.xMax())
             and blockage.getBBox().yMax() == min(box.yMax() + halo, core.yMax())]
if len(blockages) != 1:
    sys.exit(f"top floorplan: {len(blockages)} placement blockages around u_fifo.u_macro, not 1")
odb.dbBlockage_destroy(blockages[0])

interfaces = [region for region in block.getRegions() if re.match(r"u_channel\d_interface$", region.getName())]
if len(interfaces) != 4:
    sys.exit(f"top floorplan: {len(interfaces)} channel interface regions, not 4")
interface_top = max(box_.yMax() for region in interfaces for box_ in region.getBoundaries())

fifo_members = free(read_cone(sram) + input_registers(sram))
if len([inst for inst in fifo_members if inst.getMaster().isSequential()]) < 64:
    sys.exit(f"top floorplan: only {len(fifo_members)} cells found at u_fifo's pins")
# odb keeps the netlist's escaped names (packed_word\[0\]$_DFFE_PN0P_): the pattern reads them unescaped. The
# packed word's registers stand at the FIFO's inputs, and this brings the data mux that feeds them into the stream
# region; with the escaped names unmatched it was in no region, and at the FIFO's new place the global placer spread
# it from x 2,004 to 3,180 um along the channels' interface regions (-1.568 ns after placement).
stream_registers = [inst for inst in block.getInsts()
                    if re.match(r"(u_stream_arbiter|u_packer)\.|packed_word\[", inst.getName().replace("\\", ""))]
if len(stream_registers) < 500:
    sys.exit(f"top floorplan: only {len(stream_registers)} stream arbiter and packer registers found")
stream_members = [inst for inst in free(input_cone(stream_registers)) if inst.getName() not in
                  {member.getName() for member in fifo_members}]

stream_x1, stream_x2 = box.xMin() - um(100), box.xMax() + um(100)
stream_bottom = core.yMin() + snap(interface_top + halo - core.yMin() + row - 1, row)
pins_bottom = stream_bottom + region_height(stream_members, stream_x2 - stream_x1)
fifo_bottom = pins_bottom + region_height(fifo_members, box.xMax() - box.xMin())
make_region("u_stream", stream_members, stream_x1, stream_x2, stream_bottom, pins_bottom)
make_region("u_fifo_pins", fifo_members, box.xMin(), box.xMax(), pins_bottom, fifo_bottom)

x = box.xMin()
y = core.yMin() + snap(fifo_bottom + halo - core.yMin() + row - 1, row)
sram.setPlacementStatus("PLACED")
sram.setOrient("R0")
sram.setLocation(0, 0)
sram.setLocation(x - sram.getBBox().xMin(), y - sram.getBBox().yMin())
sram.setPlacementStatus("FIRM")
box = sram.getBBox()
if box.xMin() != x or box.yMin() != y or box.yMax() + halo > core.yMax():
    sys.exit("top floorplan: u_fifo did not land where planned")
odb.dbBlockage_create(block, box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo)

# The rows that floorplan.py cut at the FIFO's first place run across the core again, and are cut at its new place
# with the same 1 um margin. Without this the detailed placer finds no row in the two regions and moves their cells
# out (all 267 of u_fifo_pins, 585 of u_stream, and the FIFO's read path at -1.276 ns after placement).
cut_low, cut_high = old_box[1] - um(1.0), old_box[3] + um(1.0)
whole = max(block.getRows(), key=lambda row_object: row_object.getBBox().yMin())
rejoined = {}
for row_object in list(block.getRows()):
    row_box = row_object.getBBox()
    if row_box.yMax() > cut_low and row_box.yMin() < cut_high:
        rejoined[row_box.yMin()] = (row_object.getSite(), row_object.getOrient(), row_object.getName())
        odb.dbRow_destroy(row_object)
for row_y, (site, orient, name) in sorted(rejoined.items()):
    odb.dbRow_create(block, name, site, whole.getOrigin()[0], row_y, orient, "HORIZONTAL", whole.getSiteCount(),
                     whole.getSpacing())
design.evalTclString("cut_rows -halo_width_x 1.0 -halo_width_y 1.0")
under = [row_object.getName() for row_object in block.getRows()
         if row_object.getBBox().xMin() < box.xMax() and box.xMin() < row_object.getBBox().xMax()
         and row_object.getBBox().yMin() < box.yMax() and box.yMin() < row_object.getBBox().yMax()]
if under or not rejoined:
    sys.exit(f"top floorplan: {len(rejoined)} rows rejoined, {len(under)} still under u_fifo")
print(f"rows: {len(rejoined)} rejoined at u_fifo's first place and cut at its new place, {len(list(block.getRows()))} in all")
print(f"macro u_fifo.u_macro R0 at ({box.xMin() / dbu:.3f}, {box.yMin() / dbu:.3f}) to ({box.xMax() / dbu:.3f}, {box.yMax() / dbu:.3f})")

design.writeDb(f"{build}/2_floorplan.odb")
