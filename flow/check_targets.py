#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser(description="hold a placed database to the floorplan and scan targets of its level")
parser.add_argument("--level", choices=("ddc_channel", "ddc_top"), default="ddc_channel")
parser.add_argument("--odb", required=True)
parser.add_argument("--floorplan", help="the floorplan with the scan netlist, whose starting utilization is held to "
                    "the plan (build/LEVEL/3_scan.odb)")
parser.add_argument("--outline", help="the flow's outline (build/LEVEL/2_outline.json)")
parser.add_argument("--layers", help="the flow's routing layers (build/kit/layers_LEVEL.tcl)")
parser.add_argument("--channel-odb", default="build/ddc_channel/final.odb",
                    help="the channel whose chains the top's channel chains pass through")
parser.add_argument("--case", help="a bad variant under tests/cases/targets: its check must pass before the edit and fail after it")
args = parser.parse_args()
args.floorplan = args.floorplan or f"build/{args.level}/3_scan.odb"
args.outline = args.outline or f"build/{args.level}/2_outline.json"
args.layers = args.layers or f"build/kit/layers_{args.level}.tcl"

UTILIZATION = 52.0
# Rounding the core up to whole rows and sites lowers the starting figure by at most 0.15 points in the channel and
# 0.08 at the top, and the floorplan's cells match the synthesis report's scan area to within 0.01 points. The rest
# of the range is a netlist within about 1% of the area that the outline was sized for. At the top that is about a
# third of its own cells, because the channels and the SRAM fill 97% of the placed area.
UTILIZATION_RANGE = (51.5, 52.5)
HALO_UM = 20.0
CHAINS = 4
CHAIN_LIMIT = 1200
HIGHEST_SIGNAL_LAYER = {"ddc_channel": "Metal5", "ddc_top": "TopMetal1"}
VERTICAL_PINS, HORIZONTAL_PINS = {"Metal2", "Metal4"}, {"Metal3", "Metal5"}
EDGE_LAYERS = {"N": VERTICAL_PINS, "S": VERTICAL_PINS, "W": HORIZONTAL_PINS, "E": HORIZONTAL_PINS}
PLAN_ORIENTATIONS = {"u_state0": "R0", "u_state1": "MX", "u_coef0": "MX", "u_coef1": "MX"}
SOUTH_PORTS = re.compile(r"adc_data\[\d+\]|adc_ovr")

# top
TOP_DIE_UM = (5329.44, 2680.02)
TOP_ASPECT = 2.0
CHANNELS = 4
CHANNEL_GAP_UM = 40.0
CHANNEL_ORIENTATION = "R0"
TOP_CHAINS = (16, 17)
TOP_PIN_EDGES = (
    ("S", re.compile(r"adc[0-3]_(data\[\d+\]|ovr)")),
    ("N", re.compile(r"seq_(event|gate|status)\[\d+\]|seq_valid|clk_sample")),
    ("E", re.compile(r"acq_(data\[\d+\]|valid|ready)|reg_(addr|wdata|rdata)\[\d+\]|reg_(req|write|ack)|clk_reg")),
    ("W", re.compile(r"rst_sample_n|rst_reg_n|test_mode|scan_en|scan_(in|out)\[\d+\]")),
)
FIRST_STAGE = re.compile(r"(^|[./])stage1($|[$\[./])")
SCAN_FLOP = re.compile(r"sg13g2_sdfrbpq?_\d")
PASS_THROUGH = {"sg13g2_buf_1": ("A", "X"), "sg13g2_buf_2": ("A", "X"), "sg13g2_buf_4": ("A", "X"),
                "sg13g2_buf_8": ("A", "X"), "sg13g2_buf_16": ("A", "X"), "sg13g2_dlygate4sd1_1": ("A", "X"),
                "sg13g2_dlygate4sd2_1": ("A", "X"), "sg13g2_dlygate4sd3_1": ("A", "X"),
                "sg13g2_dllrq_1": ("D", "Q")}


def fail(message):
    raise CheckFailed(message)


