#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

MIN_LENGTH_UM = 2000.0
MIN_NETS = 50
UNITS = {"KOHM": 1.0, "OHM": 1e-3, "PF": 1.0, "FF": 1e-3}

parser = argparse.ArgumentParser(description="fit per-layer R and C to OpenRCX extraction of a routed database")
parser.add_argument("--odb", help="the routed database; OpenRCX extracts it and writes the DEF and SPEF that are fitted")
parser.add_argument("--def", dest="def_file", help="a routed DEF, with --spef, in place of --odb")
parser.add_argument("--spef", help="the DEF's nominal parasitics")
parser.add_argument("--kit", default="build/kit")
parser.add_argument("--work", required=True)
parser.add_argument("--table", required=True, help="the Tcl table to write")
args = parser.parse_args()


def fail(message):
    print(f"FAIL  rc fit: {message}")
    sys.exit(1)


work = Path(args.work)
work.mkdir(parents=True, exist_ok=True)

# nominal extraction of the routed database, and its routes as DEF
if args.odb:
    if not Path(args.odb).is_file():
        fail(f"{args.odb} does not exist")
    rules = Path(args.kit) / "rcx.rules"
    if not rules.is_file():
        fail(f"{rules} does not exist")
    script = work / "extract.tcl"
    script.write_text(f"read_db {args.odb}\ndefine_process_corner -ext_model_index 0 nominal\n"
                      f"extract_parasitics -ext_model_file {rules}\nwrite_spef {work / 'nominal.spef'}\n"
                      f"write_def {work / 'routed.def'}\n")
    try:
        done = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit", "-log", str(work / "extract.log"),
                               str(script)], capture_output=True, text=True, timeout=3600, env=dict(os.environ, TMPDIR="/tmp"))
    except subprocess.TimeoutExpired:
        fail("extraction took over an hour")
    if done.returncode != 0:
        fail(f"extraction stopped, see {work / 'extract.log'}")
    def_path, spef_path, source = work / "routed.def", work / "nominal.spef", args.odb
elif args.def_file and args.spef:
    def_path, spef_path, source = Path(args.def_file), Path(args.spef), args.def_file
else:
    fail("give --odb, or --def with --spef")
for path in (def_path, spef_path):
    if not path.is_file():
        fail(f"{path} does not exist")


def plain(name):
    return name.replace("\\", "")


