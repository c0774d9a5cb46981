#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import statistics
import subprocess
import sys
import time
from pathlib import Path

parser = argparse.ArgumentParser(description="the figures of the integration notes, read from one build and its "
                                             "sign-off runs")
parser.add_argument("--build", required=True, help="the build folder, with ddc_top, ddc_channel and kit")
parser.add_argument("--signoff", required=True, help="sign-off's outputs, with ddc_top and ddc_channel")
parser.add_argument("--kit", help="the kit set-up folder (default: BUILD/kit)")
parser.add_argument("--corners", default="slow:slow_1p08V_125C fast:fast_1p32V_m40C",
                    help="the slow and the fast corner as flow:sign-off names")
parser.add_argument("--openroad", default="openroad")
parser.add_argument("--threads", type=int, default=2)
parser.add_argument("--work", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--layout", help=argparse.SUPPRESS)
args = parser.parse_args()
here = Path(__file__).resolve().parent


def fail(message):
    print(f"FAIL  integration figures: {message}")
    sys.exit(1)


def um(value, block):
    return value / block.getDbUnitsPerMicron()


# layout part, run under openroad -python
def layout(out):
    import odb

    build = Path(args.build)
    db = odb.dbDatabase.create()
    odb.read_db(db, str(build / "ddc_top/final.odb"))
    block = db.getChip().getBlock()
    figures = {}

    die = block.getDieArea()
    figures["die"] = [um(die.xMin(), block), um(die.yMin(), block), um(die.xMax(), block), um(die.yMax(), block)]
    rows = list(block.getRows())
    if not rows:
        fail("the top's final database has no rows")
    figures["rows"] = [len(rows), um(min(row.getBBox().xMin() for row in rows), block),
                       um(min(row.getBBox().yMin() for row in rows), block),
                       um(max(row.getBBox().xMax() for row in rows), block),
                       um(max(row.getBBox().yMax() for row in rows), block)]

    figures["macros"] = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            figures["macros"].append([inst.getName(), inst.getMaster().getName(), inst.getOrient(),
                                      um(box.xMin(), block), um(box.yMin(), block),
                                      um(box.xMax(), block), um(box.yMax(), block)])

    # signal pins, one box each
    figures["pins"] = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if len(boxes) != 1:
            fail(f"pin {bterm.getName()} has {len(boxes)} shapes")
        box = boxes[0]
        figures["pins"].append([bterm.getName(), bterm.getIoType(), box.getTechLayer().getName(),
                                um(box.xMin(), block), um(box.yMin(), block),
                                um(box.xMax(), block), um(box.yMax(), block)])

    # supply straps and the supply pins
    figures["straps"] = []
    figures["supply_pins"] = []
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for wire in net.getSWires():
            for box in wire.getWires():
                if box.isVia() or box.getWireShapeType() != "STRIPE":
                    continue
                figures["straps"].append([net.getName(), box.getTechLayer().getName(), um(box.xMin(), block),
                                          um(box.yMin(), block), um(box.xMax(), block), um(box.yMax(), block)])
        for bterm in net.getBTerms():
            for pin in bterm.getBPins():
                for box in pin.getBoxes():
                    figures["supply_pins"].append([net.getName(), box.getTechLayer().getName(),
                                                   um(box.xMin(), block), um(box.yMin(), block),
                                                   um(box.xMax(), block), um(box.yMax(), block)])

    # cells on each port's net, with their antenna areas
    def areas(mterm, gate):
        if gate:
            model = mterm.getDefaultAntennaModel()
            return [value for value, layer in model.getGateArea()] if model else []
        return [value for value, layer in mterm.getDiffArea()]

    figures["port_cells"] = []
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if bterm.getSigType() in ("POWER", "GROUND") or net is None:
            continue
        inward = bterm.getIoType() == "INPUT"
        for iterm in net.getITerms():
            mterm = iterm.getMTerm()
            if inward and not iterm.isInputSignal() or not inward and not iterm.isOutputSignal():
                continue
            master = iterm.getInst().getMaster()
            figures["port_cells"].append([bterm.getName(), iterm.getInst().getName(), master.getName(),
                                          mterm.getName(), areas(mterm, inward)])

    # diodes by where the flow put them
    detailed = odb.dbDatabase.create()
    odb.read_db(detailed, str(build / "ddc_top/9_detail_route.odb"))
    routed = {inst.getName() for inst in detailed.getChip().getBlock().getInsts()
              if inst.getMaster().getName() == "sg13g2_antennanp"}
    figures["diodes"] = []
    for inst in block.getInsts():
        if inst.getMaster().getName() != "sg13g2_antennanp":
            continue
        net = inst.findITerm("A").getNet()
        reaches = set()
        for iterm in net.getITerms() if net else []:
            if iterm.getInst().getMaster().getName() == "ddc_channel":
                reaches.add("input" if iterm.isInputSignal() else "output")
        figures["diodes"].append([inst.getName(), net.getName() if net else "", sorted(reaches),
                                  inst.getName() in routed])
    Path(out).write_text(json.dumps(figures))


if args.layout:
    layout(args.layout)
    sys.exit(0)

build = Path(args.build)
signoff = Path(args.signoff)
kit = Path(args.kit) if args.kit else build / "kit"
work = Path(args.work)
corners = dict(pair.split(":") for pair in args.corners.split())
if set(corners) != {"slow", "fast"}:
    fail(f"--corners names {sorted(corners)}, not slow and fast")
started = time.time()

needed = [build / "ddc_top/final.odb", build / "ddc_top/9_detail_route.odb", kit / "kit.tcl",
          build / "ddc_channel/11_abstract.lef", signoff / "ddc_top/report.json", signoff / "ddc_channel/report.json",
          signoff / "ddc_top/layout/final.odb", signoff / "ddc_top/layout/final.v",
          signoff / "ddc_channel/layout/final.v"]
needed += [build / f"ddc_channel/11_abstract_{corner}.lib" for corner in ("slow", "typ", "fast")]
needed += [signoff / f"ddc_top/parasitics/{name}.spef" for name in corners.values()]
for mode in ("func", "shift"):
    needed += [signoff / f"ddc_top/timing/{mode}/{name}/sta.tsv" for name in corners.values()]
    needed += [signoff / f"ddc_top/timing/{mode}/{corners['slow']}/audit.tsv", Path(f"flow/sdc/ddc_top_{mode}.sdc")]
missing = [str(path) for path in needed if not path.is_file() or path.stat().st_size == 0]
if missing:
    fail(f"missing or empty: {', '.join(missing)}")
work.mkdir(parents=True, exist_ok=True)


def run(command, log, env=None):
    with open(log, "w") as stream:
        status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=env).returncode
    text = Path(log).read_text(errors="replace")
    if status != 0 or re.search(r"^(\[ERROR|Error:|FAIL)", text, re.M):
        tail = "\n".join(text.strip().splitlines()[-5:])
        fail(f"{' '.join(map(str, command[:4]))} ... failed (exit {status}), see {log}:\n{tail}")
    return text