class CheckFailed(Exception):
    pass


def read_json(path):
    if not Path(path).is_file():
        fail(f"{path} does not exist")
    return json.loads(Path(path).read_text())


tech = Tech()
design = Design(tech)
if not Path(args.odb).is_file():
    print(f"FAIL  database: {args.odb} does not exist")
    sys.exit(1)
design.readDb(args.odb)
block = design.getBlock()
db_tech = block.getDb().getTech()
dbu = block.getDbUnitsPerMicron()
grid = db_tech.getManufacturingGrid()
die = block.getDieArea()
core = block.getCoreArea()
macros = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()), key=lambda inst: inst.getName())
layer_text = Path(args.layers).read_text() if Path(args.layers).is_file() else None


def um(value):
    return value / dbu


def macro_named(name):
    found = [inst for inst in macros if re.search(rf"(^|[./]){name}([./]|$)", inst.getName())]
    if len(found) != 1:
        fail(f"{len(found)} macros match {name}")
    return found[0]


def corners(box, grow=0):
    return (box.xMin() - grow, box.yMin() - grow, box.xMax() + grow, box.yMax() + grow)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def hard_blockages():
    return [corners(blockage.getBBox()) for blockage in block.getBlockages()
            if not blockage.isSoft() and blockage.getMaxDensity() in (0.0, 100.0)]


def gap(a, b):
    dx = max(a[0] - b[2], b[0] - a[2], 0)
    dy = max(a[1] - b[3], b[1] - a[3], 0)
    return max(dx, dy) if min(dx, dy) == 0 else (dx * dx + dy * dy) ** 0.5


# checks

other_blocks = {}


def read_block(path):
    if path not in other_blocks:
        if not Path(path).is_file():
            fail(f"{path} does not exist")
        database = odb.dbDatabase.create()
        if odb.read_db(database, path) is None or database.getChip() is None:
            fail(f"cannot read {path}")
        other_blocks[path] = database.getChip().getBlock()
    return other_blocks[path]


def floorplan():
    return read_block(args.floorplan)


def utilization(of):
    # Counted as the outlines were sized: the standard cells of the scan netlist and the macros over the whole core,
    # each channel at its full outline at the top. Filler cells (CORE_SPACER) fill the free rows of a routed database
    # and are no part of the netlist. The halos, the gaps between the channels and the ADC strip stay in the core.
    cells = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                for inst in of.getInsts()
                if not inst.getMaster().isBlock() and inst.getMaster().getType() != "CORE_SPACER")
    macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                     for inst in of.getInsts() if inst.getMaster().isBlock())
    area = of.getCoreArea()
    return 100.0 * (cells + macro_area) / (area.dx() * area.dy()), cells, macro_area


def check_utilization():
    start = floorplan()
    if corners(start.getDieArea()) != corners(die) or corners(start.getCoreArea()) != corners(core):
        fail(f"{args.floorplan} has another die or core than {args.odb}")
    value, cells, macro_area = utilization(start)
    low, high = UTILIZATION_RANGE
    if args.level == "ddc_top":
        channels = [inst for inst in start.getInsts() if inst.getMaster().getName() == "ddc_channel"]
        channel_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in channels)
        parts = (f"{um(um(cells)):.0f} um2 cells, {um(um(channel_area)):.0f} um2 in {len(channels)} channels, "
                 f"{um(um(macro_area - channel_area)):.0f} um2 SRAM")
    else:
        parts = f"{um(um(cells)):.0f} um2 cells, {um(um(macro_area)):.0f} um2 macros"
    text = f"floorplan {value:.2f}% of the core ({parts}), plan {UTILIZATION:.0f}%"
    if not low <= value <= high:
        fail(f"{text}, outside {low:.1f}% to {high:.1f}%")
    return f"{text}; {utilization(block)[0]:.2f}% in {Path(args.odb).name}"


