import argparse
import json
import os
import subprocess
import sys
import tempfile
from pathlib import Path

STATE_CELLS = {
    "$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce",
    "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$ff",
}


def public_registers(module):
    state_bits = set()
    for cell in module["cells"].values():
        if cell["type"] in STATE_CELLS:
            state_bits.update(b for b in cell["connections"]["Q"] if isinstance(b, int))
    names = []
    for name, net in module["netnames"].items():
        if net.get("hide_name") or name.startswith("$"):
            continue
        bits = [b for b in net["bits"] if isinstance(b, int)]
        if bits and all(b in state_bits for b in bits):
            names.append(name)
    covered = set()
    for name in names:
        covered.update(module["netnames"][name]["bits"])
    return sorted(names), state_bits - covered


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--verilog", action="append", default=[], help="read with read_verilog -formal")
    parser.add_argument("--exclude", action="append", default=[], help="a register left out, with every alias of it")
    parser.add_argument("--skip", action="append", default=[], help="leave out every register under this prefix")
    parser.add_argument("--written", default="u_written")
    parser.add_argument("--mutant", default="u_mutant")
    parser.add_argument("--correspond", action="store_true", help="also assert equal registers in every step")
    parser.add_argument("--output", required=True)
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()

    with tempfile.TemporaryDirectory() as folder:
        netlist = os.path.join(folder, "unit.json")
        script = "".join(f"read_verilog -formal {path}\n" for path in args.verilog)
        script += f"read_slang --top {args.top} {' '.join(args.sources)}\n"
        script += f"hierarchy -top {args.top}\nproc\nflatten\nsetattr -set keep 1 t:*\nopt_clean\nwrite_json {netlist}\n"
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"registers: yosys failed\n{result.stdout}{result.stderr}")
        module = json.load(open(netlist))["modules"][args.top]

    names, uncovered = public_registers(module)
    if uncovered:
        sys.exit(f"registers: {len(uncovered)} register bits of {args.top} have no public name")
    skipped = set()
    for name in args.exclude:
        if name not in names:
            sys.exit(f"registers: {name} is not a register of {args.top}")
        skipped.update(module["netnames"][name]["bits"])
    for cell_name, cell in module["cells"].items():
        owner = cell_name.removeprefix("$flatten\\").removeprefix("$driver$")
        if cell["type"] in STATE_CELLS and any(owner.startswith(prefix) for prefix in args.skip):
            skipped.update(cell["connections"]["Q"])
    names = [
        name for name in names
        if not any(name.startswith(prefix) for prefix in args.skip)
        and not skipped & set(module["netnames"][name]["bits"])
    ]

    lines = ["// written by tests/formal/registers.py, do not edit", "always_comb begin", "  if (start) begin"]
    lines += [f"    assume ({args.mutant}.{name} == {args.written}.{name});" for name in names]
    lines.append("  end")
    if args.correspond:
        lines += [f"  assert ({args.mutant}.{name} == {args.written}.{name});" for name in names]
    lines.append("end")
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"registers: {len(names)} registers of {args.top} in {args.output}")


if __name__ == "__main__":
    main()
