#!/usr/bin/env python3
import argparse
import re
import statistics
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="share of the RC correlation misses by path family, as an RST table")
parser.add_argument("--level", required=True, choices=["ddc_channel", "ddc_top"])
parser.add_argument("--table", required=True, help="correlation.tsv of the rc correlation check")
parser.add_argument("--tolerance", type=float, default=5.0)
args = parser.parse_args()

# families by startpoint, first match wins
FAMILIES = {
    "ddc_channel": [
        ("reset tree from rst_sample_n", r"rst_sample_n$"),
        ("MAC lanes", r"u_bank\.g_pair\[\d+\]\.u_lane_"),
        ("CIC outputs", r"u_cic\d\.integrator_"),
        ("bank to the state SRAMs' write data", r"u_bank\.pipe\d_"),
        ("mixers", r"u_mixer\d\."),
        ("NCOs", r"u_nco\d\."),
        ("channel bus answer", r"bus_ack"),
    ],
    "ddc_top": [
        ("acq_ready port", r"acq_ready$"),
        ("sequencer ports", r"seq_(event|gate|valid)\[?\d*\]?$"),
        ("register decode from access_addr", r"access_addr\["),
        ("FIFO read data", r"u_fifo\.u_macro/"),
        ("stream arbiter", r"u_stream_arbiter\."),
        ("acquisition output stage", r"(acq_data|acq_valid|u_out_fifo\.)"),
        ("sequencer registers", r"u_seq_if\."),
        ("sample reset", r"u_sample_reset\."),
    ],
}

path = Path(args.table)
if not path.is_file():
    sys.exit(f"rc shares: {path} does not exist")
rows = []
for number, line in enumerate(path.read_text().splitlines()[1:], 2):
    fields = line.split("\t")
    if len(fields) != 7 or not fields[6].endswith("%"):
        sys.exit(f"rc shares: unparsed line {number} of {path}: {line}")
    rows.append((fields[0], float(fields[6].rstrip("%"))))
if len(rows) != 500:
    sys.exit(f"rc shares: {len(rows)} paths in {path}, not 500")

groups = {name: [] for name, _ in FAMILIES[args.level]}
groups["other"] = []
for start, error in rows:
    family = next((name for name, pattern in FAMILIES[args.level] if re.search(pattern, start.replace("\\", ""))), "other")
    groups[family].append(error)

misses = sum(abs(error) > args.tolerance for _, error in rows)
print(".. list-table::\n   :header-rows: 1\n")
print("   * - path family\n     - paths of 500\n     - outside 5%\n     - share of the misses\n     - median error\n"
      "     - range")
for name, errors in groups.items():
    if not errors:
        continue
    outside = sum(abs(error) > args.tolerance for error in errors)
    share = f"{100 * outside / misses:.0f}%" if misses else "-"
    print(f"   * - {name}\n     - {len(errors)}\n     - {outside}\n     - {share}\n"
          f"     - {statistics.median(errors):+.2f}%\n     - {min(errors):+.1f}% to {max(errors):+.1f}%")
print(f"   * - all\n     - {len(rows)}\n     - {misses}\n     - 100%\n"
      f"     - {statistics.median(error for _, error in rows):+.2f}%\n"
      f"     - {min(error for _, error in rows):+.1f}% to {max(error for _, error in rows):+.1f}%")
