#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "flow" / "checks"))
import netlist  # noqa: E402

SCAN_FLOP = re.compile(r"sg13g2_sdfrbpq?_\d+")

parser = argparse.ArgumentParser(description="the top's final netlist with one flop's scan output forked into two chain links")
parser.add_argument("--netlist", required=True)
parser.add_argument("--top", default="ddc_top")
parser.add_argument("--out", required=True)
parser.add_argument("--first", default="", help="the first link's name starts with this")
args = parser.parse_args()

text = Path(args.netlist).read_text()
module = netlist.read([args.netlist])[args.top]
flops = {name: connections for name, (cell, connections) in module.instances.items() if SCAN_FLOP.fullmatch(cell)}
scan_loads = {}
for name, connections in flops.items():
    scan_loads.setdefault(connections["SCD"][0], []).append(name)


def next_link(name):
    loads = scan_loads.get(flops[name]["Q"][0], [])
    return loads[0] if len(loads) == 1 else None


# three links in a row, first, second and third, each Q straight into the next SCD
for first in sorted(name for name in flops if name.startswith(args.first)):
    second = next_link(first)
    third = second and next_link(second)
    if third and third != first:
        break
else:
    sys.exit(f"case: no three scan flops in a row in {args.netlist}")


def statement(name):
    spelled = re.escape("\\" + name + " ") if re.search(r"[^\w]", name) else re.escape(name) + r"(?=\s|\()"
    found = re.search(r"(?m)^[ \t]*sg13g2_\w+\s+" + spelled + r".*?\);", text, re.S)
    if not found:
        sys.exit(f"case: {name} is not in {args.netlist} as written")
    return found


# The third link's scan input is taken from the first link's output, which then feeds two scan inputs. An escaped
# name ends at whitespace, so the connection is copied as written, space included.
source = re.search(r"\.Q\((.*?)\)", statement(first)[0], re.S)[1]
target = statement(third)
edited, count = re.subn(r"\.SCD\(.*?\)", lambda match: f".SCD({source})", target[0], count=1, flags=re.S)
if count != 1:
    sys.exit(f"case: {third} has no SCD connection")
Path(args.out).write_text(text[:target.start()] + edited + text[target.end():])
print(f"case: Q of {first} ({source.strip()}) drives the SCD of {second} and of {third}")
