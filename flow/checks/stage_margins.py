#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SIDES = {"max": "setup", "min": "hold"}

parser = argparse.ArgumentParser(description="no path group ends worse than any stage's slack less that stage's margin")
parser.add_argument("--level", required=True)
parser.add_argument("--margins", default="doc/checks.rst", help="the document whose stage margin table is read")
parser.add_argument("--stage", action="append", required=True, metavar="STAGE=FOLDER",
                    help="a stage and the folder of its setup_paths.txt and hold_paths.txt, in flow order")
parser.add_argument("--final", required=True, help="sign-off's timing folder, with MODE/CORNER/setup.rpt and hold.rpt")
parser.add_argument("--mode", default="func")
args = parser.parse_args()


def fail(message):
    print(f"FAIL  stage margins {args.level}: {message}")
    sys.exit(1)


def margins():
    """{stage: {"setup": ns, "hold": ns}} from the list-table under the Stage margins heading"""
    path = Path(args.margins)
    if not path.is_file():
        fail(f"{path} does not exist")
    text = path.read_text()
    section = re.search(r"^Stage margins\n-+\n(.*?)(?=^\S[^\n]*\n[-=~]+\n|\Z)", text, re.M | re.S)
    if not section:
        fail(f"{path} has no section Stage margins")
    rows = re.findall(r"^\s*\* - ``(\w+)``\n\s+- ([-\d.]+)\n\s+- ([-\d.]+)\n", section[1], re.M)
    if not rows:
        fail(f"cannot read the margin table of {path}")
    return {stage: {"setup": float(setup), "hold": float(hold)} for stage, setup, hold in rows}


def worst_by_group(paths):
    """{(group, side): slack} over report_checks reports"""
    worst = {}
    for path in paths:
        if not path.is_file():
            fail(f"{path} does not exist")
        text = path.read_text()
        blocks = re.split(r"^Startpoint: ", text, flags=re.M)[1:]
        if not blocks:
            fail(f"{path} holds no path")
        for block in blocks:
            group = re.search(r"^Path Group: (\S+)", block, re.M)
            side = re.search(r"^Path Type: (max|min)", block, re.M)
            slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)", block, re.M)
            if not (group and side and slack):
                fail(f"cannot read a path of {path}: {block.splitlines()[0]}")
            key = (group[1], SIDES[side[1]])
            worst[key] = min(float(slack[1]), worst.get(key, float("inf")))
    return worst


table = margins()
final_folder = Path(args.final) / args.mode
if not final_folder.is_dir():
    fail(f"{final_folder} does not exist")
final_reports = sorted(final_folder.glob("*/setup.rpt")) + sorted(final_folder.glob("*/hold.rpt"))
if not final_reports:
    fail(f"{final_folder} holds no CORNER/setup.rpt or hold.rpt")
final = worst_by_group(final_reports)

failed = False
for entry in args.stage:
    stage, _, folder = entry.partition("=")
    if stage not in table:
        fail(f"stage {stage} has no margin in {args.margins}")
    figures = worst_by_group([Path(folder) / "setup_paths.txt", Path(folder) / "hold_paths.txt"])
    for (group, side), slack in sorted(figures.items()):
        if (group, side) not in final:
            fail(f"path group {group} ({side}) of stage {stage} is not in sign-off's reports under {final_folder}")
        floor = slack - table[stage][side]
        ending = final[(group, side)]
        status = "PASS" if ending >= floor - 1e-6 else "FAIL"
        failed |= status == "FAIL"
        print(f"{status}  stage margins {args.level} {stage} {group} {side}: stage {slack:.3f} ns, margin "
              f"{table[stage][side]:.3f} ns, sign-off {ending:.3f} ns (floor {floor:.3f} ns)")
sys.exit(1 if failed else 0)
