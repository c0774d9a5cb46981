#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="a level's LEF abstract and Liberty views against its netlist, its die "
                                             "and each other")
parser.add_argument("--level", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF, for the die")
parser.add_argument("--lef", required=True)
parser.add_argument("--kit", required=True, help="the kit set-up, whose first Liberty file of a corner gives "
                                                 "its conditions")
parser.add_argument("--lib", action="append", required=True, help="CORNER=VIEW, from the slowest corner to the fastest")
parser.add_argument("--antenna", action="store_true", help="every pin gives its antenna figures")
parser.add_argument("--whole-obstruction", type=float, metavar="UM",
                    help="every obstructed layer covers the die, open only within UM of a pin on that layer")
args = parser.parse_args()
failures = []


def readable(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        failures.append(f"{path} is missing or empty")
        return ""
    return path.read_text(errors="replace")


# ports, one name a bit
text = readable(args.netlist)
module = re.search(rf"^module\s+{re.escape(args.level)}\b.*?^endmodule", text, re.S | re.M)
ports = {}
for direction, left, right, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;",
                                               module.group(0) if module else "", re.M):
    low, high = sorted((int(left), int(right))) if left else (0, 0)
    bits = [f"{name}[{bit}]" for bit in range(low, high + 1)] if left else [name]
    ports.update({bit: direction for bit in bits})
if not ports:
    failures.append(f"{args.netlist} declares no ports of {args.level}")

# LEF: size of the die, a pin with a shape for every port, the supplies, obstructions
lef = readable(args.lef)
die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                readable(args.def_file)[:100000])
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", readable(args.def_file)[:100000])
macro = re.search(rf"^MACRO {re.escape(args.level)}\s*$(.*?)^END {re.escape(args.level)}\s*$", lef, re.S | re.M)
if not macro:
    failures.append(f"{args.lef} has no macro {args.level}")
else:
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not re.search(r"^\s*CLASS BLOCK\s*;", body, re.M):
        failures.append(f"{args.level} is no CLASS BLOCK in {args.lef}")
    if not (size and die and units):
        failures.append(f"no SIZE in {args.lef} or no DIEAREA in {args.def_file}")
    else:
        width = (int(die.group(3)) - int(die.group(1))) / int(units.group(1))
        height = (int(die.group(4)) - int(die.group(2))) / int(units.group(1))
        if abs(float(size.group(1)) - width) > 1e-3 or abs(float(size.group(2)) - height) > 1e-3:
            failures.append(f"LEF size {size.group(1)} x {size.group(2)} um, die {width} x {height} um")
    pins = {name: block for name, block in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.S | re.M)}
    shapeless = [name for name, block in pins.items() if not re.search(r"LAYER \S+ ;\s*(RECT|POLYGON)", block)]
    missing = sorted(set(ports) - set(pins))
    if missing:
        failures.append(f"{len(missing)} ports have no LEF pin, first {missing[:5]}")
    if shapeless:
        failures.append(f"{len(shapeless)} LEF pins have no shape, first {shapeless[:5]}")
    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if supply not in pins or not re.search(rf"USE {use}\s*;", pins[supply]):
            failures.append(f"no {supply} pin with USE {use} in {args.lef}")
    obstructions = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
    if not obstructions or not re.search(r"LAYER \S+ ;\s*RECT", obstructions.group(1)):
        failures.append(f"{args.lef} has no obstruction")

# antenna figures: the gate area behind each input that the netlist connects to a cell, the diffusion of each
# output's driver, and the pin's own metal
if args.antenna and macro:
    connected = set(re.findall(r"\.\w+\(\s*\\?([\w\[\]]+)\s*\)", module.group(0) if module else ""))
    antenna = {"input": "ANTENNAGATEAREA", "output": "ANTENNADIFFAREA"}
    lacking = {}
    for name, direction in ports.items():
        block = pins.get(name, "")
        needed = ["ANTENNAPARTIALMETALAREA"]
        if direction == "output" or name in connected:
            needed.append(antenna[direction])
        for keyword in needed:
            if not re.search(rf"^\s*{keyword}\s+[\d.]+\s", block, re.M):
                lacking.setdefault(keyword, []).append(name)
    for keyword, names in sorted(lacking.items()):
        failures.append(f"{len(names)} pins have no {keyword}, first {sorted(names)[:5]}")


# rectangles of a LEF section by layer, in database units
def rectangles(text, scale):
    shapes = {}
    layer = None
    for line in text.splitlines():
        named = re.match(r"\s*LAYER (\S+) ;", line)
        if named:
            layer = named.group(1)
            continue
        box = re.match(r"\s*RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", line)
        if box and layer:
            shapes.setdefault(layer, []).append(tuple(round(float(value) * scale) for value in box.groups()))
    return shapes


# The die less the obstruction, in slabs between the rectangles' edges: any part of a slab that neither an
# obstruction nor the allowed distance around a pin of that layer covers is an opening, and the first one is reported.
# No obstruction may overlap a pin.
def first_opening(boxes, edge):
    xs = sorted({edge[0], edge[2]} | {value for box in boxes for value in (box[0], box[2]) if edge[0] < value < edge[2]})
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and right <= box[2])
        reached = edge[1]
        for bottom, top in spans:
            if bottom > reached:
                break
            reached = max(reached, top)
        if reached < edge[3]:
            return left, reached, right
    return None