def records(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[-1] != "end":
        fail(f"{path} is cut short")
    return [line.split("\t") for line in lines[:-1]]


# layout, from the flow's final database
layout_file = work / "layout.json"
run([args.openroad, "-python", "-no_splash", "-exit", "-threads", str(args.threads), __file__, "--build",
     str(build), "--signoff", str(signoff), "--work", str(work), "--out", args.out, "--layout", str(layout_file)],
    work / "layout.log")
figures = json.loads(layout_file.read_text())

# clock pins of the macros and input loads, from sign-off's database and parasitics
timing = []
for mode in ("func", "shift"):
    env = dict(os.environ, KIT=str(kit), ODB=str(signoff / "ddc_top/layout/final.odb"),
               SDC=f"flow/sdc/ddc_top_{mode}.sdc", MODE=mode, OUT=str(work / f"timing_{mode}.tsv"),
               SPEF_SLOW=str(signoff / f"ddc_top/parasitics/{corners['slow']}.spef"),
               SPEF_FAST=str(signoff / f"ddc_top/parasitics/{corners['fast']}.spef"),
               BLOCK_LIB_SLOW=str(build / "ddc_channel/11_abstract_slow.lib"),
               BLOCK_LIB_FAST=str(build / "ddc_channel/11_abstract_fast.lib"))
    run([args.openroad, "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", str(here / "figures.tcl")],
        work / f"timing_{mode}.log", env)
    timing += records(work / f"timing_{mode}.tsv")

# scan chains, traced in sign-off's netlists
scan_text = run([sys.executable, "flow/checks/scan_chains.py", "--top", "ddc_top", "--chains", "18",
                 "--netlist", str(signoff / "ddc_top/layout/final.v"),
                 "--channel-netlist", str(signoff / "ddc_channel/layout/final.v"),
                 "--out", str(work / "scan"), "--trace-only"], work / "scan.log")
chains = re.findall(r"^chain (\S+) to (\S+): (\d+) flops, (\d+) lockup latches$", scan_text, re.M)
if len(chains) != 18 or not re.search(r"^PASS  scan ddc_top", scan_text, re.M):
    fail(f"the scan trace gave {len(chains)} of 18 chains (see {work / 'scan.log'})")

lines = []


def emit(text=""):
    lines.append(text)


def ranged(values, digits=3):
    low, high = min(values), max(values)
    return f"{low:.{digits}f}" if abs(high - low) < 0.5 * 10 ** -digits else f"{low:.{digits}f} to {high:.{digits}f}"


def base(name):
    return re.sub(r"\[\d+\]$", "", name)


emit(f"integration figures of {build} and {signoff}")

# outline
emit()
emit("[outline] um")
x0, y0, x1, y1 = figures["die"]
emit(f"die: ({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f}), {x1 - x0:.2f} x {y1 - y0:.2f}")
count, x0, y0, x1, y1 = figures["rows"]
emit(f"core (every row, {count} rows): ({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f})")
if not figures["macros"]:
    fail("the top holds no macro")
for name, master, orient, x0, y0, x1, y1 in sorted(figures["macros"]):
    emit(f"macro {name} ({master}) {orient}: ({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f}), "
         f"{x1 - x0:.2f} x {y1 - y0:.2f}")
channels = sorted((macro for macro in figures["macros"] if macro[1] == "ddc_channel"), key=lambda macro: macro[3])
if len(channels) != 4:
    fail(f"the top holds {len(channels)} channels")
gaps = [right[3] - left[5] for left, right in zip(channels, channels[1:])]
emit(f"gaps between channels: {', '.join(f'{gap:.2f}' for gap in gaps)}")

# signal pins by edge
emit()
emit("[pins] um; along the edge, spacing between neighbours of one bus or group")
die_x0, die_y0, die_x1, die_y1 = figures["die"]
edges = collections.defaultdict(list)
for name, direction, layer, x0, y0, x1, y1 in figures["pins"]:
    if x0 <= die_x0 + 1e-3:
        edge, along, size = "west", (y0 + y1) / 2, (x1 - x0, y1 - y0)
    elif x1 >= die_x1 - 1e-3:
        edge, along, size = "east", (y0 + y1) / 2, (x1 - x0, y1 - y0)
    elif y0 <= die_y0 + 1e-3:
        edge, along, size = "south", (x0 + x1) / 2, (y1 - y0, x1 - x0)
    elif y1 >= die_y1 - 1e-3:
        edge, along, size = "north", (x0 + x1) / 2, (y1 - y0, x1 - x0)
    else:
        fail(f"pin {name} is on no edge of the die")
    edges[edge].append((along, name, direction, layer, size))
for edge in ("north", "south", "west", "east"):
    pins = sorted(edges.get(edge, []))
    if not pins:
        continue
    layers = collections.Counter(pin[3] for pin in pins)
    sizes = sorted({f"{depth:.2f} deep x {width:.2f} wide" for *_, (depth, width) in pins})
    emit(f"{edge}: {len(pins)} pins, " + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items()))
         + f"; {', '.join(sizes)}")
    runs = []
    for along, name, direction, layer, size in pins:
        if not runs or runs[-1][0] != base(name):
            runs.append((base(name), []))
        runs[-1][1].append((along, name, layer, direction))
    for name, members in runs:
        places = [member[0] for member in members]
        steps = [right - left for left, right in zip(places, places[1:])]
        spacing = f", spacing {ranged(steps, 2)}" if steps else ""
        layer_names = "/".join(sorted({member[2] for member in members}))
        ends = members[0][1] if len(members) == 1 else f"{members[0][1]} ... {members[-1][1]}"
        emit(f"  {ends} ({len(members)} {members[0][3].lower()}, {layer_names}): {ranged(places, 2)}{spacing}")

