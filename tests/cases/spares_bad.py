#!/usr/bin/env python3
# ============================================================================
# spares_bad.py
# Final DEF copy without one spare group
# ============================================================================

import math
import re
import sys

source, target = sys.argv[1:]
text = open(source).read()
units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))

# The group nearest the middle of the west region, 38 um in and halfway up,
# where no other group reaches every point that it serves
placed = re.compile(r"^\s*- spare_(\d+)_\S+ \S+ \+ FIXED \( (-?\d+) (-?\d+) \) \S+ ;\n", re.M)
distance = {}
for group, x, y in placed.findall(text):
    gap = math.hypot(int(x) / units - 38.0, int(y) / units - 89.6)
    distance[group] = min(gap, distance.get(group, gap))
if not distance:
    sys.exit(f"{source}: no spare cells")
dropped = min(distance, key=distance.get)

section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
kept, removed = [], 0
for line in section.group(2).splitlines(keepends=True):
    if re.match(rf"^\s*- spare_{dropped}_\S+ ", line):
        removed += 1
    else:
        kept.append(line)
count = int(section.group(1)) - removed
text = text[:section.start()] + f"COMPONENTS {count} ;\n" + "".join(kept) + text[section.end(2):]
open(target, "w").write(text)
print(f"spares_bad.py: group {dropped} ({removed} cells) removed")
