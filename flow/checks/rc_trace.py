#!/usr/bin/env python3
import argparse
import heapq
import math
import re
import statistics
import sys
from collections import defaultdict
from pathlib import Path

parser = argparse.ArgumentParser(description="RC correlation misses traced net by net, from the reports of rc_trace.tcl")
parser.add_argument("--level", required=True, choices=["ddc_channel", "ddc_top"])
parser.add_argument("--trace", required=True, help="REPORTS folder of rc_trace.tcl")
parser.add_argument("--spef", required=True, help="the extraction that the session read")
parser.add_argument("--table", required=True, help="the level's slow table, build/kit/rc_LEVEL_slow.tcl")
parser.add_argument("--title", default="", help="title of the RST table")
parser.add_argument("--slice", action="store_true", help="cut each net of swap/nets.txt out of both parasitics")
args = parser.parse_args()

trace = Path(args.trace)


def fail(message):
    sys.exit(f"ERROR rc trace {args.level}: {message}")


def read_lines(path):
    if not path.is_file():
        fail(f"{path} does not exist")
    return path.read_text().splitlines()


def unescape(name):
    return name.replace("\\", "")


# timing reports
def read_report(path):
    lines = read_lines(path)
    header = next((number for number, line in enumerate(lines) if line.startswith("Fanout")), None)
    if header is None:
        fail(f"{path} has no path")
    ends = [match.end() for match in re.finditer(r"\S+", lines[header])][:5]
    points = []
    net = None
    for line in lines[header + 2:]:
        if line.strip().endswith("data arrival time"):
            break
        if line.strip().endswith("(net)"):
            net = line.split()[0]
            continue
        match = re.match(r"^(.{%d})\s*([\^v]) (\S+) \(([^)]*)\)$" % ends[4], line)
        if not match:
            if re.search(r"[\^v] \S+ \(", line):
                fail(f"unparsed line in {path}: {line}")
            continue
        columns = []
        start = 0
        for end in ends:
            columns.append(line[start:end].strip())
            start = end
        number = [float(value) if value else None for value in columns]
        points.append({"pin": match.group(3), "edge": match.group(2), "cell": match.group(4), "fanout": number[0],
                       "cap": number[1], "slew": number[2], "delay": number[3], "time": number[4], "net": net})
        net = None
    if len(points) < 2:
        fail(f"{path} holds fewer than two points")
    return points


# parasitics of the chosen nets, and every net's total for the layer averages
def read_spef(path, wanted):
    if not path.is_file():
        fail(f"{path} does not exist")
    header = []
    in_header = True
    names = {}
    c_unit = r_unit = None
    totals = {}
    nets = {}
    raw = {}
    current = None
    section = None
    with path.open() as file:
        for line in file:
            if line.startswith(("*NAME_MAP", "*PORTS", "*D_NET")):
                in_header = False
            if in_header:
                header.append(line)
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_unit = float(value) * {"PF": 1.0, "FF": 1e-3}[unit]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_unit = float(value) * {"OHM": 1e-3, "KOHM": 1.0}[unit]
            if line.startswith("*D_NET"):
                _, name, total = line.split()[:3]
                name = unescape(names.get(name, name))
                totals[name] = float(total) * c_unit
                current = name if name in wanted else None
                if current:
                    nets[current] = {"cap": defaultdict(float), "res": []}
                    raw[current] = [line]
                section = None
                continue
            if current is None:
                if line.startswith("*") and line[1:2].isdigit() and " " in line and not totals:
                    key, value = line.split(maxsplit=1)
                    names[key] = value.strip()
                continue
            raw[current].append(line)
            if line.startswith("*CAP") or line.startswith("*RES") or line.startswith("*CONN"):
                section = line[1:4]
            elif line.startswith("*END"):
                current = None
            elif section in ("CAP", "RES"):
                fields = line.split()
                nodes = [node_name(field, names) for field in fields[1:-1]]
                if section == "CAP":
                    nets[current]["cap"][nodes[0]] += float(fields[-1]) * c_unit
                else:
                    nets[current]["res"].append((nodes[0], nodes[1], float(fields[-1]) * r_unit))
    if c_unit is None or r_unit is None:
        fail(f"{path} has no units")
    return {"header": header, "names": names, "totals": totals, "nets": nets, "raw": raw}