# supply
emit()
emit("[supply] um")
supply_pins = collections.defaultdict(list)
for net, layer, x0, y0, x1, y1 in figures["supply_pins"]:
    supply_pins[(net, layer)].append((x0, y0, x1, y1))
for (net, layer), boxes in sorted(supply_pins.items()):
    emit(f"pin {net}: {len(boxes)} shapes on {layer}")
straps = collections.defaultdict(list)
for net, layer, x0, y0, x1, y1 in figures["straps"]:
    if layer in ("TopMetal1", "TopMetal2"):
        straps[(net, layer)].append((x0, y0, x1, y1))
if not any(layer == "TopMetal2" for net, layer in straps):
    fail("no TopMetal2 strap on a supply net")
for (net, layer), boxes in sorted(straps.items()):
    horizontal = sum(x1 - x0 > y1 - y0 for x0, y0, x1, y1 in boxes) > len(boxes) / 2
    widths = collections.Counter(round(min(x1 - x0, y1 - y0), 3) for x0, y0, x1, y1 in boxes)
    centres = sorted({round((y0 + y1) / 2 if horizontal else (x0 + x1) / 2, 3) for x0, y0, x1, y1 in boxes})
    steps = collections.Counter(round(right - left, 2) for left, right in zip(centres, centres[1:]))
    starts = [x0 for x0, y0, x1, y1 in boxes] if horizontal else [y0 for x0, y0, x1, y1 in boxes]
    ends = [x1 for x0, y0, x1, y1 in boxes] if horizontal else [y1 for x0, y0, x1, y1 in boxes]
    axis = "y" if horizontal else "x"
    emit(f"{net} {layer}: {len(boxes)} {'horizontal' if horizontal else 'vertical'} shapes, widths "
         + ", ".join(f"{width:g} ({count})" for width, count in sorted(widths.items()))
         + f"; {len(centres)} centre lines {axis} = {centres[0]:.2f} to {centres[-1]:.2f}, pitch "
         + ", ".join(f"{step:g} ({count})" for step, count in steps.most_common(3))
         + f"; shapes start at {ranged(starts, 2)} and end at {ranged(ends, 2)}")

