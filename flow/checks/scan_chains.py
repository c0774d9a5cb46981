#!/usr/bin/env python3
import argparse
import json
import random
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import netlist  # noqa: E402
import simulate  # noqa: E402

SCAN_FLOP = re.compile(r"sg13g2_sdfrbpq?_\d+")
PASS = {"sg13g2_buf": ("A", "X", 0), "sg13g2_dlygate": ("A", "X", 0), "sg13g2_inv": ("A", "Y", 1),
        "sg13g2_dllrq": ("D", "Q", 0), "assign": ("A", "X", 0)}
CHAIN_LIMIT = 1200

parser = argparse.ArgumentParser(description="trace every scan chain of a final netlist and shift a pattern through it")
parser.add_argument("--netlist", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--channel-netlist", help="the channel's final netlist, for a top whose chains pass through the channels")
parser.add_argument("--out", required=True)
parser.add_argument("--chains", type=int, required=True, help="the number of chains the top module must have")
parser.add_argument("--timeout", type=int, default=1200)
parser.add_argument("--trace-only", action="store_true", help="trace and count, without the simulation")
parser.add_argument("--seed", type=int, default=1)
args = parser.parse_args()


def fail(message):
    print(f"FAIL  scan {args.top}: {message}")
    sys.exit(1)


class Graph:
    """loads of every net of one flat module; instances of ddc_channel stay whole"""

    def __init__(self, module, modules):
        self.module = module
        self.loads = {}
        self.drivers = {}
        self.cells = {}
        for name, (cell, connections) in module.instances.items():
            bits = {}
            for pin, nets in connections.items():
                if len(nets) == 1 and nets[0] in module.widths:
                    nets = module.bits(nets[0])
                bits.update(netlist.pin_bits(module, cell, pin, nets, modules))
            self.cells[name] = (cell, bits)
            child = modules.get(cell)
            if child is None and not cell.startswith("sg13g2_") and not cell.startswith("RM_IHPSG13") and cell != "assign":
                fail(f"instance {name} is of {cell}, which is neither a kit cell nor a module of the netlists")
            if child is not None and cell != "ddc_channel":
                fail(f"instance {name} of module {cell}: the check reads flat netlists only")
            for pin, net in bits.items():
                if net is None:
                    continue
                if child is not None:
                    port = re.sub(r"\[\d+\]$", "", pin)
                    output = child.ports.get(port) == "output"
                else:
                    output = pin in netlist.OUTPUT_PINS
                if output:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def targets(self, net):
        """the next scan element from a net, through buffers, inverters and lockup latches, with the inversion"""
        found = []
        seen = set()
        work = [(net, 0, 0)]
        while work:
            current, inverted, latches = work.pop()
            if current in seen:
                continue
            seen.add(current)
            for name, pin in self.loads.get(current, []):
                cell, bits = self.cells[name]
                if SCAN_FLOP.fullmatch(cell) and pin == "SCD":
                    found.append(("flop", name, inverted, latches))
                elif cell == "ddc_channel" and pin.startswith("scan_in["):
                    found.append(("channel", (name, pin), inverted, latches))
                else:
                    for prefix, (into, out, flips) in PASS.items():
                        if cell.startswith(prefix) and pin == into and bits.get(out):
                            work.append((bits[out], inverted ^ flips, latches + (prefix == "sg13g2_dllrq")))
            if current in self.ports_out:
                found.append(("port", self.ports_out[current], inverted, latches))
        return found


def trace(graph, scan_inputs, scan_outputs, channel_chains):
    module = graph.module
    graph.ports_out = {net: net for net in scan_outputs}
    chains = []
    claimed = {}
    for index, start in enumerate(scan_inputs):
        net = start
        length, inverted, latches = 0, 0, 0
        order = []
        while True:
            found = graph.targets(net)
            if len(found) != 1:
                where = order[-1] if order else start
                what = "reaches no scan element" if not found else "forks to " + ", ".join(str(item[1]) for item in found[:4])
                fail(f"chain {start}: the net after {where} ({net}) {what}")
            kind, element, flips, passed = found[0]
            inverted ^= flips
            latches += passed
            if kind == "port":
                if element != scan_outputs[index]:
                    fail(f"chain {start} ends at {element}, not at {scan_outputs[index]}")
                break
            if kind == "flop":
                if element in claimed:
                    fail(f"chain {start} reaches {element} again, which chain {claimed[element]} holds")
                claimed[element] = start
                order.append(element)
                length += 1
                net = graph.cells[element][1].get("Q")
                if net is None:
                    fail(f"chain {start}: {element} drives nothing from Q")
                continue
            name, pin = element
            bit = int(re.search(r"\[(\d+)\]", pin)[1])
            segment = channel_chains[bit]
            order.append(f"{name}/{pin}")
            length += segment["length"]
            inverted ^= segment["inverted"]
            net = graph.cells[name][1].get(f"scan_out[{bit}]")
            if net is None:
                fail(f"chain {start}: {name} has no scan_out[{bit}] connection")
        chains.append({"scan_in": start, "scan_out": scan_outputs[index], "length": length, "inverted": inverted,
                       "lockup_latches": latches, "first": order[0] if order else None, "last": order[-1] if order else None})
    flops = [name for name, (cell, _) in graph.cells.items() if SCAN_FLOP.fullmatch(cell)]
    loose = [name for name in flops if name not in claimed]
    return chains, flops, loose


def chains_of(module_name, modules):
    module = modules[module_name]
    inputs = [bit for bit in module.bits("scan_in")] if "scan_in" in module.ports else []
    outputs = [bit for bit in module.bits("scan_out")] if "scan_out" in module.ports else []
    if not inputs or len(inputs) != len(outputs):
        fail(f"{module_name} has no matching scan_in and scan_out buses")
    inputs.reverse()
    outputs.reverse()
    return module, inputs, outputs


# channel chains first, since a top chain counts them in
out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
try:
    paths = [args.netlist] + ([args.channel_netlist] if args.channel_netlist else [])
    modules = netlist.read(paths)
except netlist.NetlistError as error:
    fail(str(error))
if args.top not in modules:
    fail(f"{args.netlist} holds no module {args.top}")

channel_chains = None
if args.channel_netlist:
    if "ddc_channel" not in modules:
        fail(f"{args.channel_netlist} holds no module ddc_channel")
    channel, inputs, outputs = chains_of("ddc_channel", modules)
    graph = Graph(channel, modules)
    channel_chains, _, loose = trace(graph, inputs, outputs, None)
    if loose:
        fail(f"{len(loose)} scan flops of ddc_channel are on no chain, for example {loose[0]}")

module, inputs, outputs = chains_of(args.top, modules)
graph = Graph(module, modules)
if any(cell == "ddc_channel" for cell, _ in graph.cells.values()) and channel_chains is None:
    fail("the top holds channels, so --channel-netlist is needed")
chains, flops, loose = trace(graph, inputs, outputs, channel_chains)
if len(chains) != args.chains:
    fail(f"{len(chains)} chains, where {args.chains} are planned")
if loose:
    fail(f"{len(loose)} of {len(flops)} scan flops are on no chain, for example {loose[0]}")
(out / "chains.json").write_text(json.dumps(chains, indent=1) + "\n")
for chain in chains:
    print(f"chain {chain['scan_in']} to {chain['scan_out']}: {chain['length']} flops, "
          f"{chain['lockup_latches']} lockup latches{', inverted' if chain['inverted'] else ''}")
longest = max(chain["length"] for chain in chains)
if longest > CHAIN_LIMIT:
    fail(f"a chain holds {longest} flops, over the limit of {CHAIN_LIMIT}")
if args.trace_only:
    print(f"PASS  scan {args.top}: {len(chains)} chains traced, {len(flops)} scan flops, no simulation")
    sys.exit(0)

# testbench
random.seed(args.seed)
cycles = longest + 64
patterns = ["".join(random.choice("01") for _ in range(cycles)) for _ in chains]
width = len(inputs)
clocks = [port for port in ("clk_sample", "clk_reg") if port in module.ports]
held = {"test_mode": "1'b1", "scan_en": "1'b1"}
resets = [port for port in ("rst_sample_n", "rst_reg_n") if port in module.ports]
lines = ["`timescale 1ns/10ps", "module scan_shift_tb;", "  reg clock = 1'b0;", "  reg reset_n = 1'b0;",
         f"  reg [{width - 1}:0] scan_in = {width}'b0;", f"  wire [{width - 1}:0] scan_out;"]
connections = []
for port, kind in module.ports.items():
    if port in clocks:
        connections.append(f".{port}(clock)")
    elif port in resets:
        connections.append(f".{port}(reset_n)")
    elif port == "scan_in":
        connections.append(".scan_in(scan_in)")
    elif port == "scan_out":
        connections.append(".scan_out(scan_out)")
    elif port in held:
        connections.append(f".{port}({held[port]})")
    elif kind == "input":
        bits = len(module.bits(port))
        connections.append(f".{port}({bits}'b0)")
lines.append(f"  {args.top} dut ({', '.join(connections)});")
for index, pattern in enumerate(patterns):
    lines.append(f"  reg [{cycles - 1}:0] pattern{index} = {cycles}'b{pattern[::-1]};")
lines += ["  integer cycle;", "  integer errors = 0;", "  always #20 clock = ~clock;", "  initial begin",
          "    repeat (4) @(negedge clock);", "    reset_n = 1'b1;", "    repeat (2) @(negedge clock);",
          f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin"]
for index, chain in enumerate(chains):
    bit = inputs.index(chain["scan_in"])
    lines.append(f"      scan_in[{bit}] = pattern{index}[cycle];")
lines += ["      @(negedge clock);"]
for index, chain in enumerate(chains):
    bit = outputs.index(chain["scan_out"])
    length, flip = chain["length"], "~" if chain["inverted"] else ""
    lines += [f"      if (cycle + 1 >= {length} && scan_out[{bit}] !== {flip}pattern{index}[cycle + 1 - {length}]) begin",
              "        errors = errors + 1;",
              f"        if (errors < 10) $display(\"mismatch chain {chain['scan_in']} after shift %0d: %b\", cycle + 1, scan_out[{bit}]);",
              "      end"]
lines += ["    end", "    $display(\"SCAN SHIFT %s %0d errors\", errors == 0 ? \"PASS\" : \"FAIL\", errors);", "    $finish;",
          "  end", "endmodule"]
(out / "scan_shift_tb.v").write_text("\n".join(lines) + "\n")

try:
    models = simulate.cell_models(out) + simulate.sram_models()
except simulate.CannotRun as error:
    fail(str(error))

binary = out / "scan_shift.vvp"
command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-o", str(binary), "-s", "scan_shift_tb", str(out / "scan_shift_tb.v")] + \
          paths + models
try:
    built = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
except FileNotFoundError:
    fail("iverilog is not installed")
except subprocess.TimeoutExpired:
    fail(f"iverilog took over {args.timeout} s")
(out / "compile.log").write_text(built.stdout + built.stderr)
if built.returncode != 0:
    fail(f"iverilog stopped, see {out / 'compile.log'}")
try:
    ran = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True, timeout=args.timeout)
except subprocess.TimeoutExpired:
    fail(f"the simulation took over {args.timeout} s")
(out / "simulation.log").write_text(ran.stdout + ran.stderr)
verdict = re.search(r"SCAN SHIFT (PASS|FAIL) (\d+) errors", ran.stdout)
if not verdict:
    fail(f"the simulation gave no verdict, see {out / 'simulation.log'}")
for line in ran.stdout.splitlines():
    if line.startswith("mismatch"):
        print(line)
if verdict[1] != "PASS":
    fail(f"{verdict[2]} bits came out wrong over {len(chains)} chains")
print(f"PASS  scan {args.top}: {len(chains)} chains of up to {longest} flops shifted {cycles} cycles, every bit came out")