def node_name(field, names):
    base, _, pin = field.partition(":")
    base = unescape(names.get(base, base))
    return f"{base}:{pin}" if pin else base


def spef_node(pin):
    instance, slash, name = pin.rpartition("/")
    return f"{instance}:{name}" if slash else pin


# resistance from the driver to one sink, along the least resistive way through the net's resistors
def resistance(parasitics, driver, sink):
    graph = defaultdict(list)
    for first, second, value in parasitics["res"]:
        graph[first].append((second, value))
        graph[second].append((first, value))
    source, target = spef_node(driver), spef_node(sink)
    if source not in graph or target not in graph:
        return None
    distance = {source: 0.0}
    queue = [(0.0, source)]
    while queue:
        value, node = heapq.heappop(queue)
        if node == target:
            return value
        if value > distance.get(node, float("inf")):
            continue
        for other, step in graph[node]:
            if value + step < distance.get(other, float("inf")):
                distance[other] = value + step
                heapq.heappush(queue, (value + step, other))
    return None


def layer_lengths(text):
    lengths = {}
    for item in filter(None, text.split(",")):
        layer, value = item.split(":")
        lengths[layer] = float(value)
    return lengths


def layer_text(lengths):
    return " ".join(f"{layer[0]}{layer[-1]} {value:.0f}" for layer, value in sorted(lengths.items()) if value >= 1)


# One net's parasitics as a SPEF of its own, names written out. Its coupling capacitors are grounded at the net's
# own node, as read_spef grounds them when it reads the whole extraction. The estimate's SPEF lists less
# capacitance under *CAP than its *D_NET total, which is what the estimate times with (7% less over the channel),
# so the rest is spread over the net's nodes that list none.
def write_net(path, spef, lines, complete=False):
    names = spef["names"]

    def full(token):
        base, colon, pin = token.partition(":")
        return names.get(base, base) + colon + pin

    own = set()
    pins = set()
    listed = {}
    section = None
    for line in lines:
        fields = line.split()
        if line.startswith(("*CONN", "*CAP", "*RES", "*END")):
            section = line[1:4]
        if section == "CON" and fields and fields[0] in ("*I", "*P"):
            own.add(fields[1])
            pins.add(fields[1])
        elif section == "CAP" and len(fields) == 3:
            listed[fields[1]] = listed.get(fields[1], 0.0) + float(fields[2])
        elif section == "RES" and len(fields) >= 4:
            own.update(fields[1:3])
    extra = []
    missing = float(lines[0].split()[2]) - sum(listed.values())
    if complete and missing > 0:
        nodes = sorted(own - pins - set(listed)) or sorted(own - pins) or sorted(pins)
        extra = [f"{len(listed) + number + 1} {full(node)} {missing / len(nodes):.6g}\n" for number, node in enumerate(nodes)]
    body = []
    section = None
    for line in lines:
        fields = line.split()
        if line.startswith(("*CONN", "*CAP", "*RES", "*END")):
            section = line[1:4]
        if line.startswith("*D_NET"):
            line = f"*D_NET {full(fields[1])} {fields[2]}\n"
        elif section == "CON" and fields and fields[0] in ("*I", "*P"):
            line = " ".join([fields[0], full(fields[1])] + fields[2:]) + "\n"
        elif section == "CAP" and len(fields) == 4:
            node = fields[1] if fields[1] in own else fields[2]
            line = f"{fields[0]} {full(node)} {fields[3]}\n"
        elif section == "CAP" and len(fields) == 3:
            line = f"{fields[0]} {full(fields[1])} {fields[2]}\n"
        elif section == "RES" and len(fields) >= 4:
            line = f"{fields[0]} {full(fields[1])} {full(fields[2])} {fields[3]}\n"
        if line.startswith("*RES"):
            body += extra
        body.append(line)
    path.write_text("".join(spef["header"]) + "\n" + "".join(body))


