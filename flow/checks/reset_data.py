#!/usr/bin/env python3
import argparse
import itertools
import json
import os
import re
import sys
from collections import deque
from pathlib import Path

STDCELL_LIBERTY = "{pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
MACRO_LIBERTY = "{pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/{name}_typ_1p20V_25C.lib"
SYNC_MODULES = ("ddc_sync", "ddc_reset_sync")
ZERO, ONE = "1'b0", "1'b1"
ASSIGN = {"X": ("var", "A")}

parser = argparse.ArgumentParser(description="no flip-flop without an active asynchronous reset or set takes a reset net "
                                             "or reset port into its data through combinational logic")
parser.add_argument("--netlist", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--design", help="design file, for the reset ports, the synchronizer instances of the RTL and the macros")
parser.add_argument("--liberty", action="append", default=[], help="in place of the PDK's typical standard-cell library")
parser.add_argument("--reset-port", action="append", default=[])
parser.add_argument("--sync-instance", action="append", default=[], help="instance name of a synchronizer")
parser.add_argument("--blackbox", action="append", default=[], help="MODULE or MODULE:RESET_PIN,...")
args = parser.parse_args()


class CheckError(Exception):
    pass


def fail(message):
    print(f"FAIL  reset data {args.top}: {message}")
    sys.exit(1)


# liberty

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[^\s(){}:;,"]+|[(){}:;,]', text)


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_groups(path):
    tokens = liberty_tokens(Path(path).read_text(errors="replace"))
    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            if not stack:
                raise CheckError(f"{path}: unbalanced braces")
            index += 1
            continue
        if token == ";":
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if following == ":":
            # a simple attribute is one token, so that a missing semicolon cannot swallow the next group
            stack[-1].attributes[token] = tokens[index + 2].strip('"') if index + 2 < len(tokens) else ""
            index += 3
            continue
        if following == "(":
            end = index + 2
            depth = 1
            while end < len(tokens) and depth:
                depth += tokens[end] == "("
                depth -= tokens[end] == ")"
                end += 1
            names = [name.strip('"') for name in "".join(tokens[index + 2:end - 1]).split(",") if name]
            if end < len(tokens) and tokens[end] == "{":
                group = Group(token, names)
                stack[-1].groups.append(group)
                stack.append(group)
                index = end + 1
            else:
                index = end
            continue
        raise CheckError(f"{path}: cannot read the Liberty near '{' '.join(tokens[index:index + 6])}'")
    if len(stack) != 1:
        raise CheckError(f"{path}: the Liberty ends inside a group")
    return root


def expression(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", text)
    if "".join(tokens) != re.sub(r"\s", "", text):
        raise CheckError(f"cannot read the function '{text}'")
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        token = take()
        if token == "(":
            node = either()
            if take() != ")":
                raise CheckError(f"unbalanced function '{text}'")
        elif token in ("0", "1"):
            node = ("const", token == "1")
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise CheckError(f"cannot read the function '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = unary()
        while peek() == "^":
            take()
            node = ("xor", node, unary())
        return node

    def both():
        node = exclusive()
        while peek() in ("*", "&") or (peek() and (peek() in "!(" or re.match(r"[A-Za-z_01]", peek()))):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def either():
        node = both()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, both())
        return node

    node = either()
    if peek() is not None:
        raise CheckError(f"cannot read the function '{text}'")
    return node


def variables(node):
    if node[0] == "var":
        return {node[1]}
    if node[0] == "const":
        return set()
    return set().union(*(variables(part) for part in node[1:]))


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return not evaluate(node[1], values)
    left, right = evaluate(node[1], values), evaluate(node[2], values)
    return left and right if kind == "and" else left or right if kind == "or" else left != right


_support = {}


def support(node, fixed):
    """the free variables that the function depends on with the fixed ones set, or its constant value"""
    key = (id(node), tuple(sorted(fixed.items())))
    if key in _support:
        return _support[key]
    free = sorted(variables(node) - set(fixed))
    values = dict(fixed)
    outcomes = {}
    for bits in itertools.product((False, True), repeat=len(free)):
        values.update(zip(free, bits))
        outcomes[bits] = evaluate(node, values)
    depends = {name for index, name in enumerate(free)
               if any(outcomes[bits] != outcomes[bits[:index] + (True,) + bits[index + 1:]]
                      for bits in outcomes if not bits[index])}
    result = (depends, None if depends else next(iter(outcomes.values())))
    _support[key] = result
    return result


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.storage = None
        self.data = []
        self.clock = set()
        self.asynchronous = []
        self.boundary = False


def read_cell(group):
    cell = Cell(group.names[0])
    for pin in group.children("pg_pin"):
        cell.directions[pin.names[0]] = "power"
    for bus in group.children("bus"):
        for name in bus.names:
            cell.directions[name] = bus.attributes.get("direction", "input")
    for pin in group.children("pin"):
        for name in pin.names:
            base = name.split("[")[0]
            direction = pin.attributes.get("direction", cell.directions.get(base, "input"))
            cell.directions[base] = direction
            if direction == "internal":
                continue
            if "function" in pin.attributes:
                cell.functions[base] = expression(pin.attributes["function"])
            elif "state_function" in pin.attributes:
                cell.functions[base] = expression(pin.attributes["state_function"])
    storage = group.children("ff") + group.children("latch")
    if storage:
        element = storage[0]
        cell.storage = "flip-flop" if element.kind == "ff" else "latch"
        data = element.attributes.get("next_state") or element.attributes.get("data_in")
        if not data:
            raise CheckError(f"{cell.name}: {element.kind} group without its data function")
        cell.data = [expression(data)]
        cell.clock = variables(expression(element.attributes.get("clocked_on") or element.attributes.get("enable", "0")))
        cell.asynchronous = [expression(element.attributes[key]) for key in ("clear", "preset") if key in element.attributes]
    elif group.children("statetable"):
        cell.storage = "clock gate" if "clock_gating_integrated_cell" in group.attributes else "latch"
        cell.clock = {pin.names[0] for pin in group.children("pin") if pin.attributes.get("clock_gate_clock_pin") == "true"}
        inputs = group.children("statetable")[0].names[0].split()
        cell.data = [("var", name) for name in inputs if name not in cell.clock]
    if group.children("memory"):
        cell.boundary = True
    for pin, direction in cell.directions.items():
        if direction in ("output", "inout") and pin not in cell.functions:
            cell.boundary = True
    return cell


def read_liberty(paths):
    cells = {}
    for path in paths:
        if not Path(path).is_file():
            raise CheckError(f"Liberty {path} does not exist")
        libraries = liberty_groups(path).children("library")
        if not libraries:
            raise CheckError(f"{path} holds no library")
        for group in libraries[0].children("cell"):
            cells[group.names[0]] = read_cell(group)
    if not cells:
        raise CheckError(f"no cell in {', '.join(paths)}")
    return cells


# netlist

class Module:
    def __init__(self, name, ports):
        self.name = name
        self.ports = ports
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


def plain(name):
    return name[1:] if name.startswith("\\") else name


def net_bits(module, text):
    """bits of a connection or assign side, most significant first, constants as 1'b0 and 1'b1"""
    tokens = re.findall(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|[\[\]:{},]", text)
    if "".join(tokens) != re.sub(r"\s", "", text):
        raise CheckError(f"{module.name}: cannot read the connection '{text.strip()[:80]}'")
    bits = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        index += 1
        if token in "{},":
            continue
        constant = re.fullmatch(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_?]+)", token)
        if constant or token.isdigit():
            if constant:
                width, base, digits = constant[1], constant[2].lower(), constant[3].replace("_", "")
                if re.search(r"[xXzZ?]", digits):
                    raise CheckError(f"{module.name}: the constant {token} has unknown bits")
                value = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
                width = int(width) if width else 32
            else:
                value, width = int(token), 32
            bits.extend(ONE if value >> position & 1 else ZERO for position in range(width - 1, -1, -1))
            continue
        name = plain(token)
        if index < len(tokens) and tokens[index] == "[":
            close = tokens.index("]", index)
            select = tokens[index + 1:close]
            index = close + 1
            if len(select) == 1:
                bits.append(f"{name}[{select[0]}]")
                continue
            high, low = int(select[0]), int(select[2])
        elif name in module.widths:
            high, low = module.widths[name]
        else:
            bits.append(name)
            continue
        step = -1 if high >= low else 1
        bits.extend(f"{name}[{position}]" for position in range(high, low + step, step))
    return bits


def read_netlist(path):
    if not Path(path).is_file():
        raise CheckError(f"netlist {path} does not exist")
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S):
        ports = [plain(name.strip()) for name in match[2].split(",") if name.strip()]
        module = Module(plain(match[1]), ports)
        for statement in match[3].split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"(input|output|inout|wire|reg|tri|supply0|supply1)\b\s*(signed\s*)?(\[(\d+):(\d+)\])?(.*)$",
                                   statement, re.S)
            if declaration:
                for name in re.findall(r"\\\S+|[A-Za-z_][\w$]*", declaration[6]):
                    name = plain(name)
                    if declaration[3]:
                        module.widths[name] = (int(declaration[4]), int(declaration[5]))
                    if declaration[1] in ("input", "output", "inout"):
                        module.directions[name] = declaration[1]
                continue
            if statement.startswith("assign"):
                left, equals, right = statement[len("assign"):].partition("=")
                if not equals:
                    raise CheckError(f"{module.name}: cannot read '{statement[:80]}'")
                module.assigns.append((left, right))
                continue
            instance = re.match(r"(\\\S+|[\w$]+)\s+(\\\S+|[\w$\[\]]+)\s*\((.*)\)$", statement, re.S)
            if not instance:
                raise CheckError(f"{module.name}: cannot read the statement '{statement[:80]}'")
            body = instance[3].strip()
            pins = re.findall(r"\.\s*(\\\S+|\w+)\s*\(([^()]*)\)", body)
            if body and not pins:
                raise CheckError(f"{module.name}: instance {plain(instance[2])} connects its pins by position")
            module.instances.append((plain(instance[1]), plain(instance[2]), [(plain(pin), nets) for pin, nets in pins]))
        modules[module.name] = module
    if not modules:
        raise CheckError(f"no module in {path}")
    return modules


class Design:
    """the top with its netlist modules expanded, black boxes and macros left whole"""

    def __init__(self, modules, top, cells, blackboxes):
        self.cells = cells
        self.blackboxes = blackboxes
        self.instances = {}
        self.loads = {}
        self.drivers = {}
        self.ports = {}
        if top not in modules:
            raise CheckError(f"no module {top} in the netlist")
        self.modules = modules
        module = modules[top]
        for port in module.ports:
            if port not in module.directions:
                raise CheckError(f"{top}: port {port} has no direction")
            for bit in net_bits(module, port):
                self.ports[bit] = module.directions[port]
        self.expand(module, "", {})

    def expand(self, module, prefix, outside):
        def net(bit):
            if bit in (ZERO, ONE):
                return bit
            return outside.get(bit, prefix + bit)

        for left, right in module.assigns:
            targets, sources = net_bits(module, left), net_bits(module, right)
            if len(targets) != len(sources):
                raise CheckError(f"{module.name}: assign of {len(sources)} bits to {len(targets)}")
            for target, source in zip(targets, sources):
                self.add(f"{prefix}assign {target}", "assign", {"A": net(source), "X": net(target)})
        for cell, name, pins in module.instances:
            connections = {pin: [net(bit) for bit in net_bits(module, nets)] for pin, nets in pins}
            if cell in self.modules:
                child = self.modules[cell]
                inside = {}
                for pin, bits in connections.items():
                    if pin not in child.directions:
                        raise CheckError(f"{module.name}: {name} connects {pin}, which {cell} does not have")
                    names = net_bits(child, pin)
                    if len(names) != len(bits):
                        raise CheckError(f"{module.name}: {pin} of {name} has {len(bits)} bits, {cell} declares {len(names)}")
                    inside.update(zip(names, bits))
                self.expand(child, f"{prefix}{name}.", inside)
                continue
            bits = {}
            for pin, nets in connections.items():
                if len(nets) == 1:
                    bits[pin] = nets[0]
                else:
                    bits.update((f"{pin}[{len(nets) - 1 - index}]", bit) for index, bit in enumerate(nets))
            self.add(prefix + name, cell, bits)

    def add(self, name, cell, bits):
        if cell == "assign":
            model = None
        elif cell in self.cells:
            model = self.cells[cell]
        elif cell in self.blackboxes:
            model = None
        else:
            raise CheckError(f"instance {name} is of {cell}, which is no cell of the Liberty, no module of the netlist "
                             "and no black box")
        self.instances[name] = (cell, bits)
        for pin, bit in bits.items():
            if model is not None:
                base = pin.split("[")[0]
                if base not in model.directions:
                    raise CheckError(f"instance {name}: {cell} has no pin {base}")
                direction = model.directions[base]
            else:
                direction = "output" if cell == "assign" and pin == "X" else "input" if cell == "assign" else "blackbox"
            if direction == "output":
                self.drivers[bit] = name
            if direction not in ("power", "output"):
                self.loads.setdefault(bit, []).append((name, pin))


# sources of the check

def rtl_sync_instances(files):
    names = set()
    pattern = re.compile(r"(?<!module)\s\b(" + "|".join(SYNC_MODULES) + r")\s*(#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(")
    for path in files:
        if not Path(path).is_file():
            raise CheckError(f"RTL file {path} of the design does not exist")
        text = re.sub(r"/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        names.update(match[3] for match in pattern.finditer(" " + text))
    return names


def design_resets(design):
    return [entry["port"] for entry in [design.get("reset")] + design.get("more_resets", []) if entry]


try:
    pdk = os.environ.get("PDK_ROOT")
    libraries = list(args.liberty)
    reset_ports = set(args.reset_port)
    sync_instances = set(args.sync_instance)
    blackboxes = {}
    for entry in args.blackbox:
        module, _, pins = entry.partition(":")
        blackboxes[module] = {pin for pin in pins.split(",") if pin}
    if args.design:
        if not Path(args.design).is_file():
            raise CheckError(f"design file {args.design} does not exist")
        design = json.loads(Path(args.design).read_text())
        reset_ports.update(design_resets(design))
        sync_instances.update(rtl_sync_instances(design["files"]))
        for macro in design.get("macros", []):
            block = Path(args.design).parent / f"{macro}.json"
            if block.is_file():
                blackboxes.setdefault(macro, set()).update(design_resets(json.loads(block.read_text())))
            elif pdk:
                libraries.append(MACRO_LIBERTY.format(pdk=pdk, name=macro))
            else:
                raise CheckError(f"PDK_ROOT is not set, so the Liberty of {macro} cannot be found")
    if not args.liberty:
        if not pdk:
            raise CheckError("PDK_ROOT is not set and no --liberty was given")
        libraries.insert(0, STDCELL_LIBERTY.format(pdk=pdk))
    cells = read_liberty(libraries)
    top = Design(read_netlist(args.netlist), args.top, cells, blackboxes)
except CheckError as error:
    fail(str(error))
except (OSError, ValueError, KeyError) as error:
    fail(f"{type(error).__name__}: {error}")

for port in sorted(reset_ports):
    if port not in top.ports or top.ports[port] != "input":
        fail(f"the reset port {port} is no input of {args.top}")


# constants, from tie cells and literal values through every combinational cell

constants = {ZERO: False, ONE: True}


def fixed_pins(bits):
    return {pin: constants[bit] for pin, bit in bits.items() if bit in constants}


queue = deque(top.instances)
while queue:
    name = queue.popleft()
    cell, bits = top.instances[name]
    if cell == "assign":
        outputs = ASSIGN
    elif cell in cells and cells[cell].storage is None:
        outputs = cells[cell].functions
    else:
        continue
    fixed = fixed_pins(bits)
    for pin, function in outputs.items():
        net = bits.get(pin)
        if net is None or net in constants:
            continue
        depends, value = support(function, fixed)
        if depends:
            continue
        constants[net] = value
        for load, _ in top.loads.get(net, []):
            queue.append(load)


# reset nets: every net at an asynchronous pin that is not held inactive, and at a black box's reset pin

def asynchronous_pins(cell, bits):
    model = cells[cell]
    fixed = fixed_pins(bits)
    live = set()
    for function in model.asynchronous:
        depends, value = support(function, fixed)
        if depends:
            live |= depends
        elif value:
            live.add(None)
    return live


reset_nets = {}
storage = {}
for name, (cell, bits) in top.instances.items():
    if cell in blackboxes:
        for pin, net in bits.items():
            if pin.split("[")[0] in blackboxes[cell] and net not in constants:
                reset_nets.setdefault(net, []).append(f"{name}/{pin}")
        continue
    if cell == "assign" or cells[cell].storage is None:
        continue
    live = asynchronous_pins(cell, bits)
    for pin in live - {None}:
        reset_nets.setdefault(bits[pin], []).append(f"{name}/{pin}")
    if not live:
        storage[name] = (cell, bits)

# a reset tree's buffers and inverters carry the reset back to its root
work = deque(reset_nets)
while work:
    net = work.popleft()
    driver = top.instances.get(top.drivers.get(net), (None, {}))
    cell, bits = driver
    if cell == "assign":
        inputs = ["A"]
    elif cell in cells and cells[cell].storage is None and len(cells[cell].functions) == 1:
        inputs = [pin for pin, direction in cells[cell].directions.items() if direction == "input"]
    else:
        continue
    if len(inputs) == 1 and bits.get(inputs[0]) not in constants and bits.get(inputs[0]) not in reset_nets:
        upstream = bits.get(inputs[0])
        if upstream is not None:
            reset_nets[upstream] = [f"{top.drivers[net]}/{inputs[0]}"]
            work.append(upstream)

sources = set(reset_nets) | reset_ports


def data_pins(cell, bits):
    fixed = fixed_pins(bits)
    pins = set()
    for function in cells[cell].data:
        pins |= support(function, fixed)[0]
    return pins


# forward from every source through combinational cells to the data pins of storage without reset

findings = {}
boundary_hits = {}
for source in sorted(sources):
    previous = {source: None}
    work = deque([source])
    while work:
        net = work.popleft()
        for name, pin in top.loads.get(net, []):
            cell, bits = top.instances[name]
            if name in storage:
                if pin in data_pins(cell, bits):
                    findings.setdefault(name, []).append((pin, source, net, previous))
                continue
            if cell == "assign":
                outputs = ASSIGN
            elif cell in blackboxes or cells[cell].boundary:
                if not (cell in blackboxes and pin.split("[")[0] in blackboxes[cell]):
                    boundary_hits.setdefault((name, cell), set()).add(source)
                continue
            elif cells[cell].storage is not None:
                continue
            else:
                outputs = cells[cell].functions
            fixed = fixed_pins(bits)
            for output, function in outputs.items():
                target = bits.get(output)
                if target is None or target in constants or target in previous:
                    continue
                if pin in support(function, fixed)[0]:
                    previous[target] = (net, name)
                    work.append(target)


def path(net, previous):
    steps = []
    while previous[net] is not None:
        net, instance = previous[net]
        steps.append(f"{top.instances[instance][0]} {instance}")
    return steps


def first_stage(name, cell, bits):
    """the first flop of a synchronizer instance named in the RTL, whose output goes to one flop on its clock"""
    match = re.fullmatch(r"(?:(.*)\.)?([^.]+)\.stage1(\[\d+\])?(\$.*)?", name)
    if not match or match[2] not in sync_instances:
        return None, None
    model = cells[cell]
    output = [bits[pin] for pin in model.functions if pin in bits]
    loads = [load for net in output for load in top.loads.get(net, [])]
    clock = {bits.get(pin) for pin in model.clock}
    if len(loads) != 1 or loads[0][0] not in top.instances:
        return None, f"named as the first stage of {match[2]}, but its output has {len(loads)} loads"
    next_name, next_pin = loads[0]
    next_cell, next_bits = top.instances[next_name]
    if next_cell not in cells or cells[next_cell].storage != "flip-flop" or next_pin not in data_pins(next_cell, next_bits):
        return None, f"named as the first stage of {match[2]}, but its output goes to {next_pin} of {next_name}"
    if not clock & {next_bits.get(pin) for pin in cells[next_cell].clock}:
        return None, f"named as the first stage of {match[2]}, but {next_name} is on another clock"
    return match[2], None


def plural(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "es" if noun.endswith("ch") else "s")


def label(source):
    return f"reset port {source}" if source in reset_ports else f"reset net {source}"


counts = {}
for name, (cell, _) in storage.items():
    kind = cells[cell].storage
    counts[kind] = counts.get(kind, 0) + 1
held = ", ".join(plural(count, kind) for kind, count in sorted(counts.items()))
print(f"note: {plural(len(reset_nets), 'reset net')} and {plural(len(reset_ports), 'reset port')} "
      f"({', '.join(sorted(reset_ports)) or 'none'}); {held or 'no storage cell'} without an active asynchronous reset or set")
for net in sorted(reset_nets, key=lambda net: -len(reset_nets[net]))[:10]:
    pins = reset_nets[net]
    print(f"note: reset net {net} at {len(pins)} pin{'s' if len(pins) > 1 else ''}, {pins[0]} first")
for (name, cell), reached in sorted(boundary_hits.items()):
    print(f"note: {cell} {name} takes {', '.join(sorted(reached))} at an input, which this check does not follow")

# latches and clock gates are listed for review but not judged, because the check covers flip-flops
failed = 0
for name in sorted(findings):
    cell, bits = storage[name]
    kind = cells[cell].storage
    sync, reason = first_stage(name, cell, bits) if kind == "flip-flop" else (None, None)
    for pin in sorted({finding[0] for finding in findings[name]}):
        taken = [finding for finding in findings[name] if finding[0] == pin]
        taken.sort(key=lambda finding: (len(path(finding[2], finding[3])), finding[1]))
        _, source, net, previous = taken[0]
        steps = path(net, previous)
        through = f"through {len(steps)} cell{'s' if len(steps) > 1 else ''} ({'; '.join(steps)})" if steps else "directly"
        text = f"{kind} {name} ({cell}) takes {label(source)} at {pin} {through}"
        if len(taken) > 1:
            text += f", and also {', '.join(label(finding[1]) for finding in taken[1:])}"
        if sync:
            print(f"note: allowed as the first stage of synchronizer {sync}: {text}")
        elif kind != "flip-flop":
            print(f"note: {text}")
        else:
            failed += 1
            print(f"FAIL  reset data {args.top}: {text}" + (f"; {reason}" if reason else ""))

flops = counts.get("flip-flop", 0)
if failed:
    print(f"FAIL  reset data {args.top}: {failed} of {plural(flops, 'flip-flop')} without an active reset take a reset into "
          "their data")
    sys.exit(1)
print(f"PASS  reset data {args.top}: none of {plural(flops, 'flip-flop')} without an active reset takes one of "
      f"{plural(len(reset_nets), 'reset net')} or {plural(len(reset_ports), 'reset port')} into its data through "
      "combinational logic")
