#!/usr/bin/env python3
import argparse
import math
import re
import sys
import textwrap
from pathlib import Path

STAGES = {"place": "6_place", "cts": "7_cts", "global_route": "8_global_route", "detail_route": "10_final"}
SIDES = {"max": "setup", "min": "hold"}
MODE = "func"
# The runs are few. Two channels with the same stages up to detailed route ended 0.067 ns apart in one group.
ALLOWANCE = 0.10
STEP = 0.05
TITLES = {
    "pass1": "the first full pass",
    "pass1_clean": "the first full pass from a clean checkout",
    "pass2": "the second full pass",
    "trial_7319f61": "the trial of commit 7319f61",
    "rehearsal2": "the second rehearsal",
}

# Losses whose cause is known and removed from the flow since. The ECO round of these two channels sized and
# buffered nets that had no parasitics, and the trial of 7319f61 (new-net estimate) gains from every stage. The
# final stage reads the database after the ECO, so detail_route is counted.
ECO_CAUSE = "the ECO left its new nets without parasitics (estimated since 7319f61)"
LATCH_CAUSE = "the scan lockup latch's hold path (-2.963 ns), balanced and constrained since 4d9e9b6"
CLOCK_PIN_CAUSE = ("the channels' clock pins shared clock leaves at the top and read 1.2 ns of slew once the tree was "
                   "built, which the ideal clock of placement does not see (a leaf for each macro sink since this change)")
EXCLUDED = [
    ("pass1_clean", "ddc_top", "path delay", "setup", ("place",), CLOCK_PIN_CAUSE),
    ("pass2", "ddc_top", "path delay", "setup", ("place",), CLOCK_PIN_CAUSE),
    ("pass1_clean", "ddc_channel", "clk_sample", "setup", ("place", "cts", "global_route"), ECO_CAUSE),
    ("pass2", "ddc_channel", "clk_sample", "setup", ("place", "cts", "global_route"), ECO_CAUSE),
    ("pass1_clean", "ddc_top", "clk_sample", "hold", tuple(STAGES), LATCH_CAUSE),
]

# Losses that the check's table counts and the repair margins leave out, since repair at that stage cannot act on
# them. Hold repair from the clock tree on meets the shift mode's earlier inputs at the register port with delay cells
# that read about 1.5 ns at slow, on paths with over 7 ns of slack; placement repairing every path to that margin
# would buy nothing for them.
SHIFT_HOLD_CAUSE = "the register port's shift-hold delay cells, added from the clock tree on (df284d3)"
REPAIR_EXCLUDED = [
    ("rehearsal2", "ddc_top", "clk_reg", "setup", ("place",), SHIFT_HOLD_CAUSE),
]

parser = argparse.ArgumentParser(description="stage margins from the movement of each path group between a stage and sign-off")
parser.add_argument("--run", nargs=4, action="append", required=True, metavar=("NAME", "LEVEL", "BUILD", "TIMING"),
                    help="a run's name, the level, its build folder with the stage reports, and sign-off's timing folder")
parser.add_argument("--detail", action="store_true", help="print every movement before the table")
parser.add_argument("--previous", metavar="DOCUMENT",
                    help="a document whose Stage margins table holds the margins of earlier runs, kept where larger")
args = parser.parse_args()


def fail(message):
    print(f"FAIL  derive margins: {message}")
    sys.exit(1)


def worst_by_group(paths):
    """{(group, side): slack} over report_checks reports, as stage_margins.py reads them"""
    worst = {}
    for path in paths:
        if not path.is_file():
            fail(f"{path} does not exist")
        blocks = re.split(r"^Startpoint: ", path.read_text(), flags=re.M)[1:]
        if not blocks:
            fail(f"{path} holds no path")
        for block in blocks:
            group = re.search(r"^Path Group: (.+)$", block, re.M)
            side = re.search(r"^Path Type: (max|min)", block, re.M)
            slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)", block, re.M)
            if not (group and side and slack):
                fail(f"cannot read a path of {path}: {block.splitlines()[0]}")
            key = (group[1].strip(), SIDES[side[1]])
            worst[key] = min(float(slack[1]), worst.get(key, math.inf))
    return worst


# movement of each group, sign-off less the stage
rows = []
for name, level, build, timing in args.run:
    folder = Path(timing) / MODE
    reports = sorted(folder.glob("*/setup.rpt")) + sorted(folder.glob("*/hold.rpt"))
    if not reports:
        fail(f"{folder} holds no CORNER/setup.rpt or hold.rpt")
    final = worst_by_group(reports)
    for stage, subfolder in STAGES.items():
        figures = worst_by_group([Path(build) / subfolder / "setup_paths.txt", Path(build) / subfolder / "hold_paths.txt"])
        for (group, side), slack in sorted(figures.items()):
            if (group, side) not in final:
                fail(f"{name} {level}: group {group} ({side}) of stage {stage} is not in {folder}")
            rows.append({"run": name, "level": level, "stage": stage, "group": group, "side": side,
                         "stage_slack": slack, "final": final[(group, side)],
                         "movement": final[(group, side)] - slack, "excluded": None})

