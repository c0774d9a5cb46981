#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import netlist  # noqa: E402
import simulate  # noqa: E402

COMMANDS = {1: "set frequency", 2: "set phase", 3: "apply", 4: "load phase accumulator"}
LIMIT = 11
WINDOW = 30

parser = argparse.ArgumentParser(description="event-to-mixer latency of every channel and band, on the RTL or a netlist")
parser.add_argument("--design", default="designs/ddc_top.json")
parser.add_argument("--rtl", nargs="*", help="files in place of the design's, for a bad case")
parser.add_argument("--netlist", help="the top's netlist; without it the RTL is simulated")
parser.add_argument("--channel-netlist", help="the channel's netlist, with --netlist")
parser.add_argument("--out", required=True)
parser.add_argument("--timeout", type=int, default=1800)
args = parser.parse_args()

here = Path(__file__).parent
out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
label = "netlist" if args.netlist else "RTL"


def fail(message):
    print(f"FAIL  latency {label}: {message}")
    sys.exit(1)


def netlist_probes():
    """each mixer output bit as the Q pin of its flop in the channel netlist"""
    if not args.channel_netlist:
        fail("--netlist needs --channel-netlist")
    try:
        channel = netlist.read([args.channel_netlist]).get("ddc_channel")
    except netlist.NetlistError as error:
        fail(str(error))
    if channel is None:
        fail(f"{args.channel_netlist} holds no module ddc_channel")
    flops = {}
    for name, (cell, _) in channel.instances.items():
        found = re.match(r"(?:mixed_([iq])(\d)|u_mixer(\d)[./]([iq])_out)\[(\d+)\]", name)
        if found and cell.startswith("sg13g2_") and "df" in cell:
            side = found[1] or found[4]
            band = int(found[2] or found[3])
            flops[(band, side, int(found[5]))] = name
    missing = [(band, side, bit) for band in (0, 1) for side in "iq" for bit in range(14) if (band, side, bit) not in flops]
    if missing:
        fail(f"no flop for mixer output bit {missing[0]} in {args.channel_netlist}")
    lines = []
    for k in range(4):
        for band in (0, 1):
            for side in "iq":
                bits = ", ".join(f"dut.u_channel{k}.\\{flops[(band, side, bit)]} .Q" for bit in range(13, -1, -1))
                lines.append(f"  wire [13:0] mix_{side}_{k}_{band} = {{{bits}}};")
    return lines


try:
    if args.netlist:
        for path in (args.netlist, args.channel_netlist):
            if not path or not Path(path).is_file():
                fail(f"{path} does not exist")
        sources = [args.netlist, args.channel_netlist]
        probes = netlist_probes()
        models = simulate.cell_models(out)
    else:
        files = args.rtl or simulate.design_files(args.design)
        rejected = simulate.icarus_rejects(files, "ddc_top", out)
        if rejected:
            print("note: Icarus rejects the RTL as written, so Yosys's elaboration of it is simulated:")
            for line in rejected:
                print(f"      {line}")
            sources = [str(simulate.elaborate(files, "ddc_top", out))]
        else:
            sources = files
        probes = [f"  wire [13:0] mix_{side}_{k}_{band} = dut.u_channel{k}.u_mixer{band}.{side}_out;"
                  for k in range(4) for band in (0, 1) for side in "iq"]
        models = [str(simulate.CELLS / "verilog" / "sg13g2_stdcell.v"), str(simulate.CELLS / "verilog" / "sg13g2_udp.v")]
    (out / "probes.vh").write_text("\n".join(probes) + "\n")
    prints = [f'      $display("MIXER {k} {band} %0d %h %h", after, mix_i_{k}_{band}, mix_q_{k}_{band});'
              for k in range(4) for band in (0, 1)]
    (out / "probe_print.vh").write_text("\n".join(prints) + "\n")
    binary = out / "latency.vvp"
    simulate.run(["iverilog", "-g2012", "-DFUNCTIONAL", "-I", str(out), "-o", str(binary), "-s", "ddc_top_check_tb",
                  str(here / "ddc_top_check_tb.v"), *sources, *simulate.sram_models(), *models],
                 out / "compile.log", args.timeout)
    traces = {}
    for command in [0, *COMMANDS]:
        log = simulate.run(["vvp", "-n", str(binary), f"+command={command}"], out / f"command{command}.log", args.timeout)
        if f"CHECK DONE command {command}" not in log:
            fail(f"the run of command {command} did not finish, see {out / f'command{command}.log'}")
        trace = {}
        for k, band, after, i_value, q_value in re.findall(r"^MIXER (\d) (\d) (\d+) (\S+) (\S+)$", log, re.M):
            trace[(int(k), int(band), int(after))] = (i_value, q_value)
        if len(trace) != 8 * WINDOW:
            fail(f"the run of command {command} printed {len(trace)} of {8 * WINDOW} mixer samples")
        traces[command] = trace
except simulate.CannotRun as error:
    fail(str(error))

# first edge after capture at which the mixer output differs from the run without the command
failed = False
for command, name in COMMANDS.items():
    latencies = {}
    for k in range(4):
        for band in (0, 1):
            unknown = [after for after in range(1, WINDOW + 1)
                       if re.search(r"[xz]", "".join(traces[command][(k, band, after)] + traces[0][(k, band, after)]))]
            if unknown:
                fail(f"{name}: channel {k} band {band} mixer output is unknown after edge {unknown[0]}")
            differ = [after for after in range(1, WINDOW + 1) if traces[command][(k, band, after)] != traces[0][(k, band, after)]]
            latencies[(k, band)] = differ[0] if differ else None
    values = set(latencies.values())
    text = ", ".join(f"u_channel{k}.u_mixer{band} {value}" for (k, band), value in latencies.items())
    if None in values:
        print(f"FAIL  latency {label} {name}: no change within {WINDOW} edges ({text})")
        failed = True
    elif len(values) != 1 or max(values) > LIMIT:
        print(f"FAIL  latency {label} {name}: {text}; the limit is {LIMIT} edges in every channel alike")
        failed = True
    else:
        print(f"PASS  latency {label} {name}: {values.pop()} edges in all four channels and both bands")
sys.exit(1 if failed else 0)