def check_macros():
    problems = []
    halo = round(HALO_UM * dbu)
    if len(macros) != 4:
        problems.append(f"{len(macros)} macros, the plan has 4")
    for inst in macros:
        box = inst.getBBox()
        name = inst.getName()
        if not (die.xMin() <= box.xMin() and box.xMax() <= die.xMax() and die.yMin() <= box.yMin() and box.yMax() <= die.yMax()):
            problems.append(f"{name} is not inside the die")
        if any(value % grid for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())):
            problems.append(f"{name} is off the {um(grid) * 1000:.0f} nm grid")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            problems.append(f"{name} is {inst.getPlacementStatus()}, not fixed")
        keep_out = inst.getHalo()
        if keep_out is None:
            problems.append(f"{name} has no halo")
        else:
            sides = (keep_out.xMin(), keep_out.yMin(), keep_out.xMax(), keep_out.yMax())
            if min(sides) < halo:
                problems.append(f"{name} halo {'/'.join(f'{um(side):g}' for side in sides)} um, under {HALO_UM:g} um")
        for other in macros:
            if other.getName() <= name:
                continue
            distance = gap(corners(box), corners(other.getBBox()))
            if overlap(corners(box), corners(other.getBBox())):
                problems.append(f"{name} overlaps {other.getName()}")
            elif distance < halo:
                problems.append(f"{other.getName()} is {um(distance):.2f} um from {name}, inside its halo")
    # the placer keeps cells out of a halo only through a hard blockage over it
    blockages = hard_blockages()
    clip = corners(core)
    for inst in macros:
        area = corners(inst.getBBox(), halo)
        area = (max(area[0], clip[0]), max(area[1], clip[1]), min(area[2], clip[2]), min(area[3], clip[3]))
        if not any(covers(blockage, area) for blockage in blockages):
            problems.append(f"no hard placement blockage covers the halo of {inst.getName()}")

    # cells are judged against the halos once they sit on the rows
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
    if legalized(cells):
        keep_outs = [(inst, corners(inst.getBBox(), halo)) for inst in macros]
        intruders = {}
        for inst in cells:
            box = corners(inst.getBBox())
            for macro, area in keep_outs:
                if overlap(box, area):
                    intruders.setdefault(macro.getName(), []).append(inst.getName())
        for name, found in sorted(intruders.items()):
            problems.append(f"{len(found)} cells inside the halo of {name}, first {found[0]}")
        stage = "legalized cells clear of the halos"
    else:
        stage = "cells not yet legalized, so the halos are judged by their blockages"
    if problems:
        fail("; ".join(problems))
    return f"{len(macros)} macros inside the die, on the grid, apart, with halos of {HALO_UM:g} um or more ({stage})"


def legalized(cells):
    rows = {}
    for row in block.getRows():
        x, y = row.getOrigin()
        rows[y] = (x, row.getSite().getWidth())
    for inst in cells:
        if not inst.isPlaced():
            return False
        x, y = inst.getLocation()
        if y not in rows or (x - rows[y][0]) % rows[y][1]:
            return False
    return True


def check_outline():
    outline = read_json(args.outline)
    problems = []
    frozen = tuple(round(value * dbu) for value in TOP_DIE_UM)
    size = f"{um(die.dx()):.2f} x {um(die.dy()):.2f} um"
    if (die.xMin(), die.yMin()) != (0, 0):
        problems.append(f"die starts at ({um(die.xMin()):.2f}, {um(die.yMin()):.2f}) um")
    if (die.dx(), die.dy()) != frozen:
        problems.append(f"die {size}, frozen at {TOP_DIE_UM[0]:.2f} x {TOP_DIE_UM[1]:.2f} um")
    if tuple(round(value * dbu) for value in outline["top_die"]) != frozen:
        problems.append(f"the flow's outline has a die of {outline['top_die'][0]:.2f} x {outline['top_die'][1]:.2f} um")
    if corners(core) != tuple(round(value * dbu) for value in outline["top_core"]):
        problems.append(f"core ({', '.join(f'{um(value):.2f}' for value in corners(core))}) um, the flow's outline "
                        f"({', '.join(f'{value:.2f}' for value in outline['top_core'])}) um")

    # The core was sized 2:1 and each side then rounded up to whole sites and rows, so its width lies between two rows
    # below twice its height and one site above it.
    rows = list(block.getRows())
    if not rows:
        fail("the block has no rows")
    site = rows[0].getSite()
    excess = core.dx() - TOP_ASPECT * core.dy()
    ratio = f"{core.dx() / core.dy():.3f}:1"
    if not -2 * site.getHeight() < excess < site.getWidth():
        problems.append(f"core {um(core.dx()):.2f} x {um(core.dy()):.2f} um is {ratio}, not {TOP_ASPECT:g}:1")
    if problems:
        fail("; ".join(problems))
    return (f"die {size} as frozen, {die.dx() / die.dy():.3f}:1; core {um(core.dx()):.2f} x {um(core.dy()):.2f} um, "
            f"{ratio}, 2:1 to within a row")