if args.slice:
    wanted = {unescape(name) for name in read_lines(trace / "swap" / "nets.txt") if name}
    estimate_spef = read_spef(trace / "estimate.spef", wanted)
    extracted_spef = read_spef(Path(args.spef), wanted)
    with open(trace / "swap" / "index.tsv", "w") as index, open(trace / "swap" / "unswapped.txt", "w") as unswapped:
        for number, net in enumerate(sorted(wanted)):
            if net not in estimate_spef["raw"] or net not in extracted_spef["raw"]:
                unswapped.write(f"{net}\n")
                continue
            write_net(trace / "swap" / f"{number:04d}_estimate.spef", estimate_spef, estimate_spef["raw"][net],
                      complete=True)
            write_net(trace / "swap" / f"{number:04d}_extracted.spef", extracted_spef, extracted_spef["raw"][net])
            index.write(f"{number:04d}\t{net}\n")
    sys.exit(0)


# inputs of the session
paths = [line.split("\t") for line in read_lines(trace / "paths.tsv")[1:]]
misses = read_lines(trace / "misses.tsv")
if len(paths) != len(misses):
    fail(f"{len(misses)} misses but {len(paths)} traced paths in {trace}/paths.tsv")
routed = {}
for line in read_lines(trace / "routed.tsv"):
    fields = line.split("\t")
    if len(fields) != 3:
        fail(f"unparsed line in routed.tsv: {line}")
    routed[unescape(fields[0])] = layer_lengths(fields[1])
net_info = {}
for line in read_lines(trace / "nets.tsv")[1:]:
    fields = line.split("\t")
    if len(fields) != 6:
        fail(f"unparsed line in nets.tsv: {line}")
    net_info[unescape(fields[0])] = {"drivers": fields[1], "loads": int(fields[2]), "macros": fields[3],
                                     "ports": fields[4], "global": layer_lengths(fields[5])}
table = {}
for line in read_lines(Path(args.table)):
    match = re.match(r"set_layer_rc -corner slow -layer (\S+) -resistance \S+ -capacitance (\S+)", line)
    if match:
        table[match.group(1)] = float(match.group(2)) * 1e3
if not table:
    fail(f"no layer capacitance in {args.table}")

traced = []
for fields in paths:
    name, start, end, delay, same_delay, worst_delay, same = fields
    estimate = read_report(trace / "paths" / f"{name}_estimate.rpt")
    extracted = read_report(trace / "paths" / f"{name}_extracted.rpt")
    if [point["pin"] for point in estimate] != [point["pin"] for point in extracted]:
        fail(f"path {name} runs through other pins on the extraction")
    first = next((index for index, point in enumerate(estimate) if unescape(point["pin"]) == unescape(start)), None)
    if first is None:
        fail(f"path {name}: {start} is not on its own report")
    traced.append({"name": name, "start": start, "end": end, "delay": float(delay), "same": float(same_delay),
                   "worst": float(worst_delay), "estimate": estimate[first:], "extracted": extracted[first:]})

wanted = {unescape(point["net"]) for path in traced for point in path["estimate"] if point["net"]}
estimate_spef = read_spef(trace / "estimate.spef", wanted)
extracted_spef = read_spef(Path(args.spef), wanted)
estimate_totals, estimate_nets = estimate_spef["totals"], estimate_spef["nets"]
extracted_totals, extracted_nets = extracted_spef["totals"], extracted_spef["nets"]
swapped = defaultdict(dict)
together = {}
for line in read_lines(trace / "swaps.tsv")[1:]:
    fields = line.split("\t")
    if len(fields) != 5:
        fail(f"unparsed line in swaps.tsv: {line}")
    if fields[0] == "all nets of the path":
        together[fields[1]] = float(fields[4])
    else:
        swapped[fields[1]][unescape(fields[0])] = float(fields[4])

# extracted C per detailed-route um over the nets that run mostly on one layer
per_layer = defaultdict(list)
for net, lengths in routed.items():
    total = sum(lengths.values())
    if total < 50 or net not in extracted_totals:
        continue
    layer, value = max(lengths.items(), key=lambda item: item[1])
    if value >= 0.9 * total:
        per_layer[layer].append(1e3 * extracted_totals[net] / total)
layer_average = {layer: statistics.median(values) for layer, values in per_layer.items() if len(values) >= 20}
with open(trace / "layers.tsv", "w") as file:
    file.write("layer\tnets\textracted C fF/um, median\ttable C fF/um\n")
    for layer in sorted(table):
        average = f"{layer_average[layer]:.4f}" if layer in layer_average else ""
        file.write(f"{layer}\t{len(per_layer.get(layer, []))}\t{average}\t{table[layer]:.4f}\n")