# power and static drop, from sign-off's reports
emit()
emit("[power and static drop]")
reports = {}
for level in ("ddc_top", "ddc_channel"):
    try:
        reports[level] = json.loads((signoff / level / "report.json").read_text())
        figure = reports[level]["figures"]["power_mw"]
        total = next(item["text"] for item in reports[level]["checks"]["power"]["items"] if item["name"] == "total")
        drops = {item["name"]: item["text"] for item in reports[level]["checks"]["ir"]["items"]}
        notes = reports[level]["checks"]["ir"].get("notes", [])
    except (KeyError, StopIteration, json.JSONDecodeError) as error:
        fail(f"{signoff / level / 'report.json'} has no power or ir figure ({error})")
    emit(f"{level} sign-off verdict: {reports[level]['verdict']}")
    emit(f"{level} power: {figure:.2f} mW ({total})")
    for net in ("VDD", "VSS"):
        text = drops.get(f"drop/{net}", "")
        match = re.fullmatch(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (.+)", text)
        if not match:
            fail(f"cannot read the {level} {net} drop \"{text}\"")
        emit(f"{level} static drop {net}: {float(match.group(1)):.3f}% ({match.group(3)} mV) at {match.group(4)}, "
             f"limit {match.group(2)}%")
    for note in notes:
        emit(f"{level} ir note: {note}")
    log = signoff / level / "ir/VDD.log"
    match = re.search(r"^Total power\s*:\s*(\S+) W", log.read_text(errors="replace") if log.is_file() else "", re.M)
    if not match:
        fail(f"no total power in {log}")
    emit(f"{level} power fed to the grid solver: {float(match.group(1)) * 1e3:.1f} mW")
emit(f"supply current at 1.2 V: {reports['ddc_top']['figures']['power_mw'] / 1.2:.0f} mA")

# clock arrivals, sign-off's register latencies (midway between early and late)
emit()
emit("[clock arrivals] ns, midway between early and late arrival, at the rising edge")
means = {(mode, corner, clock): (float(value), int(count))
         for kind, mode, corner, clock, value, count in (row for row in timing if row[0] == "mean")}
macro_clocks = collections.defaultdict(list)
for kind, mode, corner, clock, pin, master, early, late in (row for row in timing if row[0] == "macro_clock"):
    macro_clocks[(mode, corner, clock)].append((pin, master, float(early), float(late)))
port_skew = reports["ddc_top"]["figures"].get("port_skew_ns")
worst_port = 0.0
for mode in ("func", "shift"):
    audit = signoff / f"ddc_top/timing/{mode}/{corners['slow']}/audit.tsv"
    at_ports = {row.split("\t")[1] for row in audit.read_text().splitlines() if row.startswith("port_register\t")}
    if not at_ports:
        fail(f"{audit} lists no port register")
    for corner, name in corners.items():
        sinks = collections.defaultdict(dict)
        for row in (signoff / f"ddc_top/timing/{mode}/{name}/sta.tsv").read_text().splitlines():
            if row.startswith("sink\t"):
                fields = row.split("\t")
                if len(fields) != 4:
                    fail(f"cannot read the sink line \"{row}\" of {mode} {name}")
                sinks[fields[1]][fields[2]] = float(fields[3])
        if not sinks:
            fail(f"sign-off's {mode} {name} timing lists no register latency")
        for clock, pins in sorted(sinks.items()):
            mean = statistics.mean(pins.values())
            apart = [(abs(latency - mean), pin) for pin, latency in pins.items() if pin in at_ports]
            if not apart:
                fail(f"no port register of {clock} in {mode} {name}")
            off, far = max(apart)
            worst_port = max(worst_port, off)
            latches = [pin for pin in pins if re.search(r"scan_lockup", pin)]
            emit(f"{clock} {mode} {corner}: mean {mean:.3f} over {len(pins)} registers, {ranged(list(pins.values()))};"
                 f" {len(apart)} port registers, at most {off:.3f} off the mean ({far})")
            for latch in latches:
                emit(f"  lockup latch {latch}: {pins[latch]:.3f}")
            own = means.get((mode, corner, clock))
            if own is None:
                fail(f"the figures' own session has no mean arrival of {clock} in {mode} {corner}")
            emit(f"  own session's mean: {own[0]:.3f} over {own[1]} registers")
            macros = macro_clocks.get((mode, corner, clock), [])
            pins_in = [item for item in macros if item[1] == "ddc_channel"]
            if clock in ("clk_sample", "scan_clk") and len(pins_in) != 4:
                fail(f"{len(pins_in)} channel clock pins carry {clock} in {mode} {corner}")
            for pin, master, early, late in sorted(macros):
                emit(f"  {pin} ({master}): early {early:.3f}, late {late:.3f}, midway {(early + late) / 2:.3f}")
            if pins_in:
                emit(f"  channel clock pins midway: {ranged([(early + late) / 2 for _, _, early, late in pins_in])}")
if port_skew is None:
    fail("sign-off's report has no port_skew_ns")
emit(f"port registers off the mean, worst of all: {worst_port:.4f} (sign-off's port_skew_ns {port_skew:.4f})")


# channel timing views
def liberty_pins(text):
    found = []
    for match in re.finditer(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text):
        depth, position = 1, match.end()
        while depth and position < len(text):
            depth += {"{": 1, "}": -1}.get(text[position], 0)
            position += 1
        found.append((match.group(1), text[match.end():position - 1]))
    return found


def tree_delays(body, kind):
    for group in re.split(r"\btiming\s*\(\s*\)", body):
        if not re.search(r"timing_type\s*:\s*" + kind + r"\s*;", group):
            continue
        values = [re.search(rf'{edge}\s*\(\s*\w+\s*\)\s*\{{\s*values\s*\(\s*"([^"]+)"', group)
                  for edge in ("cell_rise", "cell_fall")]
        if all(values):
            return [float(value.group(1)) for value in values]
    fail(f"the channel view's clock pin has no {kind} with a rise and a fall value")


emit()
emit("[channel timing views] ns")
for corner in ("slow", "typ", "fast"):
    path = build / f"ddc_channel/11_abstract_{corner}.lib"
    pins = dict(liberty_pins(path.read_text()))
    if "clk_sample" not in pins:
        fail(f"{path} has no pin clk_sample")
    early = tree_delays(pins["clk_sample"], "min_clock_tree_path")
    late = tree_delays(pins["clk_sample"], "max_clock_tree_path")
    emit(f"{corner} insertion delay, rise: {early[0]:.3f} to {late[0]:.3f}; fall: {early[1]:.3f} to {late[1]:.3f}")
path = build / "ddc_channel/11_abstract_slow.lib"
pins = liberty_pins(path.read_text())
counts = collections.Counter()
quiet = []
for name, body in pins:
    direction = re.search(r"direction\s*:\s*(\w+)", body)
    if not direction:
        fail(f"pin {name} of {path} has no direction")
    kinds = re.findall(r"timing_type\s*:\s*(\w+)", body)
    related = set(re.findall(r'related_pin\s*:\s*"?([^";\s]+)', body))
    if name in ("VDD", "VSS"):
        counts["supply pins"] += 1
        continue
    counts[f"{direction.group(1)} pins"] += 1
    for kind in kinds:
        counts[f"{kind} arcs"] += 1
    if related - {"clk_sample"}:
        counts["arcs related to another pin"] += 1
    capacitance = re.search(r"capacitance\s*:\s*([\d.]+)", body)
    if not kinds and (not capacitance or float(capacitance.group(1)) == 0) and name != "clk_sample":
        quiet.append(name)
for key, value in sorted(counts.items()):
    emit(f"slow view {key}: {value}")
emit(f"pins with no arc and no capacitance: {', '.join(quiet) if quiet else 'none'}")
lef = (build / "ddc_channel/11_abstract.lef").read_text()
antenna = re.findall(r"^\s*ANTENNA", lef, re.M)
emit(f"channel abstract LEF antenna statements: {len(antenna)}")

# input loads
emit()
emit("[input pin loads] fF, slow corner extraction, the port's net with its pins")
loads = collections.defaultdict(list)
for kind, port, total, wire in (row for row in timing if row[0] == "load"):
    loads[base(port)].append((float(total), float(wire)))
if not loads:
    fail("no input load was read")
for name, values in sorted(loads.items(), key=lambda item: -max(total for total, _ in item[1])):
    emit(f"{name} ({len(values)}): {ranged([total for total, _ in values], 1)} "
         f"(wire {ranged([wire for _, wire in values], 1)})")

# scan
emit()
emit("[scan chains] from sign-off's netlists")
for start, end, flops, latches in chains:
    emit(f"{start} to {end}: {flops} flip-flops, {latches} lockup latches")

# antennas at the pins
emit()
emit("[antenna data at the pins] um2")
cells = collections.defaultdict(list)
for port, inst, master, pin, areas in figures["port_cells"]:
    cells[port].append((inst, master, pin, areas))
directions = {name: direction for name, direction, *_ in figures["pins"]}
groups = collections.defaultdict(list)
for port, direction in directions.items():
    groups[(base(port), direction)].append(port)
for (name, direction), ports in sorted(groups.items()):
    if direction == "INPUT":
        gates, diodes, with_diode, masters, most = [], 0, 0, set(), 0
        for port in ports:
            loads_here = [cell for cell in cells[port] if cell[1] != "sg13g2_antennanp"]
            placed = len(cells[port]) - len(loads_here)
            most = max(most, len(loads_here))
            if not loads_here:
                fail(f"input {port} drives no cell")
            for inst, master, pin, areas in loads_here:
                if not areas and master != "ddc_channel":
                    fail(f"{master}/{pin} at input {port} has no gate area in the kit's LEF")
                gates.append(sum(areas))
                masters.add(f"{master}/{pin}")
            diodes += placed
            with_diode += placed > 0
        emit(f"{name} in ({len(ports)}): gate area {ranged(gates, 4)} on {', '.join(sorted(masters))}, "
             f"up to {most} a pin; "
             f"diodes {diodes} on {with_diode} pins")
    else:
        drivers = [cell for port in ports for cell in cells[port]]
        if len(drivers) != len(ports):
            fail(f"output {name} has {len(drivers)} drivers for {len(ports)} pins")
        emit(f"{name} out ({len(ports)}): driven by "
             + ", ".join(f"{master} ({count}, diffusion {area})" for (master, area), count in sorted(
                 collections.Counter((master, ranged([sum(areas)], 4)) for _, master, _, areas in drivers).items())))

# diodes at the top
emit()
emit("[diodes at the top]")
kinds = collections.Counter()
for name, net, reaches, routed in figures["diodes"]:
    if name.startswith("channel_antenna_"):
        kind = ("beside channel inputs" if "input" in reaches else "beside gates that channel outputs drive"
                if "output" in reaches else "beside the channels, on a net that reaches no channel pin now")
    elif re.fullmatch(r"ANTENNA_\d+", name):
        kind = "antenna repair after detailed routing" if routed else "antenna repair in the ECO"
    else:
        kind = f"other names ({name})"
    kinds[kind] += 1
for kind, count in sorted(kinds.items()):
    emit(f"{kind}: {count}")
emit(f"total: {sum(kinds.values())}")

emit()
emit(f"written in {time.time() - started:.0f} s")
Path(args.out).parent.mkdir(parents=True, exist_ok=True)
Path(args.out).write_text("\n".join(lines) + "\n")
print(f"PASS  integration figures: {args.out}")