def channel_row():
    found = {inst.getName(): inst for inst in macros if inst.getMaster().getName() == "ddc_channel"}
    names = [f"u_channel{index}" for index in range(CHANNELS)]
    if sorted(found) != names:
        fail(f"channels {', '.join(sorted(found)) or 'none'}, the plan has {names[0]} to {names[-1]}")
    return [found[name] for name in names]


def check_row():
    outline = read_json(args.outline)
    channels = channel_row()
    boxes = [corners(inst.getBBox()) for inst in channels]
    clip = corners(core)
    row_y = clip[1] + round(outline["adc_strip"] * dbu)
    problems = []
    for inst, box in zip(channels, boxes):
        name = inst.getName()
        if inst.getOrient() != CHANNEL_ORIENTATION:
            problems.append(f"{name} is {inst.getOrient()}, not {CHANNEL_ORIENTATION}")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            problems.append(f"{name} is {inst.getPlacementStatus()}, not fixed")
        if not covers(clip, box):
            problems.append(f"{name} is not inside the core")
        if box[1] != row_y:
            problems.append(f"{name} stands at y = {um(box[1]):.2f} um, not on the ADC strip at {um(row_y):.2f} um")

    # neighbours west to east, each gap a plain routing channel under a hard blockage
    limit = round(CHANNEL_GAP_UM * dbu)
    blockages = hard_blockages()
    gaps = []
    spaces = []
    for west, east, west_box, east_box in zip(channels, channels[1:], boxes, boxes[1:]):
        pair = f"{west.getName()} and {east.getName()}"
        space = east_box[0] - west_box[2]
        spaces.append(space)
        if space <= 0:
            problems.append(f"{east.getName()} is not east of {west.getName()}")
            continue
        if space > limit:
            problems.append(f"{um(space):.2f} um between {pair}, over {CHANNEL_GAP_UM:g} um")
        area = (west_box[2], max(west_box[1], east_box[1]), east_box[0], min(west_box[3], east_box[3]))
        gaps.append((pair, area))
        if not any(covers(blockage, area) for blockage in blockages):
            problems.append(f"no hard placement blockage covers the gap between {pair}")
    for inst in macros:
        for pair, area in gaps:
            if overlap(corners(inst.getBBox()), area):
                problems.append(f"{inst.getName()} lies in the gap between {pair}")

    # cells are judged in the gaps once they sit on the rows
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
    if legalized(cells):
        for pair, area in gaps:
            found = [inst.getName() for inst in cells if overlap(corners(inst.getBBox()), area)]
            if found:
                problems.append(f"{len(found)} cells in the gap between {pair}, first {found[0]}")
        stage = "legalized cells clear of the gaps"
    else:
        stage = "cells not yet legalized, so the gaps are judged by their blockages"
    if problems:
        fail("; ".join(problems))
    return (f"u_channel0 to u_channel3 {CHANNEL_ORIENTATION} west to east on the ADC strip at y = {um(row_y):.2f} um, "
            f"gaps of {', '.join(f'{um(space):.2f}' for space in spaces)} um under hard blockages ({stage})")


