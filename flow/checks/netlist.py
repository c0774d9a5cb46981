import re
from pathlib import Path

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "Z", "GCLK", "L_HI", "L_LO"}


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}

    def bits(self, port):
        width = self.widths.get(port)
        if width is None:
            return [port]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{port}[{index}]" for index in range(high, low + step, step)]


def plain(name):
    return name[1:] if name.startswith("\\") else name


def _statements(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return text


def read(paths):
    """modules of structural netlists as written by Yosys or OpenROAD, with every bus split into bits"""
    modules = {}
    for path in paths:
        if not Path(path).is_file():
            raise NetlistError(f"{path} does not exist")
        text = _statements(Path(path).read_text())
        for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S):
            module = Module(plain(match[1]))
            _body(module, match[3])
            modules[module.name] = module
    if not modules:
        raise NetlistError(f"no module in {', '.join(map(str, paths))}")
    return modules


def _body(module, body):
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
        if declaration:
            kind = declaration[1]
            names = [plain(name.strip()) for name in declaration[5].split(",") if name.strip()]
            for name in names:
                if declaration[2]:
                    module.widths[name] = (int(declaration[3]), int(declaration[4]))
                if kind != "wire":
                    module.ports[name] = kind
            continue
        if statement.startswith("assign"):
            left, _, right = statement[len("assign"):].partition("=")
            module.instances[f"assign {left.strip()}"] = ("assign", {"A": [_net(right.strip())], "X": [_net(left.strip())]})
            continue
        instance = re.match(r"(\\\S+|[\w$]+)\s*(#\s*\(.*?\)\s*)?(\\\S+|[\w$\[\]]+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            raise NetlistError(f"{module.name}: cannot read the statement '{statement[:80]}'")
        cell, name, pins = plain(instance[1]), plain(instance[3]), instance[4]
        connections = {}
        for pin in re.finditer(r"\.\s*(\\\S+|\w+)\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", pins.strip(), re.S):
            connections[plain(pin[1])] = _nets(pin[2])
        module.instances[name] = (cell, connections)


def _net(text):
    text = text.strip()
    if re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", text):
        return None
    return plain(text).strip()


def _nets(text):
    """the bits of a connection, most significant first"""
    text = text.strip()
    if not text:
        return [None]
    if text.startswith("{"):
        return [_net(part) for part in _split(text[1:-1])]
    return [_net(text)]


def _split(text):
    parts = []
    depth = 0
    current = ""
    for char in text:
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
            continue
        depth += char in "{("
        depth -= char in "})"
        current += char
    parts.append(current)
    return [part.strip() for part in parts if part.strip()]


def pin_bits(module, instance_cell, pin, nets, modules):
    """{bit pin name: net} for one connection; a bus pin of a module instance is split by its declaration"""
    if len(nets) == 1:
        return {pin: nets[0]}
    if instance_cell in modules:
        names = modules[instance_cell].bits(pin)
        if len(names) != len(nets):
            raise NetlistError(f"{module.name}: {pin} of {instance_cell} has {len(nets)} bits, declared {len(names)}")
        return dict(zip(names, nets))
    width = len(nets)
    return {f"{pin}[{width - 1 - index}]": net for index, net in enumerate(nets)}