def net_figures(net, driver, sink):
    lengths = routed.get(net, {})
    info = net_info.get(net, {})
    guides = info.get("global", {})
    c_estimate = 1e3 * estimate_totals.get(net, float("nan"))
    c_extracted = 1e3 * extracted_totals.get(net, float("nan"))
    figures = {
        "net": net, "detailed": sum(lengths.values()), "global": sum(guides.values()),
        "layers": layer_text(lengths), "global layers": layer_text(guides), "c estimate": c_estimate,
        "c extracted": c_extracted, "r estimate": None, "r extracted": None, "drivers": info.get("drivers", ""),
        "loads": info.get("loads"), "macros": info.get("macros", ""), "ports": info.get("ports", ""),
        "guides": sum(value * table.get(layer, 0.0) for layer, value in guides.items()),
        "table": sum(value * table.get(layer, 0.0) for layer, value in lengths.items()),
        "expected": sum(value * layer_average.get(layer, table.get(layer, 0.0)) for layer, value in lengths.items()),
    }
    if net in estimate_nets and sink:
        figures["r estimate"] = resistance(estimate_nets[net], driver, sink)
    if net in extracted_nets and sink:
        figures["r extracted"] = resistance(extracted_nets[net], driver, sink)
    figures["factor"], figures["ratios"] = leading_factor(figures)
    return figures


# The wire C of the estimate over the extracted one is the product of five ratios, and the largest in the
# direction of the error names the cause: estimate over the guides' C (the wire from each pin to its gcell),
# global over detailed length, C per um of the guides' layers over the detailed route's layers, the table over the
# extraction's layer average on the detailed route's layers, and that average over the net's own C.
def leading_factor(figures):
    c_estimate, c_extracted = figures["c estimate"], figures["c extracted"]
    if not (c_estimate > 0 and c_extracted > 0):
        return "no parasitics", ""
    r_estimate, r_extracted = figures["r estimate"], figures["r extracted"]
    if abs(math.log(c_estimate / c_extracted)) < math.log(1.1):
        if r_estimate and r_extracted and abs(math.log(r_estimate / r_extracted)) > math.log(1.25):
            return "wire resistance", ""
        return "C within 10%", ""
    if figures["detailed"] < 1 or figures["guides"] <= 0 or figures["expected"] <= 0:
        return "pin-to-gcell wire", ""
    detailed, global_length = figures["detailed"], figures["global"]
    ratios = {
        "estimate / guides": c_estimate / figures["guides"],
        "global / detailed length": global_length / detailed,
        "layer mix": (figures["guides"] / global_length) / (figures["table"] / detailed),
        "table / layer average": figures["table"] / figures["expected"],
        "layer average / extracted": figures["expected"] / c_extracted,
    }
    sign = 1 if c_estimate > c_extracted else -1
    name, ratio = max(ratios.items(), key=lambda item: sign * math.log(item[1]))
    text = ", ".join(f"{key} {value:.2f}" for key, value in ratios.items())
    high = ratio > 1
    name = {
        "estimate / guides": "pin-to-gcell wire",
        "global / detailed length": "global route longer" if high else "global route shorter",
        "layer mix": "layer mix",
        "table / layer average": "table C per um high" if high else "table C per um low",
        "layer average / extracted": "isolated wire" if high else "coupling",
    }[name]
    return name, text


def cause(figures):
    drivers = figures["drivers"]
    if drivers.endswith(":port") or ":port," in drivers:
        return "input port net"
    if figures["macros"]:
        return "macro pin"
    return figures["factor"]


def other_cap(points, index):
    return points[index - 1]["cap"]


def number(value, digits=1):
    return "" if value is None or value != value else f"{value:.{digits}f}"


def ohms(value):
    return "" if value is None else f"{1e3 * value:.0f}"