def planned_edge(name):
    if args.level == "ddc_channel":
        return "S" if SOUTH_PORTS.fullmatch(name) else "N"
    return next((edge for edge, ports in TOP_PIN_EDGES if ports.fullmatch(name)), None)


def check_pins():
    problems = []
    count = 0
    below = {}
    if args.level == "ddc_top":
        below = {index: corners(inst.getBBox()) for index, inst in enumerate(channel_row())}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        side = planned_edge(name)
        if side is None:
            problems.append(f"{name} has no planned edge")
            continue
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            problems.append(f"{name} has no pin")
            continue
        for box in boxes:
            layer = box.getTechLayer().getName()
            edges = {"S": box.yMin() == die.yMin(), "N": box.yMax() == die.yMax(),
                     "W": box.xMin() == die.xMin(), "E": box.xMax() == die.xMax()}
            found = [edge for edge, touches in edges.items() if touches]
            if found != [side]:
                problems.append(f"{name} on {'/'.join(found) or 'no edge'}, not {side}")
            if layer not in EDGE_LAYERS[side]:
                problems.append(f"{name} on {layer}")
            # each channel's ADC pins sit on the south edge below that channel
            adc = re.match(r"adc(\d)_", name)
            if adc and int(adc.group(1)) in below:
                west, _, east, _ = below[int(adc.group(1))]
                if not (west <= box.xMin() and box.xMax() <= east):
                    problems.append(f"{name} at x = {um(box.xMin()):.2f} um, not below u_channel{adc.group(1)}")
        count += 1
    if problems:
        fail(f"{len(problems)} pin faults: " + "; ".join(problems[:8]))
    if args.level == "ddc_top":
        return (f"{count} signal pins, ADC south below each channel, sequencer and clk_sample north, stream, register "
                f"port and clk_reg east, reset and test west, on Metal2 and Metal4 north and south and on Metal3 and "
                f"Metal5 east and west")
    return f"{count} signal pins, ADC on the south edge and the rest on the north, on Metal2 and Metal4"


def check_orientation():
    outline = read_json(args.outline)
    wanted = dict(PLAN_ORIENTATIONS)
    for name, (x, y, orientation) in outline["channel_macros"].items():
        if name in wanted and wanted[name] != orientation:
            fail(f"the flow sets {name} to {orientation}, the plan to {wanted[name]}")
        wanted.setdefault(name, orientation)
    problems = []
    for name, orientation in sorted(wanted.items()):
        inst = macro_named(name)
        if inst.getOrient() != orientation:
            problems.append(f"{inst.getName()} is {inst.getOrient()}, not {orientation}")
    if problems:
        fail("; ".join(problems))
    return ", ".join(f"{name} {orientation}" for name, orientation in sorted(wanted.items()))


def scan_sinks(net, seen):
    """scan inputs, channel scan inputs and scan_out ports that the net reaches, through buffers and lockup latches"""
    found = []
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        pin = iterm.getMTerm().getName()
        if SCAN_FLOP.fullmatch(master) and pin == "SCD":
            found.append(("flop", inst))
        elif inst.getMaster().isBlock() and re.fullmatch(r"scan_in\[\d+\]", pin):
            found.append(("channel", iterm))
        elif master in PASS_THROUGH and pin == PASS_THROUGH[master][0] and inst.getName() not in seen:
            seen.add(inst.getName())
            output = inst.findITerm(PASS_THROUGH[master][1]).getNet()
            if output is not None:
                found += scan_sinks(output, seen)
    for bterm in net.getBTerms():
        if re.fullmatch(r"scan_out\[\d+\]", bterm.getName()):
            found.append(("port", bterm))
    return found


def step_name(step):
    return step[1].getName() if step[0] == "flop" else f"{step[1].getName()} scan_out[{step[2]}]"


