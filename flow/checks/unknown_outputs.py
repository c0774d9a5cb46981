#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import simulate  # noqa: E402

parser = argparse.ArgumentParser(description="four-state simulation of ddc_top's RTL: no control output unknown after reset")
parser.add_argument("--design", default="designs/ddc_top.json")
parser.add_argument("--rtl", nargs="*", help="files in place of the design's, for a bad case")
parser.add_argument("--out", required=True)
parser.add_argument("--cycles", type=int, default=3000)
parser.add_argument("--timeout", type=int, default=900)
args = parser.parse_args()

here = Path(__file__).parent
out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
try:
    files = args.rtl or simulate.design_files(args.design)

    # Icarus rejects some of the RTL's SystemVerilog, and the RTL is not rewritten for it. Yosys's elaboration of the
    # same files is simulated instead, with every process kept as an always block.
    rejected = simulate.icarus_rejects(files, "ddc_top", out)
    if rejected:
        print("note: Icarus rejects the RTL as written, so Yosys's elaboration of it is simulated:")
        for line in rejected:
            print(f"      {line}")
        sources = [str(simulate.elaborate(files, "ddc_top", out))]
    else:
        sources = files
    (out / "probes.vh").write_text("")
    (out / "probe_print.vh").write_text("")
    binary = out / "unknown_outputs.vvp"
    simulate.run(["iverilog", "-g2012", "-DFUNCTIONAL", "-I", str(out), "-o", str(binary), "-s", "ddc_top_check_tb",
                  str(here / "ddc_top_check_tb.v"), *sources, *simulate.sram_models(),
                  str(simulate.CELLS / "verilog" / "sg13g2_stdcell.v"), str(simulate.CELLS / "verilog" / "sg13g2_udp.v")],
                 out / "compile.log", args.timeout)
    log = simulate.run(["vvp", "-n", str(binary), f"+cycles={args.cycles}"], out / "simulation.log", args.timeout)
except simulate.CannotRun as error:
    print(f"FAIL  unknown outputs: {error}")
    sys.exit(1)

for line in log.splitlines():
    if line.startswith("unknown control output") or line.startswith("CHECK FAIL"):
        print(line)
verdict = re.search(r"^CHECK (PASS|FAIL) (\d+) unknown control outputs, (\d+) words sent", log, re.M)
if not verdict:
    print(f"FAIL  unknown outputs: the simulation gave no verdict, see {out / 'simulation.log'}")
    sys.exit(1)
if verdict[1] != "PASS":
    print(f"FAIL  unknown outputs: {verdict[2]} samples of seq_status, acq_valid or reg_ack were X or Z after reset")
    sys.exit(1)
if int(verdict[3]) == 0:
    print("FAIL  unknown outputs: no word was sent on the acquisition stream, so the run shows too little")
    sys.exit(1)
print(f"PASS  unknown outputs: seq_status, acq_valid and reg_ack known at every clock edge over {args.cycles} cycles "
      f"after reset, with {verdict[3]} words sent")