# arcs, each cell arc given to its output net (load) or to the net that brought its input slew
arc_rows = []
results = []
for path in traced:
    estimate, extracted = path["estimate"], path["extracted"]
    shares = defaultdict(float)
    mechanism = defaultdict(lambda: defaultdict(float))
    figures_of = {}
    previous_net = None
    slew_owner = None
    for index in range(1, len(estimate)):
        point, other = estimate[index], extracted[index]
        before, before_other = estimate[index - 1], extracted[index - 1]
        difference = point["time"] - before["time"] - (other["time"] - before_other["time"])
        columns = [""] * 14
        if point["net"]:
            net = unescape(point["net"])
            kind, owner, reason = "net", net, "wire"
            # a net whose load hardly moved passes on the slew difference that reached its driver
            if before["cap"] and other_cap(extracted, index) and \
                    abs(before["cap"] - other_cap(extracted, index)) / other_cap(extracted, index) >= 0.05:
                slew_owner = net
            slew_owner = slew_owner or net
            previous_net = net
            figures = net_figures(net, before["pin"], point["pin"])
            figures.update({"cell": before["cell"], "fanout": before["fanout"]})
            figures_of.setdefault(net, figures)
            columns = [before["cell"], number(before["fanout"], 0), number(before["cap"], 4), number(before_other["cap"], 4),
                       number(figures["c estimate"]), number(figures["c extracted"]), ohms(figures["r estimate"]),
                       ohms(figures["r extracted"]), number(figures["detailed"]), figures["layers"],
                       number(figures["global"]), figures["global layers"], figures["factor"], figures["macros"]]
        else:
            kind = "cell"
            following = estimate[index + 1]["net"] if index + 1 < len(estimate) else None
            out_net = unescape(following) if following else None
            load = abs(point["cap"] - other["cap"]) / other["cap"] if point["cap"] and other["cap"] else 0.0
            slew = abs(before["slew"] - before_other["slew"]) / before_other["slew"] if before_other["slew"] else 0.0
            if out_net and (load >= 0.5 * slew or slew_owner is None):
                owner, reason = out_net, "load"
            else:
                owner, reason = slew_owner, "slew"
        if owner:
            shares[owner] += difference
            mechanism[owner][reason] += difference
        arc_rows.append([path["name"], kind, before["pin"], point["pin"], point["cell"], owner or "", reason,
                         f"{point['time'] - before['time']:.4f}", f"{other['time'] - before_other['time']:.4f}",
                         f"{difference:+.4f}", f"{point['slew']:.4f}", f"{other['slew']:.4f}"] + columns)
    # a net's share is what its own estimate adds to the extracted path, measured by the swaps
    total = path["delay"] - path["same"]
    measured = swapped.get(path["name"])
    if not measured or path["name"] not in together:
        fail(f"path {path['name']} has no swaps in swaps.tsv")
    off_path = total - together[path["name"]]
    ranked = sorted(measured.items(), key=lambda item: -item[1] if total > 0 else item[1])
    chosen = [(net, share) for net, share in ranked[:2] if share / total >= 0.2]
    if len(chosen) == 2 and chosen[0][1] / total >= 0.6 and chosen[1][1] / total < 0.3:
        chosen = chosen[:1]
    attributed = bool(chosen) and sum(share for _, share in chosen) / total >= 0.5
    if off_path / total >= 0.5:
        chosen, attributed = [], False
    nets = []
    for net, share in chosen:
        figures = dict(figures_of[net])
        figures.update({"share": share, "fraction": share / total, "arcs": shares.get(net, 0.0) / total,
                        "via": max(mechanism[net].items(), key=lambda item: abs(item[1]))[0]})
        figures["cause"] = cause(figures)
        nets.append(figures)
    # an unattributed path is described by the nets that carry its difference together
    spread = [figures_of[net] for net, share in measured.items() if net in figures_of and share * total > 0]
    factors = defaultdict(float)
    for net, share in measured.items():
        if net in figures_of and share * total > 0:
            factors[cause(figures_of[net])] += share / total
    if off_path / total >= 0.2:
        factors["off the path"] = off_path / total
    results.append({**path, "total": total, "nets": nets, "attributed": attributed, "spread": spread,
                    "swaps": sum(measured.values()), "together": together[path["name"]], "off path": off_path,
                    "factors": sorted(factors.items(), key=lambda item: -item[1])})


# tables
with open(trace / "arcs.tsv", "w") as file:
    file.write("path\tarc\tfrom\tto\tcell\tnet given the difference\tvia\testimate ns\textracted ns\tdifference ns\t"
               "estimate slew ns\textracted slew ns\tdriver\tfanout\testimate load pF\textracted load pF\t"
               "wire C estimate fF\twire C extracted fF\tR to sink estimate ohm\tR to sink extracted ohm\t"
               "detailed um\tdetailed layers\tglobal um\tglobal layers\tleading C ratio\tmacro pins\n")
    for row in arc_rows:
        file.write("\t".join(row) + "\n")