def trace_chain(index, of=None):
    """the chain's flops, and at the top its passes through a channel as (channel, chain in the channel)"""
    of = of or block
    start = of.findBTerm(f"scan_in[{index}]")
    if start is None or start.getNet() is None:
        fail(f"scan_in[{index}] has no net")
    steps = []
    seen = set()
    net = start.getNet()
    while True:
        sinks = scan_sinks(net, seen)
        if len(sinks) != 1:
            where = step_name(steps[-1]) if steps else f"scan_in[{index}]"
            fail(f"chain {index} is not stitched after {where}: {len(sinks)} scan inputs follow it")
        kind, item = sinks[0]
        if kind == "port":
            if item.getName() != f"scan_out[{index}]":
                fail(f"chain {index} ends on {item.getName()}")
            return steps
        if kind == "channel":
            inst = item.getInst()
            port = int(re.search(r"\d+", item.getMTerm().getName()).group())
            entry = f"{inst.getName()}/scan_in[{port}]"
            if entry in seen:
                fail(f"chain {index} loops at {entry}")
            seen.add(entry)
            steps.append(("channel", inst, port))
            output = inst.findITerm(f"scan_out[{port}]")
            net = output.getNet() if output is not None else None
            if net is None:
                fail(f"chain {index} stops at {inst.getName()}, whose scan_out[{port}] has no net")
            continue
        if item.getName() in seen:
            fail(f"chain {index} loops at {item.getName()}")
        seen.add(item.getName())
        steps.append(("flop", item))
        net = item.findITerm("Q").getNet()
        if net is None:
            fail(f"chain {index} stops at {item.getName()}, whose Q has no net")


def check_chains():
    scan_flops = {inst.getName() for inst in block.getInsts() if SCAN_FLOP.fullmatch(inst.getMaster().getName())}
    if not scan_flops:
        fail("no scan flops")
    lengths = []
    chained = set()
    problems = []
    for index in range(CHAINS):
        flops = [step[1] for step in trace_chain(index)]
        lengths.append(len(flops))
        chained.update(inst.getName() for inst in flops)
        if len(flops) > CHAIN_LIMIT:
            problems.append(f"chain {index} has {len(flops)} flops, over {CHAIN_LIMIT}")
        if flops and FIRST_STAGE.search(flops[-1].getName()):
            problems.append(f"chain {index} ends on the synchronizer first stage {flops[-1].getName()}")
    extra = block.findBTerm(f"scan_in[{CHAINS}]")
    if extra is not None:
        problems.append(f"the channel has more than {CHAINS} chains")
    missing = sorted(scan_flops - chained)
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, first {missing[0]}")
    if problems:
        fail("; ".join(problems))
    return f"{CHAINS} chains of {', '.join(str(length) for length in lengths)} flops"


def channel_chains(passes):
    return ", ".join(f"{name} chain {port}" for name, port in passes) or "no channel"


def check_top_chains():
    channels = channel_row()
    inner = read_block(args.channel_odb)
    inner_lengths = [len(trace_chain(port, inner)) for port in range(CHAINS)]
    if inner.findBTerm(f"scan_in[{CHAINS}]") is not None:
        fail(f"{args.channel_odb} has more than {CHAINS} chains")
    scan_flops = {inst.getName() for inst in block.getInsts() if SCAN_FLOP.fullmatch(inst.getMaster().getName())}
    if not scan_flops:
        fail("no scan flops")
    count = len(channels) * CHAINS + len(TOP_CHAINS)
    lengths = {}
    top_flops = 0
    chained = set()
    problems = []
    for index in range(count):
        steps = trace_chain(index)
        flops = [step[1] for step in steps if step[0] == "flop"]
        passes = [(step[1].getName(), step[2]) for step in steps if step[0] == "channel"]
        wanted = [] if index in TOP_CHAINS else [(f"u_channel{index // CHAINS}", index % CHAINS)]
        if passes != wanted:
            problems.append(f"chain {index} passes {channel_chains(passes)}, the plan {channel_chains(wanted)}")
        lengths[index] = len(flops) + sum(inner_lengths[port] for _, port in passes)
        if index not in TOP_CHAINS:
            top_flops += len(flops)
        chained.update(inst.getName() for inst in flops)
        if lengths[index] > CHAIN_LIMIT:
            problems.append(f"chain {index} has {lengths[index]} flops, over {CHAIN_LIMIT}")
        if steps and steps[-1][0] == "flop" and FIRST_STAGE.search(flops[-1].getName()):
            problems.append(f"chain {index} ends on the synchronizer first stage {flops[-1].getName()}")
    if block.findBTerm(f"scan_in[{count}]") is not None:
        problems.append(f"the top has more than {count} chains")
    missing = sorted(scan_flops - chained)
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, first {missing[0]}")
    if problems:
        fail("; ".join(problems))
    through = [lengths[index] for index in lengths if index not in TOP_CHAINS]
    own = " and ".join(str(lengths[index]) for index in TOP_CHAINS)
    return (f"{count} chains, {len(through)} through the channels of {min(through)} to {max(through)} flops "
            f"({top_flops} top flops among them) and the top's own of {own} flops, at most {CHAIN_LIMIT}")