if args.whole_obstruction is not None and macro and obstructions and die and units:
    scale = int(units.group(1))
    margin = round(args.whole_obstruction * scale)
    edge = tuple(int(value) for value in die.groups())
    blocked = rectangles(obstructions.group(1), scale)
    pin_shapes = {}
    for name, block in pins.items():
        for layer, boxes in rectangles(block, scale).items():
            pin_shapes.setdefault(layer, []).extend(boxes)
    for layer in sorted(set(pin_shapes) - set(blocked)):
        failures.append(f"pins on {layer}, which the obstruction leaves out")
    for layer, boxes in sorted(blocked.items()):
        own = pin_shapes.get(layer, [])
        covered = [pin for pin in own if any(box[0] < pin[2] and pin[0] < box[2] and box[1] < pin[3] and pin[1] < box[3]
                                             for box in boxes)]
        if covered:
            failures.append(f"{len(covered)} pin shapes on {layer} under its obstruction, first {covered[:2]}")
        allowed = [(x0 - margin, y0 - margin, x1 + margin, y1 + margin) for x0, y0, x1, y1 in own]
        opening = first_opening(boxes + allowed, edge)
        if opening:
            left, bottom, right = (value / scale for value in opening)
            failures.append(f"the {layer} obstruction is open away from its pins, first between x = {left} and "
                            f"{right} um from y = {bottom} um")


# Liberty: groups with their attributes, enough for the views that write_timing_model writes
def liberty(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    token = re.compile(r'\s*(?:(\})|([\w.]+)\s*\(([^)]*)\)\s*(\{|;)|([\w.]+)\s*:\s*("[^"]*"|[^;]*?)\s*;)', re.S)
    root = {"name": "", "args": "", "attributes": {}, "groups": []}
    stack = [root]
    position = 0
    while position < len(text.rstrip()):
        match = token.match(text, position)
        if not match:
            raise ValueError(f"unreadable Liberty near '{text[position:position + 60].strip()}'")
        position = match.end()
        close, name, group_args, opener, attribute, value = match.groups()
        if close:
            stack.pop()
        elif opener == "{":
            group = {"name": name, "args": group_args.strip().strip('"'), "attributes": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif name:
            stack[-1]["attributes"][name] = group_args.strip()
        else:
            stack[-1]["attributes"][attribute] = value.strip('"')
    return root["groups"][0]


def pins(group):
    for child in group["groups"]:
        if child["name"] == "pin":
            yield child
        elif child["name"] == "bus":
            yield from pins(child)


def values(group):
    return [float(number) for number in re.findall(r"-?[\d.]+(?:e-?\d+)?", group["attributes"].get("values", ""))]


kit = dict(re.findall(r"^set kit_libs\((\w+)\) \{(\S+)", readable(f"{args.kit}/kit.tcl"), re.M))
views = []
for entry in args.lib:
    corner, path = entry.split("=")
    try:
        library = liberty(readable(path))
    except (ValueError, IndexError) as error:
        failures.append(f"{path}: {error}")
        continue
    header = readable(kit[corner])[:200000] if corner in kit else ""
    for quantity in ("nom_voltage", "nom_temperature"):
        nominal = re.search(rf"^\s*{quantity}\s*:\s*(-?[\d.]+)\s*;", header, re.M)
        if not nominal or float(library["attributes"].get(quantity, "nan")) != float(nominal.group(1)):
            failures.append(f"{path}: {quantity} {library['attributes'].get(quantity)} is not the {corner} corner's")
    cells = [group for group in library["groups"] if group["name"] == "cell"]
    if [cell["args"] for cell in cells] != [args.level]:
        failures.append(f"{path} holds cells {[cell['args'] for cell in cells]}, not {args.level} alone")
        continue
    arcs = {}
    named = set()
    for pin in pins(cells[0]):
        named.add(pin["args"])
        for timing in (group for group in pin["groups"] if group["name"] == "timing"):
            attributes = timing["attributes"]
            key = (pin["args"], attributes.get("related_pin", "").strip('"'), attributes["timing_type"])
            arcs[key] = {table["name"]: values(table) for table in timing["groups"]}
    missing = sorted(set(ports) - named)
    if missing:
        failures.append(f"{path}: {len(missing)} ports have no pin, first {missing[:5]}")
    kinds = {timing_type for _, _, timing_type in arcs}
    if not {"rising_edge", "setup_rising", "hold_rising"} <= kinds:
        failures.append(f"{path} lacks clock to output, setup or hold arcs (has {sorted(kinds)})")
    views.append((corner, path, arcs))

# every corner has the same arcs, and each clock to output is faster at each faster corner
for (slow_corner, slow_path, slower), (fast_corner, fast_path, faster) in zip(views, views[1:]):
    if set(slower) != set(faster):
        failures.append(f"{slow_path} and {fast_path} have other arcs ({len(set(slower) ^ set(faster))} differ)")
    unordered = []
    for key in sorted(set(slower) & set(faster)):
        if key[2] not in ("rising_edge", "falling_edge"):
            continue
        for table in ("cell_rise", "cell_fall"):
            late, early = slower[key].get(table, []), faster[key].get(table, [])
            if len(late) != len(early) or not late or any(quick >= slow for slow, quick in zip(late, early)):
                unordered.append(f"{key[0]} {table}")
    if unordered:
        failures.append(f"{len(unordered)} clock to output tables at {fast_corner} are not faster than at "
                        f"{slow_corner}, first {unordered[:3]}")

for failure in failures:
    print(f"FAIL  views {args.level}: {failure}")
if not failures:
    print(f"PASS  views {args.level}: LEF with {len(ports)} ports{', their antenna figures' if args.antenna else ''} "
          f"and both supplies{', obstructed over the die' if args.whole_obstruction is not None else ''}, "
          f"{' '.join(corner for corner, _, _ in views)} Liberty with {len(views[0][2])} arcs each, "
          f"clock to output faster at each faster corner")
sys.exit(1 if failures else 0)