with open(trace / "traced.tsv", "w") as file:
    file.write("path\tstartpoint\tendpoint\testimate ns\textracted ns, same pins\textracted ns, worst\terror\t"
               "difference ns\tsum of the swaps ns\tall nets of the path swapped ns\toff the path ns\tnet\tshare\tshare by arcs\tvia\tcause\tdriver\tfanout\tdetailed um\tdetailed layers\tglobal um\t"
               "global layers\twire C estimate fF\twire C extracted fF\tC at the layer average fF\t"
               "R to sink estimate ohm\tR to sink extracted ohm\tC ratios\tmacro pins\n")
    for path in results:
        error = 100 * (path["delay"] - path["worst"]) / path["worst"]
        lead = [path["name"], path["start"], path["end"], f"{path['delay']:.4f}", f"{path['same']:.4f}",
                f"{path['worst']:.4f}", f"{error:+.2f}%", f"{path['total']:+.4f}", f"{path['swaps']:+.4f}",
                f"{path['together']:+.4f}", f"{path['off path']:+.4f}"]
        if not path["attributed"]:
            spread = ", ".join(f"{name} {100 * fraction:.0f}%" for name, fraction in path["factors"][:3])
            file.write("\t".join(lead + [f"{len(path['spread'])} nets", "", "", "",
                                         f"not attributed ({spread})"] + [""] * 13) + "\n")
            continue
        for figures in path["nets"]:
            file.write("\t".join(lead + [
                figures["net"], f"{100 * figures['fraction']:.0f}%", f"{100 * figures['arcs']:.0f}%", figures["via"],
                figures["cause"],
                figures["cell"], number(figures["fanout"], 0), number(figures["detailed"]), figures["layers"],
                number(figures["global"]), figures["global layers"], number(figures["c estimate"]),
                number(figures["c extracted"]), number(figures["expected"]), ohms(figures["r estimate"]),
                ohms(figures["r extracted"]), figures["ratios"], figures["macros"]]) + "\n")

groups = defaultdict(list)
for path in results:
    if path["attributed"]:
        groups[path["nets"][0]["cause"]].append(path)
    else:
        groups[f"not attributed, mostly {path['factors'][0][0]}"].append(path)
lines = [f".. list-table:: {args.title}".rstrip(), "   :header-rows: 1", "",
         "   * - cause of the leading net", "     - paths", "     - share of the misses", "     - median error",
         "     - leading net, detailed (global) um", "     - wire C estimate / extracted fF"]
for key, members in sorted(groups.items(), key=lambda item: (item[0].startswith("not"), -len(item[1]))):
    errors = [100 * (path["delay"] - path["worst"]) / path["worst"] for path in members]
    leading = [path["nets"][0] for path in members if path["attributed"]]
    if not leading:
        leading = [figures for path in members for figures in path["spread"]]
    detailed = statistics.median(figures["detailed"] for figures in leading)
    global_length = statistics.median(figures["global"] for figures in leading)
    c_estimate = statistics.median(figures["c estimate"] for figures in leading)
    c_extracted = statistics.median(figures["c extracted"] for figures in leading)
    lines += [f"   * - {key}", f"     - {len(members)}", f"     - {100 * len(members) / len(results):.0f}%",
              f"     - {statistics.median(errors):+.2f}%", f"     - {detailed:.0f} ({global_length:.0f})",
              f"     - {c_estimate:.1f} / {c_extracted:.1f}"]
(trace / "causes.rst").write_text("\n".join(lines) + "\n")

print(f"rc trace {args.level}: {len(results)} paths, {sum(path['attributed'] for path in results)} attributed to one "
      f"or two nets; {trace}/traced.tsv, {trace}/arcs.tsv, {trace}/causes.rst")
for key, members in sorted(groups.items(), key=lambda item: -len(item[1])):
    print(f"  {key}: {len(members)}")
unswapped = trace / "swap" / "unswapped.txt"
if unswapped.is_file() and unswapped.read_text().strip():
    print(f"note: {len(unswapped.read_text().split())} nets have no parasitics on one side and were not swapped, "
          f"listed in {unswapped}")