def check_layers():
    if layer_text is None:
        fail(f"{args.layers} does not exist")
    highest = HIGHEST_SIGNAL_LAYER[args.level]
    top = db_tech.findLayer(highest).getRoutingLevel()
    settings = re.findall(r"set_routing_layers\s+(.*)", layer_text)
    if not settings:
        fail(f"{args.layers} sets no routing layers")
    problems = []
    for line in settings:
        for kind, first, last in re.findall(r"-(signal|clock)\s+(\w+)-(\w+)", line):
            layer = db_tech.findLayer(last)
            if layer is None or layer.getRoutingLevel() == 0:
                problems.append(f"-{kind} names {last}, no routing layer")
            elif layer.getRoutingLevel() > top:
                problems.append(f"-{kind} routes up to {last}, above {highest}")

    # Routed wires are left to sign-off's routing check, whose top_layer is the same limit. Pins are placed with the
    # floorplan, so they are held here from the first database on.
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for box in (box for pin in bterm.getBPins() for box in pin.getBoxes()):
            layer = box.getTechLayer()
            if layer.getRoutingLevel() > top:
                problems.append(f"{bterm.getName()} has a pin on {layer.getName()}, above {highest}")
    if problems:
        fail("; ".join(problems[:8]))
    return f"signals and clocks up to {highest} at most ({'; '.join(settings)}), no signal pin above it"


