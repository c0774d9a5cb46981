#!/usr/bin/env python3
"""Power-up of the register port from random flip-flop states, at RTL"""
import argparse
import json
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from simulate import CannotRun, design_files, sram_models  # noqa: E402


# Verilator does not take the kit's UDP models, so the clock gate cell is modelled from its function: a latch open
# while CLK is low passes GATE or SCE, and GCLK is CLK and the latch.
CLOCK_GATE = """`timescale 1ns/1ps
module sg13g2_slgcp_1(output wire GCLK, input wire CLK, input wire GATE, input wire SCE);
  logic enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""


def build(design, out, threads):
    if shutil.which("verilator") is None:
        raise CannotRun("verilator is not installed")
    files = design_files(design)
    bench = json.loads(Path(design).read_text())["bench"]
    files += bench["files"]
    missing = [name for name in bench["files"] if not Path(name).is_file()]
    if missing:
        raise CannotRun(f"{missing[0]} does not exist")
    cells = out / "cells.sv"
    cells.write_text(CLOCK_GATE)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-DFUNCTIONAL", "--x-initial", "unique", "--top-module", bench["top"],
               "--Mdir", str(out / "obj"), "-o", "bench", "-j", str(threads), "--output-groups", str(threads),
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0", *sram_models(), str(cells), *files]
    done = subprocess.run(command, capture_output=True, text=True, timeout=600)
    (out / "build.log").write_text(done.stdout + done.stderr)
    if done.returncode != 0:
        raise CannotRun(f"verilator stopped with status {done.returncode}, see {out / 'build.log'}")
    binary = out / "obj" / "bench"
    if not binary.is_file():
        raise CannotRun(f"{binary} was not built")
    return binary


def run_seed(binary, seed, out):
    command = [str(binary), "+test=power_up", f"+seed={seed}", "+verilator+rand+reset+2", f"+verilator+seed+{seed}"]
    try:
        done = subprocess.run(command, capture_output=True, text=True, timeout=60)
    except subprocess.TimeoutExpired:
        return "no end within 60 s"
    text = done.stdout + done.stderr
    (out / f"seed_{seed}.log").write_text(text)
    lines = text.splitlines()
    if done.returncode != 0:
        return f"status {done.returncode}"
    failures = [line for line in lines if line.startswith("BENCH FAIL") or "%Error" in line]
    if failures:
        return failures[0]
    if "BENCH PASS" not in lines:
        return "no BENCH PASS"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", default="designs/ddc_top_eco.json")
    parser.add_argument("--out", default="build/power_up")
    parser.add_argument("--seeds", type=int, default=64)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    start = time.monotonic()
    try:
        binary = build(args.design, out, args.threads)
    except (CannotRun, KeyError, subprocess.TimeoutExpired) as problem:
        print(f"power-up: FAIL, the bench cannot be built: {problem}")
        return 1
    if args.seeds < 1:
        print("power-up: FAIL, no seeds to run")
        return 1

    failed = 0
    for seed in range(1, args.seeds + 1):
        problem = run_seed(binary, seed, out)
        if problem:
            failed += 1
            print(f"seed {seed}: {problem}")
    seconds = time.monotonic() - start
    if failed:
        print(f"power-up: FAIL, {failed} of {args.seeds} seeds, {seconds:.0f} s, logs in {out}")
        return 1
    print(f"power-up: PASS, {args.seeds} seeds, {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
