#!/usr/bin/env python3
import re
import sys

# usage: spef_without.py SPEF NAMES OUT [GONE]
# Copies SPEF without the D_NETs of the nets listed in NAMES (one name a line, as the database spells it), so that
# those nets keep the estimate that the reading session already holds. Nets and cells listed in GONE no longer
# exist: their D_NETs go too, and so does every coupling capacitor of another net to them or to their pins.
spef, names_file, out_file = sys.argv[1:4]
gone = set()
if len(sys.argv) > 4:
    gone = {line.strip().replace("\\", "") for line in open(sys.argv[4]) if line.strip()}
# SPEF escapes dots and other characters that the database leaves bare, so names are compared unescaped
names = {line.strip().replace("\\", "") for line in open(names_file) if line.strip()} | gone
text = open(spef).read()

indices = {}
for index, name in re.findall(r"^\*(\d+) (\S+)$", text.split("*PORTS")[0].split("*D_NET")[0], re.M):
    indices[f"*{index}"] = name.replace("\\", "")

gone_tokens = gone | {index for index, name in indices.items() if name in gone}


def couples_to_gone(line):
    fields = line.split()
    return len(fields) == 4 and any(field.split(":")[0].replace("\\", "") in gone_tokens for field in fields[1:3])


dropped = 0
couplings = 0
kept = []
for block in re.split(r"(?m)^(?=\*D_NET )", text):
    if block.startswith("*D_NET "):
        net = block.split()[1]
        if indices.get(net, net.replace("\\", "")) in names:
            dropped += 1
            tail = block.split("*END", 1)[1]
            kept.append(tail.split("\n", 1)[1] if "\n" in tail else "")
            continue
        if gone_tokens:
            lines = block.split("\n")
            cut = [line for line in lines if couples_to_gone(line)]
            couplings += len(cut)
            block = "\n".join(line for line in lines if not couples_to_gone(line))
    kept.append(block)

missing = len(names) - dropped
open(out_file, "w").write("".join(kept))
print(f"spef_without: {dropped} nets dropped, {missing} listed nets not in {spef} (new nets), "
      f"{couplings} couplings to {len(gone)} removed nets and cells dropped")
