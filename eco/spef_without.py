#!/usr/bin/env python3
import re
import sys

# usage: spef_without.py SPEF NAMES OUT
# Copies SPEF without the D_NETs of the nets listed in NAMES (one name a line, as the database spells it), so that
# those nets keep the estimate that the reading session already holds.
spef, names_file, out_file = sys.argv[1:4]
# SPEF escapes dots and other characters that the database leaves bare, so names are compared unescaped
names = {line.strip().replace("\\", "") for line in open(names_file) if line.strip()}
text = open(spef).read()

indices = {}
for index, name in re.findall(r"^\*(\d+) (\S+)$", text.split("*PORTS")[0].split("*D_NET")[0], re.M):
    indices[f"*{index}"] = name.replace("\\", "")

dropped = 0
kept = []
for block in re.split(r"(?m)^(?=\*D_NET )", text):
    if block.startswith("*D_NET "):
        net = block.split()[1]
        if indices.get(net, net.replace("\\", "")) in names:
            dropped += 1
            tail = block.split("*END", 1)[1]
            kept.append(tail.split("\n", 1)[1] if "\n" in tail else "")
            continue
    kept.append(block)

missing = len(names) - dropped
open(out_file, "w").write("".join(kept))
print(f"spef_without: {dropped} nets dropped, {missing} listed nets not in {spef} (new nets)")