given = {name for name, *_ in args.run}
for row in rows:
    row["repair_excluded"] = None
for exclusions, key in ((EXCLUDED, "excluded"), (REPAIR_EXCLUDED, "repair_excluded")):
    for run, level, group, side, stages, cause in exclusions:
        if run not in given:
            continue
        matched = [row for row in rows
                   if (row["run"], row["level"], row["group"], row["side"]) == (run, level, group, side)
                   and row["stage"] in stages]
        if len(matched) != len(stages):
            fail(f"the exclusion of {run} {level} {group} {side} matches {len(matched)} of {len(stages)} stages")
        for row in matched:
            row[key] = cause

if args.detail:
    print(f"{'run':14} {'level':12} {'stage':13} {'group':13} {'side':6} {'stage':>8} {'sign-off':>9} {'movement':>9}")
    for row in rows:
        note = f"  excluded: {row['excluded']}" if row["excluded"] else ""
        if row["repair_excluded"]:
            note += f"  left out of repair: {row['repair_excluded']}"
        print(f"{row['run']:14} {row['level']:12} {row['stage']:13} {row['group']:13} {row['side']:6} "
              f"{row['stage_slack']:8.3f} {row['final']:9.3f} {row['movement']:+9.3f}{note}")
    print()


def margin(stage, side, level=None):
    counted = [row for row in rows if row["stage"] == stage and row["side"] == side and not row["excluded"]
               and (level is None or (row["level"] == level and not row["repair_excluded"]))]
    if not counted:
        fail(f"no counted movement for {stage} {side}")
    worst = min(counted, key=lambda row: row["movement"])
    loss = max(0.0, -worst["movement"])
    return math.ceil((loss + ALLOWANCE) / STEP - 1e-9) * STEP, loss, worst


def reason(side, loss, worst):
    if loss == 0.0:
        return f"{side.capitalize()}, no group lost slack."
    return (f"{side.capitalize()} {loss:.3f} ns, the {worst['group']} group of ``{worst['level']}`` in "
            f"{TITLES.get(worst['run'], worst['run'])}.")


def previous_margins():
    """{stage: {side: (margin, reason)}} from the Stage margins table of an earlier document"""
    path = Path(args.previous)
    if not path.is_file():
        fail(f"{path} does not exist")
    section = re.search(r"^Stage margins\n-+\n(.*?)(?=^\S[^\n]*\n[-=~]+\n|\Z)", path.read_text(), re.M | re.S)
    if not section:
        fail(f"{path} has no section Stage margins")
    found = {}
    for stage, setup, hold, text in re.findall(
            r"^\s*\* - ``(\w+)``\n\s+- ([\d.]+)\n\s+- ([\d.]+)\n\s+- (.*?)(?=\n\s*\* - |\n\n|\Z)", section[1], re.M | re.S):
        sentences = re.match(r"(Setup .*?\.) (Hold .*\.)$", " ".join(text.split()))
        if not sentences:
            fail(f"cannot read the reason of stage {stage} in {path}")
        found[stage] = {"setup": (float(setup), sentences[1]), "hold": (float(hold), sentences[2])}
    if set(found) != set(STAGES):
        fail(f"{path} gives margins for {sorted(found)}, not for {sorted(STAGES)}")
    return found


earlier = previous_margins() if args.previous else {}


def chosen(stage, side):
    value, loss, worst = margin(stage, side)
    text = reason(side, loss, worst)
    if stage in earlier and earlier[stage][side][0] >= value:
        value, text = earlier[stage][side]
    return value, text


# the list-table of Project checks, Stage margins
lines = [".. list-table::", "   :header-rows: 1", "", "   * - stage", "     - setup (ns)", "     - hold (ns)",
         "     - reason"]
for stage in STAGES:
    setup, setup_text = chosen(stage, "setup")
    hold, hold_text = chosen(stage, "hold")
    text = f"{setup_text} {hold_text}"
    wrapped = textwrap.wrap(text, 66, break_on_hyphens=False)
    lines += [f"   * - ``{stage}``", f"     - {setup:.2f}", f"     - {hold:.2f}", f"     - {wrapped[0]}"]
    lines += [f"       {line}" for line in wrapped[1:]]
print("\n".join(lines))

# the setup margin that each level repairs to at each stage, from that level's runs alone
print()
for level in sorted({row["level"] for row in rows}):
    figures = " ".join(f"{stage}={margin(stage, 'setup', level)[0]:.2f}" for stage in STAGES)
    print(f"repair setup margins {level}: {figures}")
