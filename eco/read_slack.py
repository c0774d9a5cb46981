#!/usr/bin/env python3
import sys
from pathlib import Path

# usage: read_slack.py BEFORE_SIGNOFF AFTER_SIGNOFF
# Setup slack at each access_rdata register's D pin at the slow corner in func, from two sign-off folders, with
# the worst path's start. Sign-off's timing table gives the worst path of every endpoint.
CORNER = "timing/func/slow_1p08V_125C/sta.tsv"


def read(folder):
    table = Path(folder) / CORNER
    if not table.is_file():
        sys.exit(f"read_slack: {table} is missing")
    slacks = {}
    for line in table.read_text().splitlines():
        fields = line.split("\t")
        if fields[:3] == ["slack", "max", "setup"] and fields[5].startswith("access_rdata[") and fields[5].endswith("/D"):
            bit = int(fields[5].split("[")[1].split("]")[0])
            slacks[bit] = (float(fields[4]), fields[6].split("$")[0])
    if len(slacks) != 32:
        sys.exit(f"read_slack: {table} gives {len(slacks)} of 32 access_rdata endpoints")
    return slacks


before, after = read(sys.argv[1]), read(sys.argv[2])
print("bit  before_ns  start_before        after_ns  start_after")
for bit in range(32):
    print(f"{bit:3d}  {before[bit][0]:9.3f}  {before[bit][1]:18s}  {after[bit][0]:8.3f}  {after[bit][1]}")
for name, bits in (("bits 0 to 7", range(8)), ("bits 8 to 31", range(8, 32))):
    worst_before = min(before[bit][0] for bit in bits)
    worst_after = min(after[bit][0] for bit in bits)
    print(f"worst {name}: {worst_before:.3f} ns before, {worst_after:.3f} ns after")