def routed_lengths(path):
    """{net: {layer: um}} of the regular routes"""
    text = path.read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not units or not nets:
        fail(f"{path} has no UNITS or NETS section")
    scale = float(units[1])
    lengths = {}
    for statement in nets[1].split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head:
            continue
        net = plain(head[1])
        for route in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", statement)[1:]:
            found = re.match(r"\s*(\w+)", route)
            if not found:
                continue
            layer = found[1]
            previous = None
            for token in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)|([A-Za-z]\w*)", route[found.end():]):
                if token[2]:
                    if token[2] not in ("MASK", "RECT", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE", "SHAPE"):
                        break
                    continue
                x = previous[0] if token[0] == "*" else float(token[0])
                y = previous[1] if token[1] == "*" else float(token[1])
                if previous is not None:
                    length = (abs(x - previous[0]) + abs(y - previous[1])) / scale
                    lengths.setdefault(net, {}).setdefault(layer, 0.0)
                    lengths[net][layer] += length
                previous = (x, y)
    return lengths


def extracted(path):
    """{net: (wire capacitance in pF, sum of resistances in kohm)}"""
    text = path.read_text()
    c_unit = re.search(r"^\*C_UNIT\s+(\S+)\s+(\w+)", text, re.M)
    r_unit = re.search(r"^\*R_UNIT\s+(\S+)\s+(\w+)", text, re.M)
    if not c_unit or not r_unit:
        fail(f"{path} has no C_UNIT or R_UNIT")
    c_scale = float(c_unit[1]) * UNITS[c_unit[2].upper()]
    r_scale = float(r_unit[1]) * UNITS[r_unit[2].upper()]
    names = dict(re.findall(r"^(\*\d+)\s+(\S+)", text.split("*PORTS")[0].split("*D_NET")[0], re.M))
    nets = {}
    for block in text.split("*D_NET")[1:]:
        head = re.match(r"\s+(\S+)\s+(\S+)", block)
        name = plain(names.get(head[1], head[1]))
        resistance = 0.0
        section = re.search(r"^\*RES\n(.*?)^\*END", block, re.M | re.S)
        if section:
            resistance = sum(float(line.split()[3]) for line in section[1].strip().splitlines() if len(line.split()) >= 4)
        nets[name] = (float(head[2]) * c_scale, resistance * r_scale)
    return nets


def least_squares(rows, layers):
    """per-layer coefficients for value = sum(coefficient x length), by the normal equations"""
    size = len(layers)
    matrix = [[0.0] * size for _ in range(size)]
    vector = [0.0] * size
    for lengths, value in rows:
        for i, first in enumerate(layers):
            vector[i] += lengths.get(first, 0.0) * value
            for j, second in enumerate(layers):
                matrix[i][j] += lengths.get(first, 0.0) * lengths.get(second, 0.0)
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(matrix[row][column]))
        if abs(matrix[pivot][column]) < 1e-12:
            fail(f"the lengths on {layers[column]} cannot be told apart from the other layers'")
        matrix[column], matrix[pivot] = matrix[pivot], matrix[column]
        vector[column], vector[pivot] = vector[pivot], vector[column]
        for row in range(size):
            if row != column:
                factor = matrix[row][column] / matrix[column][column]
                matrix[row] = [a - factor * b for a, b in zip(matrix[row], matrix[column])]
                vector[row] -= factor * vector[column]
    return [vector[i] / matrix[i][i] for i in range(size)]


lengths = routed_lengths(def_path)
parasitics = extracted(spef_path)
rows = [(lengths[net], parasitics[net]) for net in lengths if net in parasitics]
if not rows:
    fail(f"no net of {def_path} is in {spef_path}")
totals = {}
counts = {}
for net_lengths, _ in rows:
    for layer, length in net_lengths.items():
        totals[layer] = totals.get(layer, 0.0) + length
        counts[layer] = counts.get(layer, 0) + 1
layers = sorted(layer for layer in totals if totals[layer] >= MIN_LENGTH_UM and counts[layer] >= MIN_NETS)
if not layers:
    fail("no layer carries enough routing to fit")
capacitance = least_squares([(net_lengths, values[0]) for net_lengths, values in rows], layers)
resistance = least_squares([(net_lengths, values[1]) for net_lengths, values in rows], layers)
bad = [layer for layer, c, r in zip(layers, capacitance, resistance) if c <= 0 or r <= 0]
if bad:
    fail(f"the fit gives no positive R and C on {', '.join(bad)}")

# residual of the capacitance fit over the nets
errors = []
for net_lengths, (value, _) in rows:
    fitted = sum(c * net_lengths.get(layer, 0.0) for layer, c in zip(layers, capacitance))
    if value > 0.005:
        errors.append(abs(fitted - value) / value)
errors.sort()
typical = errors[len(errors) // 2] if errors else 0.0

lines = [f"# generated by flow/checks/fit_rc.py from OpenRCX on {source}; rerun it rather than edit",
         f"# {len(rows)} nets, median capacitance error per net {100 * typical:.1f}%, nominal corner, kohm and pF per um"]
for layer, c, r in zip(layers, capacitance, resistance):
    lines.append(f"set_layer_rc -layer {layer} -resistance {r:.5e} -capacitance {c:.5e}")
    print(f"{layer}: {totals[layer]:.0f} um on {counts[layer]} nets, R {r:.4e} kohm/um, C {c:.4e} pF/um")
Path(args.table).write_text("\n".join(lines) + "\n")
skipped = sorted(set(totals) - set(layers))
if skipped:
    print(f"note: too little routing to fit {', '.join(skipped)}, which keep their set-up values")
print(f"PASS  rc fit: {len(layers)} layers fitted over {len(rows)} nets, table in {args.table}")