def check_supplies():
    nets = [net for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")]
    if not nets:
        fail("the block has no supply nets")
    open_pins = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            kind = iterm.getMTerm().getSigType()
            if kind not in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            if net is None or net.getSigType() != kind:
                open_pins.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    if open_pins:
        fail(f"{len(open_pins)} supply pins on no supply net, first {open_pins[0]}")
    return f"every supply pin on {', '.join(sorted(net.getName() for net in nets))}"


CHECKS = {
    "ddc_channel": {
        "utilization": check_utilization,
        "macros": check_macros,
        "pins": check_pins,
        "orientation": check_orientation,
        "chains": check_chains,
        "layers": check_layers,
        "supplies": check_supplies,
    },
    "ddc_top": {
        "outline": check_outline,
        "row": check_row,
        "utilization": check_utilization,
        "pins": check_pins,
        "chains": check_top_chains,
        "layers": check_layers,
    },
}[args.level]


def run(name):
    try:
        return True, CHECKS[name]()
    except CheckFailed as error:
        return False, str(error)
    except Exception as error:
        return False, f"could not run: {type(error).__name__}: {error}"


# bad variants, edited in this session's copy of the database only

def relocate(inst, x, y):
    status = inst.getPlacementStatus()
    inst.setPlacementStatus("PLACED")
    inst.setLocation(x, y)
    inst.setPlacementStatus(status)


def edit(case):
    global layer_text, die, core
    kind = case["edit"]
    if kind == "orient":
        inst = macro_named(case["instance"])
        status = inst.getPlacementStatus()
        inst.setPlacementStatus("PLACED")
        inst.setOrient(case["orient"])
        inst.setPlacementStatus(status)
    elif kind == "move":
        inst = macro_named(case["instance"])
        x, y = inst.getLocation()
        relocate(inst, x + round(case["dx_um"] * dbu), y + round(case["dy_um"] * dbu))
    elif kind == "swap":
        first, second = (macro_named(name) for name in case["instances"])
        first_place, second_place = first.getLocation(), second.getLocation()
        relocate(first, *second_place)
        relocate(second, *first_place)
    elif kind == "unblock":
        west, east = (corners(macro_named(name).getBBox()) for name in case["between"])
        area = (west[2], max(west[1], east[1]), east[0], min(west[3], east[3]))
        for blockage in list(block.getBlockages()):
            if covers(corners(blockage.getBBox()), area):
                odb.dbBlockage_destroy(blockage)
    elif kind == "die":
        width, height = round(case["width_um"] * dbu), round(case["height_um"] * dbu)
        margin_x, margin_y = core.xMin() - die.xMin(), core.yMin() - die.yMin()
        block.setDieArea(odb.Rect(0, 0, width, height))
        block.setCoreArea(odb.Rect(margin_x, margin_y, width - margin_x, height - margin_y))
        die, core = block.getDieArea(), block.getCoreArea()
    elif kind == "pin":
        bterm = block.findBTerm(case["port"])
        layer = db_tech.findLayer(case["layer"])
        for pin in list(bterm.getBPins()):
            odb.dbBPin.destroy(pin)
        pin = odb.dbBPin_create(bterm)
        x = (die.xMin() + die.xMax()) // 2
        y = (die.yMin() + die.yMax()) // 2
        reach = round(1.0 * dbu)
        width = layer.getWidth()
        boxes = {"N": (x, die.yMax() - reach, x + width, die.yMax()),
                 "S": (x, die.yMin(), x + width, die.yMin() + reach),
                 "W": (die.xMin(), y, die.xMin() + reach, y + width),
                 "E": (die.xMax() - reach, y, die.xMax(), y + width)}
        odb.dbBox_create(pin, layer, *boxes[case["side"]])
        pin.setPlacementStatus("FIRM")
    elif kind == "layers":
        layer_text = case["text"]
    elif kind == "floorplan_cells":
        start = floorplan()
        master = start.getDb().findMaster(case["master"])
        added = 0
        while added * master.getWidth() * master.getHeight() < case["um2"] * dbu * dbu:
            odb.dbInst_create(start, master, f"case_cell_{added}")
            added += 1
    elif kind == "open_supply":
        inst = next(inst for inst in block.getInsts() if not inst.getMaster().isBlock())
        next(iterm for iterm in inst.getITerms() if iterm.getMTerm().getSigType() == case["kind"]).disconnect()
    elif kind == "cut_chain":
        steps = trace_chain(case["chain"])
        step = steps[len(steps) // 2]
        if step[0] == "flop":
            step[1].findITerm("SCD").disconnect()
        else:
            step[1].findITerm(f"scan_in[{step[2]}]").disconnect()
    else:
        raise ValueError(f"unknown edit {kind}")


if args.case:
    case = json.loads(Path(args.case).read_text())
    name = case["fails"]
    before, text = run(name)
    print(f"{'PASS' if before else 'FAIL'}  {name} before the edit: {text}")
    if not before:
        print(f"case {Path(args.case).name}: {name} already fails on the clean database, so the edit shows nothing")
        sys.exit(1)
    edit(case)
    after, text = run(name)
    print(f"{'PASS' if after else 'FAIL'}  {name} after {case['edit']}: {text}")
    if after:
        print(f"case {Path(args.case).name}: {name} passed on a bad input")
        sys.exit(1)
    print(f"case {Path(args.case).name}: {name} failed on the bad input, as it must")
    sys.exit(0)

failed = 0
for name in CHECKS:
    passed, text = run(name)
    failed += not passed
    print(f"{'PASS' if passed else 'FAIL'}  {name}: {text}")
print(f"targets: {len(CHECKS) - failed} of {len(CHECKS)} checks passed on {args.odb}")
sys.exit(1 if failed else 0)
